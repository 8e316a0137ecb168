// Run state and open-work count of every local queue.
module qsr_quiesce
  import qsr_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  // REQUEST IN S1
  input  logic          request_valid,
  input  logic [2:0]    request_op,
  input  logic [7:0]    request_queue,
  input  logic [255:0]  request_select,
  output logic [1:0]    request_status,
  input  logic          pipeline_write_valid,
  input  logic [7:0]    pipeline_write_queue,

  // RECORD LOOKUP
  input  logic          lookup_valid,
  input  logic [7:0]    lookup_queue,
  output logic          lookup_conflict,
  output logic [1:0]    lookup_state,
  output logic          lookup_zero,
  output logic          lookup_below,
  output logic          lookup_replaying,
  output logic [5:0]    lookup_count,

  // RECORD COUNT WRITE
  input  logic          record_write,
  input  logic [7:0]    record_write_queue,
  input  logic [5:0]    record_write_count,

  // COMMANDS
  input  logic          command_valid,
  input  logic [2:0]    command_op,
  input  logic [5:0]    command_function,
  input  logic          resume_has_records,
  input  logic          replay_done,
  input  logic [5:0]    replay_done_function,

  // STATUS
  input  logic [5:0]    status_function,
  output logic          function_quiesced,
  output logic          any_stopping,
  output logic [2047:0] state_bytes
);

  // Decodes through two 16-way halves, shared by every queue.
  function automatic logic [255:0] decode(input logic [7:0] queue);
    logic [15:0] upper;
    logic [15:0] lower;
    upper = 16'd1 << queue[7:4];
    lower = 16'd1 << queue[3:0];
    for (int index = 0; index < 256; index++) begin
      decode[index] = upper[index / 16] & lower[index % 16];
    end
  endfunction

  logic [255:0] stopped_flags;
  logic [255:0] stopping_flags;
  logic [255:0] zero_flags;
  logic [255:0] high_flags;
  logic [255:0] below_flags;
  logic [255:0] state_high_flags;
  logic [255:0] state_low_flags;
  logic [255:0] replaying_flags;
  logic [255:0] count_bits [0:5];
  logic [63:0]  all_stopped;
  logic [255:0] lookup_decode;
  logic [255:0] lookup_select;
  logic [255:0] pending_select;
  logic [255:0] write_select;
  logic [255:0] record_select;
  logic [255:0] record_write_select;
  logic [63:0]  command_select;
  logic [63:0]  replay_done_select;
  logic [63:0]  status_select;
  logic         request_counts;
  logic         stop_command;
  logic         resume_command;

  assign request_counts = request_valid & ((request_op == OP_WRITE_ISSUE) | (request_op == OP_WRITE_RETIRE));
  assign stop_command = command_valid & (command_op == SEQ_STOP);
  assign resume_command = command_valid & (command_op == SEQ_RESUME);

  // COUNT WRITES
  // The count of an accepted issue or retire is written one cycle after its S1, and a record
  // count one cycle after the record processor acted. A request of the same queue in that
  // cycle takes the new count from these registers, and a record lookup of it waits.
  logic       record_pending_valid;
  logic [7:0] record_pending_queue;
  logic [5:0] record_pending_count;
  logic       record_pending_zero;
  logic       record_pending_high;
  logic       record_forward;
  logic       pending_valid;
  logic [7:0] pending_queue;
  logic [5:0] pending_count;
  logic       pending_zero;
  logic       pending_high;
  logic       forward;
  logic [5:0] request_count;
  logic       request_stopped;
  logic       request_zero;
  logic       request_high;

  assign forward = pending_valid & (pending_queue == request_queue);
  assign record_forward = record_pending_valid & (record_pending_queue == request_queue);

  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      request_count[bit_index] = forward ? pending_count[bit_index]
                               : record_forward ? record_pending_count[bit_index]
                               : |(request_select & count_bits[bit_index]);
    end
  end

  assign request_stopped = |(request_select & stopped_flags);
  assign request_zero = forward ? pending_zero : record_forward ? record_pending_zero : |(request_select & zero_flags);
  assign request_high = forward ? pending_high : record_forward ? record_pending_high : |(request_select & high_flags);

  always_comb begin
    case (request_op)
      OP_READ_CONTEXT,
      OP_READ_HANDLE: request_status = STATUS_OK;
      OP_WRITE_CONTEXT: request_status = request_stopped ? STATUS_STOPPED : STATUS_OK;
      OP_WRITE_RETIRE: request_status = request_stopped ? STATUS_STOPPED : request_zero ? STATUS_ERROR : STATUS_OK;
      OP_WRITE_ISSUE: request_status = request_stopped ? STATUS_STOPPED : request_high ? STATUS_BUSY : STATUS_OK;
      default: request_status = STATUS_ERROR;
    endcase
  end

  logic [5:0] pending_next;

  assign pending_next = request_count + ((request_op == OP_WRITE_RETIRE) ? 6'h3F : 6'h01);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= request_counts & (request_status == STATUS_OK);
    end
  end

  always_ff @(posedge clk) begin
    pending_queue <= request_queue;
    pending_count <= pending_next;
    pending_zero <= (pending_next == 6'd0);
    pending_high <= (pending_next >= 6'(COUNT_LIMIT));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_pending_valid <= 1'b0;
    end else begin
      record_pending_valid <= record_write;
    end
  end

  always_ff @(posedge clk) begin
    record_pending_queue <= record_write_queue;
    record_pending_count <= record_write_count;
    record_pending_zero <= (record_write_count == 6'd0);
    record_pending_high <= (record_write_count >= 6'(COUNT_LIMIT));
  end

  assign pending_select = pending_valid ? decode(pending_queue) : '0;
  assign record_select = record_pending_valid ? decode(record_pending_queue) : '0;
  assign record_write_select = record_write ? decode(record_write_queue) : '0;

  // RECORD LOOKUP
  // A record is not looked up while a count change of its queue is decided or pending.
  // The flags are read through the plain decode, so that lookup_valid only holds the run state.
  assign lookup_decode = decode(lookup_queue);
  assign lookup_select = lookup_valid ? lookup_decode : '0;
  assign lookup_conflict = (pending_valid & (pending_queue == lookup_queue))
                         | (record_pending_valid & (record_pending_queue == lookup_queue))
                         | (request_counts & (request_queue == lookup_queue));

  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      lookup_count[bit_index] = |(lookup_decode & count_bits[bit_index]);
    end
  end

  assign lookup_state = {|(lookup_decode & state_high_flags), |(lookup_decode & state_low_flags)};
  assign lookup_zero = |(lookup_decode & zero_flags);
  assign lookup_below = |(lookup_decode & below_flags);
  assign lookup_replaying = |(lookup_decode & replaying_flags);

  // Writes of the port, which may still be dropped, and the counts in flight hold a queue in STOPPING.
  assign write_select = (request_valid & ((request_op == OP_WRITE_CONTEXT) | request_counts) ? request_select : '0)
                      | (pipeline_write_valid ? decode(pipeline_write_queue) : '0);

  assign command_select = 64'd1 << command_function;
  assign replay_done_select = replay_done ? 64'd1 << replay_done_function : '0;
  assign status_select = 64'd1 << status_function;

  // QUEUE STATE
  for (genvar group = 0; group < FUNCTIONS; group++) begin : g_function
    logic group_clk;
    logic group_enable;
    logic group_stop;
    logic group_resume;
    logic replaying;

    assign group_stop = stop_command & command_select[group];
    assign group_resume = resume_command & command_select[group];
    assign group_enable = reset
                        | group_stop
                        | group_resume
                        | replay_done_select[group]
                        | (|stopping_flags[4*group +: 4]);

    qsr_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (reset) begin
        replaying <= 1'b0;
      end else if (group_stop) begin
        replaying <= 1'b0;
      end else if (group_resume) begin
        replaying <= resume_has_records;
      end else if (replay_done_select[group]) begin
        replaying <= 1'b0;
      end
    end

    assign all_stopped[group] = &stopped_flags[4*group +: 4];

    for (genvar member = 0; member < 4; member++) begin : g_queue
      localparam int QUEUE = 4 * group + member;

      logic [1:0] run_state;
      logic [5:0] count;
      logic       count_clk;
      logic       zero;

      assign zero = (count == 6'd0);

      qsr_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (reset | pending_select[QUEUE] | record_select[QUEUE]),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      // The two writes never meet on one queue, and in reset neither is active, so the count clears.
      always_ff @(posedge count_clk) begin
        count <= ({6{pending_select[QUEUE]}} & pending_count) | ({6{record_select[QUEUE]}} & record_pending_count);
      end

      // A queue being looked up keeps its state until the record processor has acted on it.
      always_ff @(posedge group_clk) begin
        if (reset) begin
          run_state <= RUN_STATE_RUN;
        end else if (group_stop & (run_state == RUN_STATE_RUN)) begin
          run_state <= RUN_STATE_STOPPING;
        end else if (group_resume) begin
          run_state <= RUN_STATE_RUN;
        end else if ((run_state == RUN_STATE_STOPPING) & zero & !write_select[QUEUE] & !pending_select[QUEUE]
                     & !record_select[QUEUE] & !record_write_select[QUEUE] & !lookup_select[QUEUE]) begin
          run_state <= RUN_STATE_STOPPED;
        end
      end

      assign stopped_flags[QUEUE] = (run_state == RUN_STATE_STOPPED);
      assign stopping_flags[QUEUE] = (run_state == RUN_STATE_STOPPING);
      assign zero_flags[QUEUE] = zero;
      assign high_flags[QUEUE] = (count >= 6'(COUNT_LIMIT));
      assign below_flags[QUEUE] = (count < 6'(DELIVER_LIMIT));
      assign state_high_flags[QUEUE] = run_state[1];
      assign state_low_flags[QUEUE] = run_state[0];
      assign replaying_flags[QUEUE] = replaying;
      for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_count_bit
        assign count_bits[bit_index][QUEUE] = count[bit_index];
      end
      assign state_bytes[8*QUEUE +: 8] = {run_state, count};
    end
  end

  // STATUS
  assign function_quiesced = |(status_select & all_stopped);
  assign any_stopping = |stopping_flags;

endmodule
