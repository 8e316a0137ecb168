// Run state and open-work count of every local queue, with the record decisions that depend on them.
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
  output logic [1:0]    request_status,
  input  logic          pipeline_write_valid,
  input  logic [7:0]    pipeline_write_queue,

  // RECORD PROCESSOR
  input  logic          record_valid,
  input  logic [7:0]    record_queue,
  input  logic          record_kind,
  input  logic          record_replay,
  input  logic          shadow_has_free,
  input  logic          shadow_same_queue,
  input  logic          output_room,
  output logic          record_deliver,
  output logic          record_to_shadow,
  output logic          record_eject,
  output logic          record_drop,
  output logic          record_append_replay,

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

  localparam logic [2:0] ACTION_WAIT = 3'd0;
  localparam logic [2:0] ACTION_DELIVER = 3'd1;
  localparam logic [2:0] ACTION_SHADOW = 3'd2;
  localparam logic [2:0] ACTION_EJECT = 3'd3;
  localparam logic [2:0] ACTION_DROP = 3'd4;

  function automatic logic [2:0] record_decision(
    input logic       replay,
    input logic       kind,
    input logic [1:0] run_state,
    input logic       zero,
    input logic       below_limit,
    input logic       replaying,
    input logic       has_free,
    input logic       same_queue,
    input logic       room
  );
    logic may_deliver;
    may_deliver = (kind == KIND_COMPLETION) ? room : room & below_limit;
    if (replay) begin
      record_decision = (room & below_limit) ? ACTION_DELIVER : ACTION_WAIT;
    end else if ((kind == KIND_COMPLETION) & zero) begin
      record_decision = ACTION_DROP;
    end else if ((run_state == RUN_STATE_RUN) & !replaying) begin
      record_decision = may_deliver ? ACTION_DELIVER : ACTION_WAIT;
    end else if (run_state == RUN_STATE_STOPPED) begin
      record_decision = has_free ? ACTION_SHADOW : ACTION_WAIT;
    end else if (has_free) begin
      record_decision = ACTION_SHADOW;
    end else if (!may_deliver) begin
      record_decision = ACTION_WAIT;
    end else begin
      record_decision = same_queue ? ACTION_EJECT : ACTION_DELIVER;
    end
  endfunction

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
  logic [255:0] count_bits [0:5];
  logic [255:0] zero_flags;
  logic [255:0] below_flags;
  logic [255:0] state_high_flags;
  logic [255:0] state_low_flags;
  logic [255:0] replaying_flags;
  logic [63:0]  all_stopped;
  logic [255:0] request_select;
  logic [255:0] record_select;
  logic [255:0] pending_select;
  logic [63:0]  command_select;
  logic [63:0]  replay_done_select;
  logic [63:0]  status_select;
  logic         request_changes_count;
  logic         request_is_write;
  logic         request_issue;
  logic         request_retire;
  logic         stop_command;
  logic         resume_command;
  logic         replay_room;
  logic         doorbell_room;
  logic         completion_to_shadow;

  assign request_issue = request_valid & (request_op == OP_WRITE_ISSUE);
  assign request_retire = request_valid & (request_op == OP_WRITE_RETIRE);
  assign request_changes_count = request_issue | request_retire;
  assign request_is_write = request_changes_count | (request_valid & (request_op == OP_WRITE_CONTEXT));
  assign stop_command = command_valid & (command_op == SEQ_STOP);
  assign resume_command = command_valid & (command_op == SEQ_RESUME);

  assign request_select = decode(request_queue);
  assign record_select = decode(record_queue) & {256{record_valid}};
  assign pending_select = (request_is_write ? request_select : '0)
                        | (pipeline_write_valid ? decode(pipeline_write_queue) : '0);
  assign command_select = 64'd1 << command_function;
  assign replay_done_select = replay_done ? 64'd1 << replay_done_function : '0;
  assign status_select = 64'd1 << status_function;

  // The count rule of the record decision, for the record of this cycle: a delivered
  // doorbell or replay adds one, a completion that goes to the shadow removes one, and
  // a completion that passes through, or ejects an older record, leaves the count.
  assign replay_room = record_replay & output_room;
  assign doorbell_room = !record_replay & (record_kind == KIND_DOORBELL) & output_room;
  assign completion_to_shadow = !record_replay & (record_kind == KIND_COMPLETION) & shadow_has_free;

  // NEW COUNTS
  // Only the request queue and the record queue can change in a cycle, and the conflict
  // rule of the record processor keeps them apart, so each gets one central adder.
  logic [5:0] request_count;
  logic [5:0] record_count;
  logic [5:0] request_count_next;
  logic [5:0] record_count_next;

  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      request_count[bit_index] = |(request_select & count_bits[bit_index]);
      record_count[bit_index] = |(record_select & count_bits[bit_index]);
    end
  end

  assign request_count_next = request_count + ((request_op == OP_WRITE_RETIRE) ? 6'h3F : 6'h01);
  assign record_count_next = record_count + ((record_replay | (record_kind == KIND_DOORBELL)) ? 6'h01 : 6'h3F);

  // QUEUE STATE
  for (genvar group = 0; group < FUNCTIONS; group++) begin : g_function
    logic       group_clk;
    logic       group_enable;
    logic       group_stop;
    logic       group_resume;
    logic       replaying;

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
      logic       request_change;
      logic       zero;
      logic       stopped;
      logic       high;
      logic       below;
      logic       run_free;
      logic       record_increment;
      logic       record_decrement;

      assign zero = (count == 6'd0);
      assign stopped = (run_state == RUN_STATE_STOPPED);
      assign high = (count >= 6'(COUNT_LIMIT));
      assign below = (count < 6'(DELIVER_LIMIT));
      assign run_free = (run_state == RUN_STATE_RUN) & !replaying;

      assign request_change = request_select[QUEUE]
                            & ((request_issue & !stopped & !high) | (request_retire & !stopped & !zero));
      assign record_increment = record_select[QUEUE] & below
                              & (replay_room | (doorbell_room & (run_free | (!shadow_has_free & !stopped))));
      assign record_decrement = record_select[QUEUE] & completion_to_shadow & !zero & !run_free;

      qsr_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (reset | request_change | record_increment | record_decrement),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      // In reset neither select is active, so the count clears.
      always_ff @(posedge count_clk) begin
        count <= request_change ? request_count_next : record_select[QUEUE] ? record_count_next : 6'd0;
      end

      always_ff @(posedge group_clk) begin
        if (reset) begin
          run_state <= RUN_STATE_RUN;
        end else if (group_stop & (run_state == RUN_STATE_RUN)) begin
          run_state <= RUN_STATE_STOPPING;
        end else if (group_resume) begin
          run_state <= RUN_STATE_RUN;
        end else if ((run_state == RUN_STATE_STOPPING) & zero & !pending_select[QUEUE] & !record_increment) begin
          run_state <= RUN_STATE_STOPPED;
        end
      end

      assign stopped_flags[QUEUE] = stopped;
      assign stopping_flags[QUEUE] = (run_state == RUN_STATE_STOPPING);
      assign zero_flags[QUEUE] = zero;
      assign below_flags[QUEUE] = below;
      for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_count_bit
        assign count_bits[bit_index][QUEUE] = count[bit_index];
      end
      assign state_high_flags[QUEUE] = run_state[1];
      assign state_low_flags[QUEUE] = run_state[0];
      assign replaying_flags[QUEUE] = replaying;
      assign state_bytes[8*QUEUE +: 8] = {run_state, count};
    end
  end

  // REQUEST STATUS
  logic request_stopped;
  logic request_zero;
  logic request_high;

  assign request_stopped = |(request_select & stopped_flags);
  assign request_zero = (request_count == 6'd0);
  assign request_high = (request_count >= 6'(COUNT_LIMIT));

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

  // RECORD DECISION
  // The flags are looked up directly rather than compared from the looked-up count,
  // which keeps the decision and the shadow update within one cycle.
  logic [1:0] record_state;
  logic       record_replaying;
  logic [2:0] action;

  assign record_state = {|(record_select & state_high_flags), |(record_select & state_low_flags)};
  assign record_replaying = |(record_select & replaying_flags);
  assign action = record_decision(record_replay, record_kind, record_state, |(record_select & zero_flags),
                                  |(record_select & below_flags), record_replaying, shadow_has_free,
                                  shadow_same_queue, output_room);

  assign record_deliver = (action == ACTION_DELIVER);
  assign record_to_shadow = (action == ACTION_SHADOW);
  assign record_eject = (action == ACTION_EJECT);
  assign record_drop = (action == ACTION_DROP);
  assign record_append_replay = (record_state == RUN_STATE_RUN) & record_replaying;

  // STATUS
  assign function_quiesced = |(status_select & all_stopped);
  assign any_stopping = |stopping_flags;

endmodule
