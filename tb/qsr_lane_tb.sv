// Slice bench for the half-beat rules of the restore lane, driven at the slice's own ports.
`timescale 1ns/1ps

module qsr_lane_tb;
  import qsr_tb_pkg::*;

  localparam int SEQ_STOP = 0;
  localparam int SEQ_SAVE = 2;
  localparam int SEQ_RESTORE = 3;
  localparam int SEQ_RESERVE = 5;

  // CLOCK AND RESET
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  longint cycle = 0;

  always #0.5 core_clk = ~core_clk;
  always @(posedge core_clk) cycle <= cycle + 1;

  // DESIGN PORTS
  logic         ctx_req_valid = 1'b0;
  wire          ctx_req_ready;
  logic [2:0]   ctx_req_op = '0;
  logic [7:0]   ctx_req_queue = '0;
  logic [127:0] ctx_req_data = '0;
  wire          ctx_rsp_valid;
  wire  [1:0]   ctx_rsp_status;
  wire  [127:0] ctx_rsp_data;
  wire          ctx_record_valid;
  wire          ctx_record_kind;
  wire  [7:0]   ctx_record_queue;
  wire  [31:0]  ctx_record_data;
  wire          doorbell_ready;
  wire          completion_ready;
  wire          save_valid;
  logic         save_ready = 1'b0;
  wire          save_half;
  wire  [255:0] save_data;
  logic         restore_valid = 1'b0;
  wire          restore_ready;
  logic         restore_half = 1'b0;
  logic [255:0] restore_data = '0;
  logic         seq_valid = 1'b0;
  logic [2:0]   seq_op = '0;
  logic [5:0]   seq_function = '0;
  logic [5:0]   seq_count = '0;
  wire          seq_done;
  wire          seq_error;
  wire          seq_quiesced;
  wire  [5:0]   seq_record_count;
  wire          seq_shadow_empty;
  wire          seq_almost_full;
  wire          seq_protocol_error;
  wire  [3:0]   scan_out;

  qsr_slice dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (4'd0),
    .scan_out           (scan_out),
    .ctx_req_valid      (ctx_req_valid),
    .ctx_req_ready      (ctx_req_ready),
    .ctx_req_op         (ctx_req_op),
    .ctx_req_queue      (ctx_req_queue),
    .ctx_req_data       (ctx_req_data),
    .ctx_rsp_valid      (ctx_rsp_valid),
    .ctx_rsp_status     (ctx_rsp_status),
    .ctx_rsp_data       (ctx_rsp_data),
    .ctx_record_valid   (ctx_record_valid),
    .ctx_record_ready   (1'b1),
    .ctx_record_kind    (ctx_record_kind),
    .ctx_record_queue   (ctx_record_queue),
    .ctx_record_data    (ctx_record_data),
    .doorbell_valid     (1'b0),
    .doorbell_ready     (doorbell_ready),
    .doorbell_queue     (8'd0),
    .doorbell_data      (32'd0),
    .completion_valid   (1'b0),
    .completion_ready   (completion_ready),
    .completion_queue   (8'd0),
    .completion_data    (32'd0),
    .save_valid         (save_valid),
    .save_ready         (save_ready),
    .save_half          (save_half),
    .save_data          (save_data),
    .restore_valid      (restore_valid),
    .restore_ready      (restore_ready),
    .restore_half       (restore_half),
    .restore_data       (restore_data),
    .seq_valid          (seq_valid),
    .seq_op             (seq_op),
    .seq_device         (1'b0),
    .seq_function       (seq_function),
    .seq_count          (seq_count),
    .seq_clock_enable   (1'b1),
    .seq_done           (seq_done),
    .seq_error          (seq_error),
    .seq_quiesced       (seq_quiesced),
    .seq_record_count   (seq_record_count),
    .seq_shadow_empty   (seq_shadow_empty),
    .seq_almost_full    (seq_almost_full),
    .seq_protocol_error (seq_protocol_error)
  );

  // REPORTING
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void step(string text);
    $display("note: %s (cycle %0d)", text, cycle);
  endfunction

  // Inputs change just after a rising edge and outputs are read at the falling edge, as in the top bench.
  task automatic next_cycle();
    @(negedge core_clk);
  endtask

  task automatic drive_edge();
    @(posedge core_clk);
    #0.1;
  endtask

  // WATCHDOG
  initial begin
    #200us;
    fail("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // OUTPUTS IN RESET
  // A reset at the slice's pin reaches its logic a cycle later and its registered outputs a cycle after that, so
  // they are judged from the third cycle of a reset.
  int reset_cycles = 0;

  always @(posedge core_clk) reset_cycles <= core_rst_n ? 0 : reset_cycles + 1;

  always @(negedge core_clk) begin
    if (reset_cycles >= 3) begin
      if (ctx_req_ready) fail("ctx_req_ready high in reset");
      if (doorbell_ready) fail("doorbell_ready high in reset");
      if (completion_ready) fail("completion_ready high in reset");
      if (restore_ready) fail("restore_ready high in reset");
      if (ctx_record_valid) fail("ctx_record_valid high in reset");
      if (save_valid) fail("save_valid high in reset");
    end
  end

  // RECORD PORT
  // Restored records wait in the shadow of a STOPPED queue, so none may reach the queue engine.
  always @(negedge core_clk) begin
    if (core_rst_n && ctx_record_valid) begin
      fail($sformatf("record %h for local queue %0d delivered while its queue is STOPPED", ctx_record_data, ctx_record_queue));
    end
  end

  // SEQUENCER COMMANDS
  task automatic seq_command(int op, int function_index, int count, output bit error);
    longint start;
    drive_edge();
    seq_valid = 1'b1;
    seq_op = 3'(op);
    seq_function = 6'(function_index);
    seq_count = 6'(count);
    drive_edge();
    seq_valid = 1'b0;
    start = cycle;
    forever begin
      next_cycle();
      if (seq_done) break;
      if (cycle - start > 2000) begin
        fail($sformatf("slice command %0d never ended", op));
        break;
      end
    end
    error = seq_error;
  endtask

  // CONTEXT PORT
  task automatic ctx_request(int op, int local_index, logic [127:0] data, output int status, output logic [127:0] read_data,
                             input bit offer_now = 1'b0);
    longint accepted;
    if (!offer_now) drive_edge();
    ctx_req_valid = 1'b1;
    ctx_req_op = 3'(op);
    ctx_req_queue = 8'(local_index);
    ctx_req_data = data;
    forever begin
      next_cycle();
      if (ctx_req_ready) break;
    end
    accepted = cycle;
    drive_edge();
    ctx_req_valid = 1'b0;
    forever begin
      next_cycle();
      if (ctx_rsp_valid || cycle > accepted + LATENCY) break;
    end
    if (!ctx_rsp_valid || cycle != accepted + LATENCY) fail($sformatf("response to op %0d came %0d cycles after acceptance", op, cycle - accepted));
    status = int'(ctx_rsp_status);
    read_data = ctx_rsp_data;
  endtask

  // RESTORE LANE SENDER
  // Each half is offered until the slice takes it; the slice must keep ready high in the cycle after a low half.
  // A pause entry is a cycle with valid low, so a half can follow the one before it after a gap.
  typedef struct {
    bit pause;
    bit high;
    logic [255:0] data;
  } half_t;

  half_t restore_halves [$];

  initial begin : restore_sender
    half_t half;
    bit low_taken;
    bit pause;
    low_taken = 1'b0;
    forever begin
      next_cycle();
      if (low_taken && !restore_ready) fail("restore_ready low in the cycle after a low half was taken");
      low_taken = 1'b0;
      if (restore_valid && restore_ready) begin
        low_taken = !restore_half;
        void'(restore_halves.pop_front());
      end
      pause = restore_halves.size() > 0 && restore_halves[0].pause;
      if (pause) void'(restore_halves.pop_front());
      half = (!pause && restore_halves.size() > 0) ? restore_halves[0] : '{pause: 1'b0, high: 1'b0, data: '0};
      @(posedge core_clk);
      #0.1;
      restore_valid = !pause && restore_halves.size() > 0;
      restore_half = half.high;
      restore_data = half.data;
    end
  end

  function automatic void offer_half(bit high, logic [255:0] data);
    restore_halves.push_back('{pause: 1'b0, high: high, data: data});
  endfunction

  function automatic void offer_pause(int cycles);
    repeat (cycles) restore_halves.push_back('{pause: 1'b1, high: 1'b0, data: '0});
  endfunction

  function automatic void offer_beat(logic [511:0] beat, int gap = 0);
    offer_half(1'b0, beat[255:0]);
    offer_pause(gap);
    offer_half(1'b1, beat[511:256]);
  endfunction

  function automatic logic [255:0] random_256();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // SAVE LANE RECEIVER
  // Halves are placed by their flag; a sender that keeps to its rules gives low and high in turn.
  logic [511:0] saved_beats [$];
  int save_ready_percent = 60;

  initial begin : save_receiver
    bit have_low;
    bit waiting;
    logic [256:0] offered;
    logic [255:0] low;
    have_low = 1'b0;
    waiting = 1'b0;
    forever begin
      next_cycle();
      if (core_rst_n && waiting && (!save_valid || {save_half, save_data} != offered)) fail("save half changed or withdrawn before it was taken");
      waiting = save_valid && !save_ready;
      offered = {save_half, save_data};
      if (save_valid && save_ready) begin
        if (!save_half) begin
          if (have_low) fail("save lane: a low half followed a low half");
          low = save_data;
          have_low = 1'b1;
        end else begin
          if (!have_low) fail("save lane: a high half without a low half");
          else saved_beats.push_back({save_data, low});
          have_low = 1'b0;
        end
      end
      @(posedge core_clk);
      #0.1;
      save_ready = $urandom % 100 < save_ready_percent;
    end
  end

  // IMAGE OF ONE SLICE OF A FUNCTION
  localparam int FUNCTION_INDEX = 5;
  localparam int RECORDS = 3;

  logic [40:0]  records [RECORDS];
  logic [40:0]  shadow_records [$];        // every record restored so far, in image order
  logic [127:0] contexts [4];
  logic [63:0]  handles [4];

  function automatic logic [511:0] record_beat();
    logic [511:0] beat;
    beat = '0;
    for (int index = 0; index < RECORDS; index++) beat[41 * index +: 41] = records[index];
    return beat;
  endfunction

  function automatic logic [511:0] context_beat();
    logic [511:0] beat;
    for (int index = 0; index < 4; index++) beat[128 * index +: 128] = contexts[index];
    return beat;
  endfunction

  // The state bytes of a restored image are ignored, so they carry a count that must not appear.
  function automatic logic [511:0] handle_beat();
    logic [511:0] beat;
    beat = {random_256(), 256'd0};
    for (int index = 0; index < 4; index++) begin
      beat[64 * index +: 64] = handles[index];
      beat[256 + 8 * index +: 8] = 8'h45;
    end
    return beat;
  endfunction

  task automatic wait_restore_sent(int timeout = 2000);
    longint start;
    start = cycle;
    while (restore_halves.size() > 0) begin
      next_cycle();
      if (cycle - start > timeout) begin
        fail($sformatf("the slice stopped taking restore halves with %0d left", restore_halves.size()));
        restore_halves.delete();
        break;
      end
    end
  endtask

  // Pattern 0: a high half first, a low half replaced before the first beat, a high half after a complete beat, and
  // two low halves in front of the last beat. Pattern 1: two high halves after a complete beat, then a low half.
  // Pattern 2: idle cycles between the two halves of every beat and between two low halves, which the top never
  // sends but the half rules allow.
  function automatic void queue_halves(int pattern);
    case (pattern)
      0: begin
        offer_half(1'b1, random_256());
        offer_half(1'b0, random_256());
        offer_beat(record_beat());
        offer_half(1'b1, random_256());
        offer_beat(context_beat());
        offer_half(1'b0, random_256());
        offer_half(1'b0, random_256());
        offer_beat(handle_beat());
      end
      1: begin
        offer_beat(record_beat());
        offer_half(1'b1, random_256());
        offer_half(1'b1, random_256());
        offer_half(1'b0, random_256());
        offer_beat(context_beat());
        offer_beat(handle_beat());
      end
      default: begin
        offer_pause(1);
        offer_beat(record_beat(), 1);
        offer_half(1'b0, random_256());
        offer_pause(2);
        offer_beat(context_beat(), 3);
        offer_beat(handle_beat(), 2);
      end
    endcase
  endfunction

  // Restore one function image with the given halves in front of and between its beats, then read it back.
  task automatic restore_and_check(string name, int pattern);
    bit error;
    int status;
    logic [127:0] data;
    logic [511:0] expected;
    longint start;
    step($sformatf("lone half: %s", name));
    for (int index = 0; index < RECORDS; index++) begin
      records[index] = {1'(index % 2), 8'(4 * FUNCTION_INDEX + index), $urandom};
    end
    for (int index = 0; index < 4; index++) begin
      contexts[index] = {$urandom, $urandom, $urandom, $urandom};
      handles[index] = {$urandom, $urandom};
    end

    seq_command(SEQ_RESERVE, FUNCTION_INDEX, RECORDS, error);
    if (error) fail("RESERVE refused");

    // restore command, with the halves queued once it has started
    fork
      seq_command(SEQ_RESTORE, FUNCTION_INDEX, RECORDS, error);
      begin
        drive_edge();
        queue_halves(pattern);
        wait_restore_sent();
      end
    join
    if (error) fail("RESTORE ended with an error");
    if (restore_halves.size() > 0) restore_halves.delete();
    foreach (records[index]) shadow_records.push_back(records[index]);
    repeat (4) next_cycle();
    if (restore_valid) fail("restore lane still offering after the command");

    // contexts and handles
    for (int index = 0; index < 4; index++) begin
      ctx_request(OP_READ_CONTEXT, 4 * FUNCTION_INDEX + index, '0, status, data);
      if (status != STATUS_OK || data != contexts[index]) begin
        fail($sformatf("%s: context of local %0d is %h (status %0d), expected %h", name, 4 * FUNCTION_INDEX + index, data,
          status, contexts[index]));
      end
      ctx_request(OP_READ_HANDLE, 4 * FUNCTION_INDEX + index, '0, status, data);
      if (status != STATUS_OK || data != {64'd0, handles[index]}) begin
        fail($sformatf("%s: handle of local %0d is %h (status %0d), expected %h", name, 4 * FUNCTION_INDEX + index, data,
          status, handles[index]));
      end
      ctx_request(OP_WRITE_CONTEXT, 4 * FUNCTION_INDEX + index, ~contexts[index], status, data);
      if (status != STATUS_STOPPED) fail($sformatf("%s: write to restored local %0d gave status %0d", name, 4 * FUNCTION_INDEX + index, status));
    end

    // the image as the slice saves it again
    saved_beats.delete();
    fork
      seq_command(SEQ_SAVE, FUNCTION_INDEX, 0, error);
      begin
        repeat (3) next_cycle();
        if (int'(seq_record_count) != shadow_records.size()) begin
          fail($sformatf("%s: SAVE counts %0d records, expected %0d", name, seq_record_count, shadow_records.size()));
        end
      end
    join
    if (error) fail("SAVE ended with an error");
    start = cycle;
    while (saved_beats.size() < 3 && cycle - start < 200) next_cycle();
    repeat (10) next_cycle();
    if (saved_beats.size() != 3) begin
      fail($sformatf("%s: the slice saved %0d beats, expected 3", name, saved_beats.size()));
      return;
    end
    expected = '0;
    foreach (shadow_records[index]) expected[41 * index +: 41] = shadow_records[index];
    if (saved_beats[0] != expected) fail($sformatf("%s: saved record beat %h, expected %h", name, saved_beats[0], expected));
    if (saved_beats[1] != context_beat()) fail($sformatf("%s: saved context beat %h, expected %h", name, saved_beats[1], context_beat()));
    expected = '0;
    for (int index = 0; index < 4; index++) begin
      expected[64 * index +: 64] = handles[index];
      expected[256 + 8 * index +: 8] = {2'(STOPPED), 6'd0};
    end
    if (saved_beats[2] != expected) fail($sformatf("%s: saved handle and state beat %h, expected %h", name, saved_beats[2], expected));
  endtask

  // MAIN
  initial begin
    bit error;
    int seed;
    seed = 7;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (20) next_cycle();
    drive_edge();
    core_rst_n = 1'b1;
    repeat (10) next_cycle();

    step("STOP of the function, which has no open work");
    seq_command(SEQ_STOP, FUNCTION_INDEX, 0, error);
    if (error) fail("STOP ended with an error");
    repeat (2) next_cycle();
    if (!seq_quiesced) fail("function not quiesced after STOP");

    restore_and_check("a high half first after reset and after a complete beat, a low half replaced twice", 0);
    restore_and_check("two high halves after a complete beat, then a low half replaced by the next beat", 1);
    restore_and_check("idle cycles between the low and high half of each beat, and between two low halves", 2);

    // Reset of the slice, with a read offered in the first cycle after it
    step("reset after the restores: contexts and handles kept, queues back to RUN, shadow empty");
    drive_edge();
    core_rst_n = 1'b0;
    repeat (16) next_cycle();
    drive_edge();
    core_rst_n = 1'b1;
    for (int index = 0; index < 4; index++) begin
      int status;
      logic [127:0] data;
      ctx_request(OP_READ_CONTEXT, 4 * FUNCTION_INDEX + index, '0, status, data, index == 0);
      if (status != STATUS_OK || data != contexts[index]) begin
        fail($sformatf("after reset: context of local %0d is %h (status %0d), expected %h", 4 * FUNCTION_INDEX + index, data,
          status, contexts[index]));
      end
      ctx_request(OP_READ_HANDLE, 4 * FUNCTION_INDEX + index, '0, status, data);
      if (status != STATUS_OK || data != {64'd0, handles[index]}) begin
        fail($sformatf("after reset: handle of local %0d is %h (status %0d), expected %h", 4 * FUNCTION_INDEX + index, data,
          status, handles[index]));
      end
      ctx_request(OP_WRITE_CONTEXT, 4 * FUNCTION_INDEX + index, ~contexts[index], status, data);
      if (status != STATUS_OK) fail($sformatf("after reset: write to local %0d gave status %0d", 4 * FUNCTION_INDEX + index, status));
      ctx_request(OP_READ_CONTEXT, 4 * FUNCTION_INDEX + index, '0, status, data);
      if (data != ~contexts[index]) fail($sformatf("after reset: local %0d reads %h after its write", 4 * FUNCTION_INDEX + index, data));
    end
    if (!seq_shadow_empty) fail("shadow not empty after reset");
    if (seq_quiesced) fail("function still quiesced after reset");

    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
