// Self-checking top-level testbench of the queue-context save and restore engine.
`timescale 1ns/1ps

module qsr_tb;
  import qsr_tb_pkg::*;

  // Loops carry unroll_disable, because Verilator would otherwise copy each of them, with every check it calls, into
  // each caller, and the build would take ten minutes instead of one.

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real core_period_ns = 1.0;
  longint watchdog_cycles = 50000;
  int trace_queue = -1;                 // +trace_queue=N prints every event of queue N
  int reserve_delay = 38;               // after the last image beat, so that doorbells arrive just after the RESTORE check

  // CLOCKS
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  longint core_cycle = 0;
  longint apb_cycle = 0;

  initial begin
    string period_text;
    if ($value$plusargs("period_ns=%s", period_text)) begin
      core_period_ns = period_text.atoreal();
    end
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The APB edges sit 0.1 ns after a core rising edge, so APB inputs change between a core rising and falling edge.
  initial begin
    #0.6;
    forever begin
      apb_clk = 1'b1;
      #2.0;
      apb_clk = 1'b0;
      #2.0;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge apb_clk) apb_cycle <= apb_cycle + 1;

  // DESIGN PORTS
  logic [3:0]        ctx_req_valid = '0;
  wire  [3:0]        ctx_req_ready;
  logic [3:0][2:0]   ctx_req_op = '0;
  logic [3:0][7:0]   ctx_req_queue = '0;
  logic [3:0][127:0] ctx_req_data = '0;
  wire  [3:0]        ctx_rsp_valid;
  wire  [3:0][1:0]   ctx_rsp_status;
  wire  [3:0][127:0] ctx_rsp_data;
  wire  [3:0]        ctx_record_valid;
  logic [3:0]        ctx_record_ready = '0;
  wire  [3:0]        ctx_record_kind;
  wire  [3:0][7:0]   ctx_record_queue;
  wire  [3:0][31:0]  ctx_record_data;

  logic        doorbell_valid = 1'b0;
  wire  [3:0]  doorbell_ready;
  logic [9:0]  doorbell_queue = '0;
  logic [31:0] doorbell_data = '0;
  logic        completion_valid = 1'b0;
  wire  [3:0]  completion_ready;
  logic [9:0]  completion_queue = '0;
  logic [31:0] completion_data = '0;

  wire          m_axi_awvalid;
  logic         m_axi_awready = 1'b0;
  wire  [3:0]   m_axi_awid;
  wire  [63:0]  m_axi_awaddr;
  wire  [7:0]   m_axi_awlen;
  wire          m_axi_wvalid;
  logic         m_axi_wready = 1'b0;
  wire  [511:0] m_axi_wdata;
  wire          m_axi_wlast;
  wire  [31:0]  m_axi_wuser;
  logic         m_axi_bvalid = 1'b0;
  wire          m_axi_bready;
  logic [3:0]   m_axi_bid = '0;
  logic [1:0]   m_axi_bresp = '0;
  wire          m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  wire  [3:0]   m_axi_arid;
  wire  [63:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arlen;
  logic         m_axi_rvalid = 1'b0;
  wire          m_axi_rready;
  logic [3:0]   m_axi_rid = '0;
  logic [511:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic [31:0]  m_axi_ruser = '0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [20:0] scan_in = '0;
  wire  [20:0] scan_out;

  // DESIGN
  qsr_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ctx0_req_valid(ctx_req_valid[0]),
    .ctx0_req_ready(ctx_req_ready[0]),
    .ctx0_req_op(ctx_req_op[0]),
    .ctx0_req_queue(ctx_req_queue[0]),
    .ctx0_req_data(ctx_req_data[0]),
    .ctx0_rsp_valid(ctx_rsp_valid[0]),
    .ctx0_rsp_status(ctx_rsp_status[0]),
    .ctx0_rsp_data(ctx_rsp_data[0]),
    .ctx0_record_valid(ctx_record_valid[0]),
    .ctx0_record_ready(ctx_record_ready[0]),
    .ctx0_record_kind(ctx_record_kind[0]),
    .ctx0_record_queue(ctx_record_queue[0]),
    .ctx0_record_data(ctx_record_data[0]),
    .ctx1_req_valid(ctx_req_valid[1]),
    .ctx1_req_ready(ctx_req_ready[1]),
    .ctx1_req_op(ctx_req_op[1]),
    .ctx1_req_queue(ctx_req_queue[1]),
    .ctx1_req_data(ctx_req_data[1]),
    .ctx1_rsp_valid(ctx_rsp_valid[1]),
    .ctx1_rsp_status(ctx_rsp_status[1]),
    .ctx1_rsp_data(ctx_rsp_data[1]),
    .ctx1_record_valid(ctx_record_valid[1]),
    .ctx1_record_ready(ctx_record_ready[1]),
    .ctx1_record_kind(ctx_record_kind[1]),
    .ctx1_record_queue(ctx_record_queue[1]),
    .ctx1_record_data(ctx_record_data[1]),
    .ctx2_req_valid(ctx_req_valid[2]),
    .ctx2_req_ready(ctx_req_ready[2]),
    .ctx2_req_op(ctx_req_op[2]),
    .ctx2_req_queue(ctx_req_queue[2]),
    .ctx2_req_data(ctx_req_data[2]),
    .ctx2_rsp_valid(ctx_rsp_valid[2]),
    .ctx2_rsp_status(ctx_rsp_status[2]),
    .ctx2_rsp_data(ctx_rsp_data[2]),
    .ctx2_record_valid(ctx_record_valid[2]),
    .ctx2_record_ready(ctx_record_ready[2]),
    .ctx2_record_kind(ctx_record_kind[2]),
    .ctx2_record_queue(ctx_record_queue[2]),
    .ctx2_record_data(ctx_record_data[2]),
    .ctx3_req_valid(ctx_req_valid[3]),
    .ctx3_req_ready(ctx_req_ready[3]),
    .ctx3_req_op(ctx_req_op[3]),
    .ctx3_req_queue(ctx_req_queue[3]),
    .ctx3_req_data(ctx_req_data[3]),
    .ctx3_rsp_valid(ctx_rsp_valid[3]),
    .ctx3_rsp_status(ctx_rsp_status[3]),
    .ctx3_rsp_data(ctx_rsp_data[3]),
    .ctx3_record_valid(ctx_record_valid[3]),
    .ctx3_record_ready(ctx_record_ready[3]),
    .ctx3_record_kind(ctx_record_kind[3]),
    .ctx3_record_queue(ctx_record_queue[3]),
    .ctx3_record_data(ctx_record_data[3]),
    .doorbell_valid(doorbell_valid),
    .doorbell_ready(doorbell_ready),
    .doorbell_queue(doorbell_queue),
    .doorbell_data(doorbell_data),
    .completion_valid(completion_valid),
    .completion_ready(completion_ready),
    .completion_queue(completion_queue),
    .completion_data(completion_data),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wuser(m_axi_wuser),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_ruser(m_axi_ruser),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq)
  );

  // CORE INPUT DRIVE
  // Every core-domain input is decided at a falling edge and applied just after the next rising edge,
  // so what the bench samples at a falling edge is exactly what the design samples at the next rising edge.
  logic [3:0]        drive_req_valid = '0;
  logic [3:0][2:0]   drive_req_op = '0;
  logic [3:0][7:0]   drive_req_queue = '0;
  logic [3:0][127:0] drive_req_data = '0;
  logic [3:0]        drive_record_ready = '0;
  logic              drive_doorbell_valid = 1'b0;
  logic [9:0]        drive_doorbell_queue = '0;
  logic [31:0]       drive_doorbell_data = '0;
  logic              drive_completion_valid = 1'b0;
  logic [9:0]        drive_completion_queue = '0;
  logic [31:0]       drive_completion_data = '0;
  logic              drive_awready = 1'b0;
  logic              drive_wready = 1'b0;
  logic              drive_bvalid = 1'b0;
  logic [1:0]        drive_bresp = '0;
  logic              drive_arready = 1'b0;
  logic              drive_rvalid = 1'b0;
  logic [511:0]      drive_rdata = '0;
  logic [1:0]        drive_rresp = '0;
  logic              drive_rlast = 1'b0;
  logic [31:0]       drive_ruser = '0;

  always @(posedge core_clk) begin
    #(core_period_ns * 0.1);
    ctx_req_valid = drive_req_valid;
    ctx_req_op = drive_req_op;
    ctx_req_queue = drive_req_queue;
    ctx_req_data = drive_req_data;
    ctx_record_ready = drive_record_ready;
    doorbell_valid = drive_doorbell_valid;
    doorbell_queue = drive_doorbell_queue;
    doorbell_data = drive_doorbell_data;
    completion_valid = drive_completion_valid;
    completion_queue = drive_completion_queue;
    completion_data = drive_completion_data;
    m_axi_awready = drive_awready;
    m_axi_wready = drive_wready;
    m_axi_bvalid = drive_bvalid;
    m_axi_bresp = drive_bresp;
    m_axi_arready = drive_arready;
    m_axi_rvalid = drive_rvalid;
    m_axi_rdata = drive_rdata;
    m_axi_rresp = drive_rresp;
    m_axi_rlast = drive_rlast;
    m_axi_ruser = drive_ruser;
  end

  // REPORTING
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL cycle %0d: %s", core_cycle, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL stopping after %0d errors", error_count);
      $finish;
    end
  endfunction

  string phase = "bring-up";

  function automatic void step(string text);
    phase = text;
    $display("note: %s (cycle %0d)", text, core_cycle);
  endfunction

  function automatic void note(string message);
    $display("bench cycle %0d: %s", core_cycle, message);
  endfunction

  function automatic void trace(int queue, string message);
    if (queue == trace_queue) $display("trace cycle %0d: queue %0d: %s", core_cycle, queue, message);
  endfunction

  function automatic string queue_name(int queue);
    return $sformatf("queue %0d (slice %0d local %0d function %0d)", queue, queue % 4, queue / 4, queue / 16);
  endfunction

  // RESET TRACKING
  // A reset driven low at falling edge n acts at rising edge n+4 and, released at falling edge r, ends at rising edge r+4.
  // With test_mode high the pins skip the two synchroniser stages, so both happen at edge n+2 and r+2 instead.
  longint core_reset_fall = 0;
  longint core_reset_rise = 0;
  bit core_reset_held = 1'b1;
  bit core_reset_modelled = 1'b0;
  int core_reset_lag = 4;
  longint apb_reset_fall = 0;
  longint apb_reset_rise = 0;
  bit apb_reset_held = 1'b1;
  int apb_reset_lag = 4;

  function automatic int reset_lag();
    return test_mode ? 2 : 4;
  endfunction

  function automatic bit core_quiet(longint cycle);
    return cycle >= core_reset_fall + core_reset_lag && (core_reset_held || cycle <= core_reset_rise + core_reset_lag - 1);
  endfunction

  function automatic bit core_unsettled(longint cycle);
    return cycle >= core_reset_fall + 1 && (core_reset_held || cycle <= core_reset_rise + core_reset_lag + 1);
  endfunction

  function automatic bit apb_quiet(longint cycle);
    return cycle >= apb_reset_fall + apb_reset_lag && (apb_reset_held || cycle <= apb_reset_rise + apb_reset_lag - 1);
  endfunction

  // QUEUE MODEL
  logic [127:0] model_context [1024];
  bit           context_known [1024];
  bit           context_loose [1024];
  logic [63:0]  model_handle [1024];
  bit           handle_known [1024];
  bit           handle_loose [1024];
  int           queue_state [1024];
  bit           queue_uncertain [1024];
  int           queue_count [1024];
  int           dma_open [1024];
  int           dma_unscheduled [1024];
  int           barrier_count [1024];
  int           retire_inflight [1024];
  int           requests_inflight [1024];
  longint       last_completion_cycle [1024];
  longint       last_delivery_cycle [1024];
  longint       first_retire_accept [1024];   // -1 arms the capture of the next retire
  bit           hold_retire [1024];
  bit           hold_complete [1024];

  // FUNCTION AND MSI-X MODEL
  int           function_state [64];
  bit           function_uncertain [64];
  bit           function_traffic [64];
  logic [127:0] model_msix [256];
  bit           msix_known [256];
  int           shadow_depth = 32;

  // REGISTER MODEL
  longint unsigned image_address = 64'h0;
  logic [31:0] scratch_model = '0;
  logic [31:0] irq_enable_model = '0;
  int expected_protocol_errors = 0;

  // RECORD MODEL
  // Every record the bench sends has unique data, so the record engine output is matched by data.
  int           record_queue [int];
  bit           record_kind [int];
  logic [31:0]  record_data [int];
  longint       record_accept [int];
  longint       record_order [int];
  bit           record_saved [int];
  bit           record_barrier [int];
  bit           record_outside [int];       // waits in a slice buffer, so no image holds it
  int           record_total = 0;
  longint       order_counter = 0;
  int           pending_ids [2048][$];
  int           to_retire [4][$];
  int           delivered_total = 0;
  int           record_serial = 0;
  int           expected_records [4][$];

  // record senders
  typedef struct {
    int queue;
    logic [31:0] data;
    bit expect_drop;
  } offer_t;

  typedef struct {
    int queue;
    longint due;
  } scheduled_t;

  offer_t     doorbell_fifo [4][$];
  offer_t     completion_fifo [4][$];
  scheduled_t completion_schedule [$];
  int         doorbell_percent = 0;
  int         accepted_doorbells [4];
  int         accepted_completions [4];
  longint     last_record_accept = 0;
  int         ready_low_waits [2][4];     // cycles in which records of a slice waited on its low ready bit
  int         back_to_back_takes [2];     // transfers in the cycle after another of the same kind
  bit         previous_take [2];

  function automatic int new_record(int queue, bit kind, logic [31:0] data, longint accept);
    int id;
    id = record_total;
    record_total++;
    record_queue[id] = queue;
    record_kind[id] = kind;
    record_data[id] = data;
    record_accept[id] = accept;
    record_order[id] = order_counter;
    order_counter++;
    record_saved[id] = 1'b0;
    record_barrier[id] = 1'b0;
    record_outside[id] = 1'b0;
    pending_ids[queue * 2 + kind].push_back(id);
    return id;
  endfunction

  function automatic logic [31:0] new_record_data();
    logic [31:0] value;
    record_serial++;
    value = {8'($urandom), 24'(record_serial)};
    return value;
  endfunction

  function automatic int pending_of_queue(int queue);
    return pending_ids[queue * 2].size() + pending_ids[queue * 2 + 1].size();
  endfunction

  function automatic int pending_of_function(int function_index);
    int total;
    total = 0;
    /*verilator unroll_disable*/
    for (int index = 0; index < 16; index++) begin
      total += pending_of_queue(function_index * 16 + index);
    end
    return total;
  endfunction

  // The newest doorbells of a queue that the test knows to be held in a slice buffer.
  function automatic void mark_outside(int queue, int count, bit outside = 1'b1);
    int marked;
    marked = 0;
    for (int position = pending_ids[queue * 2].size() - 1; position >= 0 && marked < count; position--) begin
      record_outside[pending_ids[queue * 2][position]] = outside;
      marked++;
    end
  endfunction

  function automatic int outside_of_function(int function_index);
    int total;
    total = 0;
    for (int queue = 16 * function_index; queue < 16 * function_index + 16; queue++) begin
      foreach (pending_ids[queue * 2][position]) total += record_outside[pending_ids[queue * 2][position]];
    end
    return total;
  endfunction

  // Gather the waiting records of one slice in arrival order, for one function or for the whole slice.
  function automatic void snapshot_slice(int slice, int function_index);
    int low;
    int high;
    int ids [$];
    int held;
    expected_records[slice].delete();
    low = function_index < 0 ? 0 : 4 * function_index;
    high = function_index < 0 ? 255 : 4 * function_index + 3;
    for (int local_index = low; local_index <= high; local_index++) begin
      /*verilator unroll_disable*/
      for (int kind = 0; kind < 2; kind++) begin
        foreach (pending_ids[(local_index * 4 + slice) * 2 + kind][position]) begin
          if (!record_outside[pending_ids[(local_index * 4 + slice) * 2 + kind][position]]) begin
            ids.push_back(pending_ids[(local_index * 4 + slice) * 2 + kind][position]);
          end
        end
      end
    end
    /*verilator unroll_disable*/
    for (int outer = 1; outer < ids.size(); outer++) begin
      held = ids[outer];
      /*verilator unroll_disable*/
      for (int inner = outer - 1; inner >= 0; inner--) begin
        if (record_order[ids[inner]] <= record_order[held]) break;
        ids[inner + 1] = ids[inner];
        ids[inner] = held;
      end
    end
    foreach (ids[position]) expected_records[slice].push_back(ids[position]);
  endfunction

  function automatic void snapshot_records(int function_index);
    for (int slice = 0; slice < 4; slice++) snapshot_slice(slice, function_index);
  endfunction

  function automatic void remove_pending(int id);
    int key;
    key = record_queue[id] * 2 + record_kind[id];
    foreach (pending_ids[key][position]) begin
      if (pending_ids[key][position] == id) begin
        pending_ids[key].delete(position);
        return;
      end
    end
    fail($sformatf("bench: record %0d not pending", id));
  endfunction

  // MODEL COMPARISON
  function automatic void compare_context(int queue, logic [127:0] value, string where);
    if (context_loose[queue]) return;
    if (!context_known[queue]) begin
      model_context[queue] = value;
      context_known[queue] = 1'b1;
      return;
    end
    if (model_context[queue] != value) begin
      fail($sformatf("%s: context of %s is %h, expected %h", where, queue_name(queue), value, model_context[queue]));
    end
  endfunction

  function automatic void compare_handle(int queue, logic [63:0] value, string where);
    if (handle_loose[queue]) return;
    if (!handle_known[queue]) begin
      model_handle[queue] = value;
      handle_known[queue] = 1'b1;
      return;
    end
    if (model_handle[queue] != value) begin
      fail($sformatf("%s: handle of %s is %h, expected %h", where, queue_name(queue), value, model_handle[queue]));
    end
  endfunction

  function automatic void compare_msix(int vector, logic [127:0] value, string where);
    if (!msix_known[vector]) begin
      model_msix[vector] = value;
      msix_known[vector] = 1'b1;
      return;
    end
    if (model_msix[vector] != value) begin
      fail($sformatf("%s: MSI-X vector %0d is %h, expected %h", where, vector, value, model_msix[vector]));
    end
  endfunction

  function automatic logic [7:0] state_byte(int queue);
    return {2'(queue_state[queue]), 6'(queue_count[queue])};
  endfunction

  function automatic void model_power_on();
    for (int queue = 0; queue < 1024; queue++) begin
      context_known[queue] = 1'b0;
      context_loose[queue] = 1'b0;
      handle_known[queue] = 1'b0;
      handle_loose[queue] = 1'b0;
      queue_state[queue] = RUN;
      queue_uncertain[queue] = 1'b0;
      queue_count[queue] = 0;
      dma_open[queue] = 0;
      dma_unscheduled[queue] = 0;
      barrier_count[queue] = 0;
      retire_inflight[queue] = 0;
      requests_inflight[queue] = 0;
      last_completion_cycle[queue] = -1000;
      hold_retire[queue] = 1'b0;
      hold_complete[queue] = 1'b0;
    end
    /*verilator unroll_disable*/
    for (int function_index = 0; function_index < 64; function_index++) begin
      function_state[function_index] = FUNCTION_IDLE;
      function_uncertain[function_index] = 1'b0;
      function_traffic[function_index] = 1'b1;
    end
    for (int vector = 0; vector < 256; vector++) msix_known[vector] = 1'b0;
  endfunction

  // CONTEXT PORTS
  typedef struct {
    int op;
    int queue;
    logic [127:0] data;
    longint accept;
    int tag;
    int expect_status;
  } request_t;

  request_t pending_requests [4][$];
  request_t directed_requests [4][$];
  request_t current_request [4];
  bit       current_held [4];
  int       last_written_local [4];
  int       max_latency = 0;
  longint   accepted_requests [4];
  int       tag_counter = 1;
  int       tag_status [int];
  logic [127:0] tag_data [int];
  longint   tag_accept [int];

  // traffic settings
  bit traffic_on = 1'b0;
  int request_percent = 100;
  int queue_low = 0;
  int queue_high = 255;
  bit issue_enable = 1'b1;
  bit retire_enable = 1'b1;
  int retire_percent = 70;
  int issue_cap = 6;
  bit auto_complete = 1'b1;
  bit error_ops_enable = 1'b1;
  int record_ready_percent [4] = '{100, 100, 100, 100};

  // READY PATTERNS
  // One pattern for every ready that the bench drives: awready, wready, arready (channels 0 to 2) and
  // ctxN_record_ready (channel 3 + N). A channel at 0% stays low whatever the pattern.
  int ready_pattern = READY_PERCENT;
  int ready_hold [7];                   // cycles left at the present level, for READY_RUNS

  function automatic bit next_ready(int channel, int percent, bit previous);
    if (ready_pattern == READY_PERCENT || percent == 0) return $urandom % 100 < percent;
    if (ready_pattern == READY_TOGGLE) return !previous;
    if (ready_hold[channel] > 1) begin
      ready_hold[channel]--;
      return previous;
    end
    ready_hold[channel] = 1 + int'($urandom % 3);
    return !previous;
  endfunction

  function automatic string op_name(int op);
    case (op)
      OP_READ_CONTEXT: return "READ_CONTEXT";
      OP_WRITE_CONTEXT: return "WRITE_CONTEXT";
      OP_WRITE_RETIRE: return "WRITE_RETIRE";
      OP_WRITE_ISSUE: return "WRITE_ISSUE";
      OP_READ_HANDLE: return "READ_HANDLE";
      default: return $sformatf("op %0d", op);
    endcase
  endfunction

  function automatic logic [127:0] random_128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic bit queue_runs(int queue);
    return queue_state[queue] == RUN && !queue_uncertain[queue] && function_state[queue / 16] == FUNCTION_IDLE
      && !function_uncertain[queue / 16];
  endfunction

  function automatic request_t make_request(int op, int queue, logic [127:0] data);
    request_t request;
    request.op = op;
    request.queue = queue;
    request.data = data;
    request.accept = 0;
    request.tag = 0;
    request.expect_status = -1;
    return request;
  endfunction

  // A retire meant to fail needs a queue that no record can reach before its status is looked up.
  function automatic bit error_retire_allowed(int queue);
    return queue_runs(queue) && queue_count[queue] == 0 && pending_of_queue(queue) == 0 && requests_inflight[queue] == 0
      && core_cycle - last_completion_cycle[queue] > 40 && dma_open[queue] == 0 && fifo_of_queue(queue) == 0
      && function_traffic[queue / 16];
  endfunction

  function automatic int pick_local(int slice);
    if (last_written_local[slice] >= 0 && $urandom % 100 < 10) return last_written_local[slice];
    return queue_low + int'($urandom % (queue_high - queue_low + 1));
  endfunction

  function automatic bit random_request(int slice, output request_t request);
    int local_index;
    int queue;
    int choice;
    local_index = pick_local(slice);
    queue = local_index * 4 + slice;
    choice = $urandom % 100;
    request = make_request(OP_READ_CONTEXT, queue, '0);
    if (choice < 30) begin
      request.op = OP_READ_CONTEXT;
    end else if (choice < 55) begin
      request.op = OP_WRITE_CONTEXT;
      request.data = random_128();
    end else if (choice < 70) begin
      request.op = OP_READ_HANDLE;
    end else if (choice < 88) begin
      if (issue_enable && function_traffic[queue / 16] && queue_runs(queue) && !hold_complete[queue]
          && queue_count[queue] + requests_inflight[queue] < issue_cap) begin
        request.op = OP_WRITE_ISSUE;
        request.data = {64'($urandom), $urandom, $urandom};
      end else begin
        request.op = OP_READ_CONTEXT;
      end
    end else if (choice < 90) begin
      if (error_ops_enable) begin
        request.op = 5 + int'($urandom % 3);
        request.data = random_128();
      end
    end else if (choice < 92) begin
      if (error_ops_enable && error_retire_allowed(queue)) begin
        request.op = OP_WRITE_RETIRE;
        request.data = random_128();
      end else begin
        request.op = OP_READ_HANDLE;
      end
    end
    if (request.op != OP_READ_CONTEXT && request.op != OP_READ_HANDLE) last_written_local[slice] = local_index;
    return 1'b1;
  endfunction

  function automatic bit choose_request(int slice, output request_t request);
    int queue;
    if (directed_requests[slice].size() > 0) begin
      request = directed_requests[slice].pop_front();
      return 1'b1;
    end
    if (retire_enable && (!traffic_on || $urandom % 100 < retire_percent)) begin
      foreach (to_retire[slice][position]) begin
        queue = to_retire[slice][position];
        if (!hold_retire[queue]) begin
          to_retire[slice].delete(position);
          request = make_request(OP_WRITE_RETIRE, queue, random_128());
          last_written_local[slice] = queue / 4;
          return 1'b1;
        end
      end
    end
    if (traffic_on && $urandom % 100 < request_percent) return random_request(slice, request);
    return 1'b0;
  endfunction

  function automatic int expected_status(request_t request);
    int queue;
    bit certain_stopped;
    bit maybe_stopped;
    bit zero;
    queue = request.queue;
    certain_stopped = !queue_uncertain[queue] && queue_state[queue] == STOPPED;
    maybe_stopped = queue_uncertain[queue] || queue_state[queue] == STOPPING;
    zero = queue_count[queue] == 0;
    case (request.op)
      OP_READ_CONTEXT, OP_READ_HANDLE: return STATUS_OK;
      OP_WRITE_CONTEXT: begin
        if (certain_stopped) return STATUS_STOPPED;
        if (maybe_stopped && zero) return STATUS_OK_OR_STOPPED;
        return STATUS_OK;
      end
      OP_WRITE_RETIRE: begin
        if (certain_stopped) return STATUS_STOPPED;
        if (zero) return maybe_stopped ? STATUS_STOPPED_OR_ERROR : STATUS_ERROR;
        return STATUS_OK;
      end
      OP_WRITE_ISSUE: begin
        if (certain_stopped) return STATUS_STOPPED;
        if (queue_count[queue] >= COUNT_LIMIT) return STATUS_BUSY;
        if (maybe_stopped && zero) return STATUS_OK_OR_STOPPED;
        return STATUS_OK;
      end
      default: return STATUS_ERROR;
    endcase
  endfunction

  function automatic bit status_allowed(int expected, int status);
    if (expected == STATUS_OK_OR_STOPPED) return status == STATUS_OK || status == STATUS_STOPPED;
    if (expected == STATUS_STOPPED_OR_ERROR) return status == STATUS_STOPPED || status == STATUS_ERROR;
    return status == expected;
  endfunction

  function automatic void schedule_completion(int queue, longint due);
    completion_schedule.push_back('{queue: queue, due: due});
    dma_unscheduled[queue]--;
  endfunction

  function automatic void check_response(int slice, request_t request, int status, logic [127:0] data);
    int queue;
    int expected;
    int effective;
    string what;
    queue = request.queue;
    requests_inflight[queue]--;
    if (request.op == OP_WRITE_RETIRE) retire_inflight[queue]--;
    what = $sformatf("port %0d %s of %s accepted at cycle %0d", slice, op_name(request.op), queue_name(queue), request.accept);
    expected = expected_status(request);
    if (request.expect_status >= 0) expected = request.expect_status;
    trace(queue, $sformatf("%s accepted in cycle %0d answers status %0d (model count %0d, state %0d)", op_name(request.op),
      request.accept, status, queue_count[queue], queue_state[queue]));
    effective = status;
    if (!status_allowed(expected, status)) begin
      fail($sformatf("%s: status %0d, expected %0d", what, status, expected));
      effective = (expected == STATUS_OK_OR_STOPPED) ? STATUS_OK : (expected == STATUS_STOPPED_OR_ERROR) ? STATUS_ERROR : expected;
    end
    case (request.op)
      OP_READ_CONTEXT: begin
        if (effective == STATUS_OK) compare_context(queue, data, what);
      end
      OP_READ_HANDLE: begin
        if (data[127:64] != '0) fail($sformatf("%s: bits 127:64 are %h, expected zero", what, data[127:64]));
        if (effective == STATUS_OK) compare_handle(queue, data[63:0], what);
      end
      default: begin
        if (data != '0) fail($sformatf("%s: response data %h, expected zero", what, data));
      end
    endcase
    if (effective == STATUS_OK) begin
      case (request.op)
        OP_WRITE_CONTEXT: begin
          model_context[queue] = request.data;
          context_known[queue] = 1'b1;
        end
        OP_WRITE_RETIRE: begin
          model_context[queue] = request.data;
          context_known[queue] = 1'b1;
          queue_count[queue]--;
        end
        OP_WRITE_ISSUE: begin
          model_handle[queue] = request.data[63:0];
          handle_known[queue] = 1'b1;
          queue_count[queue]++;
          dma_open[queue]++;
          dma_unscheduled[queue]++;
          if (auto_complete && !hold_complete[queue]) begin
            schedule_completion(queue, core_cycle + 3 + longint'($urandom % 40));
          end
        end
        default: ;
      endcase
    end
    if (effective == STATUS_STOPPED && !queue_uncertain[queue] && queue_state[queue] == STOPPING) begin
      queue_state[queue] = STOPPED;
    end
    if (request.tag > 0) begin
      tag_status[request.tag] = status;
      tag_data[request.tag] = data;
      tag_accept[request.tag] = request.accept;
    end
  endfunction

  // A write whose response a reset swallowed may or may not have taken effect.
  function automatic void forget_request(request_t request);
    requests_inflight[request.queue]--;
    if (request.op == OP_WRITE_RETIRE) retire_inflight[request.queue]--;
    if (request.op == OP_WRITE_CONTEXT || request.op == OP_WRITE_RETIRE) context_known[request.queue] = 1'b0;
    if (request.op == OP_WRITE_ISSUE) handle_known[request.queue] = 1'b0;
    if (request.tag > 0) begin
      tag_status[request.tag] = -1;
      tag_data[request.tag] = '0;
      tag_accept[request.tag] = request.accept;
    end
  endfunction

  function automatic void context_step(int slice, longint cycle);
    request_t request;
    bit tolerant;
    tolerant = cycle >= core_reset_fall + 1 && cycle <= core_reset_fall + core_reset_lag;

    // responses
    while (pending_requests[slice].size() > 0 && pending_requests[slice][0].accept + LATENCY < cycle) begin
      request = pending_requests[slice].pop_front();
      if (!tolerant) begin
        fail($sformatf("port %0d: no response to %s of %s accepted at cycle %0d", slice, op_name(request.op),
          queue_name(request.queue), request.accept));
        if (max_latency < LATENCY + 1) max_latency = LATENCY + 1;
      end
      forget_request(request);
    end
    if (ctx_rsp_valid[slice]) begin
      if (pending_requests[slice].size() == 0) begin
        if (!tolerant) fail($sformatf("port %0d: response with no request outstanding", slice));
      end else if (pending_requests[slice][0].accept + LATENCY != cycle) begin
        request = pending_requests[slice].pop_front();
        fail($sformatf("port %0d: response %0d cycles after %s of %s was accepted", slice, cycle - request.accept,
          op_name(request.op), queue_name(request.queue)));
        if (max_latency < int'(cycle - request.accept)) max_latency = int'(cycle - request.accept);
        forget_request(request);
      end else begin
        request = pending_requests[slice].pop_front();
        if (request.op == OP_READ_CONTEXT && max_latency < int'(cycle - request.accept)) max_latency = int'(cycle - request.accept);
        check_response(slice, request, int'(ctx_rsp_status[slice]), ctx_rsp_data[slice]);
      end
    end else if (pending_requests[slice].size() > 0 && pending_requests[slice][0].accept + LATENCY == cycle) begin
      request = pending_requests[slice].pop_front();
      if (!tolerant) begin
        fail($sformatf("port %0d: no response %0d cycles after %s of %s was accepted", slice, LATENCY,
          op_name(request.op), queue_name(request.queue)));
        if (max_latency < LATENCY + 1) max_latency = LATENCY + 1;
      end
      forget_request(request);
    end

    // acceptance
    // The transfer cycle is the one in which valid and ready are both high, and the response is due 5 cycles later.
    if (ctx_req_valid[slice] && ctx_req_ready[slice]) begin
      request = current_request[slice];
      request.accept = cycle;
      pending_requests[slice].push_back(request);
      requests_inflight[request.queue]++;
      if (request.op == OP_WRITE_RETIRE) retire_inflight[request.queue]++;
      if (request.op == OP_WRITE_RETIRE && first_retire_accept[request.queue] == -1) first_retire_accept[request.queue] = cycle;
      accepted_requests[slice]++;
      current_held[slice] = 1'b0;
    end

    // next request
    if (!current_held[slice]) begin
      current_held[slice] = choose_request(slice, current_request[slice]);
    end
    drive_req_valid[slice] = current_held[slice];
    drive_req_op[slice] = 3'(current_request[slice].op);
    drive_req_queue[slice] = 8'(current_request[slice].queue / 4);
    drive_req_data[slice] = current_request[slice].data;
  endfunction

  // RECORDS
  int           record_port_waits [4];      // cycles with ctxN_record_valid high and ctxN_record_ready low
  bit           previous_record_valid [4];
  bit           previous_record_handshake [4];
  logic         previous_record_kind [4];
  logic [7:0]   previous_record_queue [4];
  logic [31:0]  previous_record_data [4];

  function automatic void deliver_record(int slice, bit kind, int local_index, logic [31:0] data);
    int queue;
    int key;
    int id;
    int found;
    queue = local_index * 4 + slice;
    key = queue * 2 + kind;
    // The engine retires whatever it is given, so that a wrong record leaves no open work behind
    if (pending_ids[key].size() == 0) begin
      fail($sformatf("port %0d: record %h kind %0d for %s was not expected", slice, data, kind, queue_name(queue)));
      queue_count[queue]++;
      to_retire[slice].push_back(queue);
      return;
    end
    id = pending_ids[key][0];
    if (record_data[id] != data) begin
      found = -1;
      foreach (pending_ids[key][position]) begin
        if (found < 0 && record_data[pending_ids[key][position]] == data) found = position;
      end
      if (found < 0) begin
        fail($sformatf("port %0d: record %h kind %0d for %s is unknown (next expected %h)", slice, data, kind,
          queue_name(queue), record_data[id]));
        queue_count[queue]++;
        to_retire[slice].push_back(queue);
        return;
      end
      fail($sformatf("port %0d: record %h kind %0d for %s overtook %0d older records (next expected %h)", slice, data,
        kind, queue_name(queue), found, record_data[id]));
      id = pending_ids[key][found];
      pending_ids[key].delete(found);
    end else begin
      void'(pending_ids[key].pop_front());
    end
    if (!queue_uncertain[queue] && queue_state[queue] == STOPPED) begin
      fail($sformatf("port %0d: record %h delivered to %s, which is STOPPED", slice, data, queue_name(queue)));
    end
    if (record_barrier[id]) begin
      barrier_count[queue]--;
    end else if (barrier_count[queue] > 0) begin
      fail($sformatf("port %0d: new record %h for %s delivered before %0d replayed records of its queue", slice, data,
        queue_name(queue), barrier_count[queue]));
    end
    if ((kind == 1'b0 || record_barrier[id]) && queue_count[queue] - retire_inflight[queue] >= DELIVER_LIMIT) begin
      fail($sformatf("port %0d: record %h delivered to %s at count %0d", slice, data, queue_name(queue),
        queue_count[queue] - retire_inflight[queue]));
    end
    queue_count[queue]++;
    to_retire[slice].push_back(queue);
    delivered_total++;
    last_delivery_cycle[queue] = core_cycle;
    trace(queue, $sformatf("record %h kind %0d delivered, model count %0d", data, kind, queue_count[queue]));
  endfunction

  function automatic void record_step(int slice, longint cycle);
    bit handshake;
    if (!core_unsettled(cycle) && previous_record_valid[slice] && !previous_record_handshake[slice]) begin
      if (!ctx_record_valid[slice]) begin
        fail($sformatf("port %0d: record valid dropped before it was taken", slice));
      end else if (ctx_record_kind[slice] != previous_record_kind[slice] || ctx_record_queue[slice] != previous_record_queue[slice]
          || ctx_record_data[slice] != previous_record_data[slice]) begin
        fail($sformatf("port %0d: record changed before it was taken", slice));
      end
    end
    handshake = ctx_record_valid[slice] && ctx_record_ready[slice];
    if (ctx_record_valid[slice] && !ctx_record_ready[slice]) record_port_waits[slice]++;
    if (handshake) begin
      deliver_record(slice, ctx_record_kind[slice], int'(ctx_record_queue[slice]), ctx_record_data[slice]);
    end
    previous_record_valid[slice] = ctx_record_valid[slice];
    previous_record_handshake[slice] = handshake;
    previous_record_kind[slice] = ctx_record_kind[slice];
    previous_record_queue[slice] = ctx_record_queue[slice];
    previous_record_data[slice] = ctx_record_data[slice];
    drive_record_ready[slice] = next_ready(3 + slice, record_ready_percent[slice], drive_record_ready[slice]);
  endfunction

  function automatic void send_doorbell_to(int queue);
    doorbell_fifo[queue % 4].push_back('{queue: queue, data: new_record_data(), expect_drop: 1'b0});
  endfunction

  function automatic void send_completion_to(int queue);
    dma_unscheduled[queue]--;
    completion_fifo[queue % 4].push_back('{queue: queue, data: new_record_data(), expect_drop: 1'b0});
  endfunction

  function automatic void send_bad_completion_to(int queue);
    completion_fifo[queue % 4].push_back('{queue: queue, data: new_record_data(), expect_drop: 1'b1});
  endfunction

  function automatic void release_completions(int queue);
    hold_complete[queue] = 1'b0;
    while (dma_unscheduled[queue] > 0) schedule_completion(queue, core_cycle + 2 + longint'($urandom % 20));
  endfunction

  function automatic int fifo_of_queue(int queue);
    int total;
    total = 0;
    foreach (doorbell_fifo[queue % 4][position]) total += doorbell_fifo[queue % 4][position].queue == queue;
    return total;
  endfunction

  function automatic void random_doorbell();
    int function_index;
    int queue;
    function_index = $urandom % 64;
    queue = function_index * 16 + int'($urandom % 16);
    if (!function_traffic[function_index] || !queue_runs(queue)) return;
    if (queue < queue_low * 4 || queue > queue_high * 4 + 3) return;
    if (queue_count[queue] + pending_of_queue(queue) + fifo_of_queue(queue) >= 12) return;
    if (retire_inflight[queue] > 0) return;
    if (current_held[queue % 4] && current_request[queue % 4].queue == queue) return;
    send_doorbell_to(queue);
  endfunction

  function automatic int choose_offer(bit completion);
    int preferred [$];
    int candidates [$];
    for (int slice = 0; slice < 4; slice++) begin
      if ((completion ? completion_fifo[slice].size() : doorbell_fifo[slice].size()) > 0) begin
        candidates.push_back(slice);
        if (completion ? completion_ready[slice] : doorbell_ready[slice]) preferred.push_back(slice);
      end
    end
    if (preferred.size() > 0) return preferred[$urandom % preferred.size()];
    if (candidates.size() > 0) return candidates[$urandom % candidates.size()];
    return -1;
  endfunction

  function automatic void sender_step(longint cycle);
    offer_t offer;
    int slice;
    bit take [2];

    // back-pressure
    for (int index = 0; index < 4; index++) begin
      if (doorbell_fifo[index].size() > 0 && !doorbell_ready[index]) ready_low_waits[0][index]++;
      if (completion_fifo[index].size() > 0 && !completion_ready[index]) ready_low_waits[1][index]++;
    end
    take[0] = doorbell_valid && doorbell_ready[doorbell_queue[1:0]];
    take[1] = completion_valid && completion_ready[completion_queue[1:0]];
    for (int kind = 0; kind < 2; kind++) begin
      if (take[kind] && previous_take[kind]) back_to_back_takes[kind]++;
      previous_take[kind] = take[kind];
    end

    // transfers
    if (doorbell_valid && doorbell_ready[doorbell_queue[1:0]]) begin
      slice = int'(doorbell_queue[1:0]);
      offer = doorbell_fifo[slice].pop_front();
      if (offer.queue != int'(doorbell_queue) || offer.data != doorbell_data) fail("bench: doorbell offer out of step");
      void'(new_record(offer.queue, 1'b0, offer.data, cycle + 1));
      trace(offer.queue, $sformatf("doorbell %h taken", offer.data));
      accepted_doorbells[slice]++;
      last_record_accept = cycle + 1;
    end
    if (completion_valid && completion_ready[completion_queue[1:0]]) begin
      slice = int'(completion_queue[1:0]);
      offer = completion_fifo[slice].pop_front();
      if (offer.queue != int'(completion_queue) || offer.data != completion_data) fail("bench: completion offer out of step");
      if (offer.expect_drop) begin
        expected_protocol_errors++;
      end else begin
        queue_count[offer.queue]--;
        dma_open[offer.queue]--;
        if (queue_count[offer.queue] < 0) fail($sformatf("bench: count of %s below zero", queue_name(offer.queue)));
        void'(new_record(offer.queue, 1'b1, offer.data, cycle + 1));
      end
      trace(offer.queue, $sformatf("completion %h taken, model count %0d", offer.data, queue_count[offer.queue]));
      last_completion_cycle[offer.queue] = cycle + 1;
      accepted_completions[slice]++;
      last_record_accept = cycle + 1;
    end

    // new records
    if (doorbell_percent > 0 && $urandom % 100 < doorbell_percent) random_doorbell();
    /*verilator unroll_disable*/
    for (int position = completion_schedule.size() - 1; position >= 0; position--) begin
      if (completion_schedule[position].due <= cycle) begin
        offer.queue = completion_schedule[position].queue;
        offer.data = new_record_data();
        offer.expect_drop = 1'b0;
        completion_fifo[offer.queue % 4].push_back(offer);
        completion_schedule.delete(position);
      end
    end

    // next offers
    slice = choose_offer(1'b0);
    drive_doorbell_valid = slice >= 0;
    if (slice >= 0) begin
      drive_doorbell_queue = 10'(doorbell_fifo[slice][0].queue);
      drive_doorbell_data = doorbell_fifo[slice][0].data;
    end
    slice = choose_offer(1'b1);
    drive_completion_valid = slice >= 0;
    if (slice >= 0) begin
      drive_completion_queue = 10'(completion_fifo[slice][0].queue);
      drive_completion_data = completion_fifo[slice][0].data;
    end
  endfunction

  // HOST MEMORY AND AXI
  typedef struct {
    longint unsigned address;
    int length;
    int beat;
    bit aborted;
  } burst_t;

  typedef struct {
    int response;
    longint due;
  } write_response_t;

  logic [511:0] host_data [longint unsigned];
  logic [31:0]  host_user [longint unsigned];
  int           host_written [longint unsigned];
  burst_t          write_bursts [$];
  burst_t          read_bursts [$];
  write_response_t write_responses [$];

  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int ar_ready_percent = 100;
  int r_valid_percent = 100;
  int b_delay_max = 0;
  longint w_ready_hold_until = 0;       // wready stays low before this cycle
  int inject_b_error_burst = -1;
  int inject_r_error_beat = -1;
  int inject_ruser_beat = -1;
  int command_write_bursts = 0;
  int command_write_beats = 0;
  int command_read_beats = 0;
  int command_read_bursts = 0;
  longint unsigned header_watch = '1;   // read bursts starting here are counted in header_reads
  int header_reads = 0;
  bit axi_write_allowed = 1'b0;
  bit axi_read_allowed = 1'b0;
  bit axi_requests_blocked = 1'b0;
  longint unsigned axi_window_low = 0;
  longint unsigned axi_window_high = 0;
  bit r_presented = 1'b0;
  bit b_presented = 1'b0;
  longint last_w_edge = 0;
  int w_gap_cycles = 0;
  int w_stream_beats = 0;

  // The master sees an error response through its own registers, so an address or beat that it offers up to
  // ABORT_CYCLES after the response may still belong to the image.
  localparam int ABORT_CYCLES = 4;
  longint write_error_cycle = -1;
  longint aw_offer_cycle = 0;
  longint w_offer_cycle = 0;
  longint ar_offer_cycle = 0;
  int held_offers [3];                  // cycles of core reset with an AW, W or AR offer still up
  int aw_after_error = 0;
  int axi_ready_low_waits [3];          // cycles with AW, W or AR valid and its ready low
  int aw_error_delay = 0;
  int zero_beats_after_error = 0;

  bit           previous_awvalid = 1'b0;
  bit           previous_aw_handshake = 1'b0;
  logic [63:0]  previous_awaddr;
  logic [7:0]   previous_awlen;
  logic [3:0]   previous_awid;
  bit           previous_wvalid = 1'b0;
  bit           previous_w_handshake = 1'b0;
  logic [511:0] previous_wdata;
  logic         previous_wlast;
  logic [31:0]  previous_wuser;
  bit           previous_arvalid = 1'b0;
  bit           previous_ar_handshake = 1'b0;
  logic [63:0]  previous_araddr;
  logic [7:0]   previous_arlen;
  logic [3:0]   previous_arid;

  function automatic logic [511:0] filler_beat(longint unsigned key);
    logic [511:0] value;
    /*verilator unroll_disable*/
    for (int word = 0; word < 16; word++) value[32 * word +: 32] = 32'(key * 32'h9E37_79B9) ^ 32'(word * 32'h0101_0101);
    return value;
  endfunction

  function automatic logic [511:0] host_beat(longint unsigned address);
    longint unsigned key;
    key = address >> 6;
    return host_data.exists(key) ? host_data[key] : filler_beat(key);
  endfunction

  function automatic void host_store(longint unsigned address, logic [511:0] value);
    host_data[address >> 6] = value;
    host_user[address >> 6] = crc32c_beat(value);
  endfunction

  function automatic void check_burst(string channel, logic [3:0] id, longint unsigned address, int length);
    if (id != 4'd0) fail($sformatf("%s id %0d, expected 0", channel, id));
    if (address[5:0] != 6'd0) fail($sformatf("%s address %h not 64-byte aligned", channel, address));
    if (length > 63) fail($sformatf("%s length %0d beats", channel, length + 1));
    if ((address & 64'hFFF) + 64 * (length + 1) > 4096) begin
      fail($sformatf("%s burst at %h of %0d beats crosses a 4 KB boundary", channel, address, length + 1));
    end
    if (address < axi_window_low || address + 64 * (length + 1) > axi_window_high) begin
      fail($sformatf("%s burst at %h of %0d beats outside the image at %h to %h", channel, address, length + 1,
        axi_window_low, axi_window_high));
    end
  endfunction

  // An address offered before a reset of the core alone stays offered until it is taken, and its burst is owed.
  function automatic bit offered_before_reset(longint offer_cycle);
    return axi_requests_blocked && offer_cycle < core_reset_fall + core_reset_lag;
  endfunction

  function automatic void accept_aw(longint cycle);
    burst_t burst;
    bit held;
    held = offered_before_reset(aw_offer_cycle);
    if (axi_requests_blocked && !held) fail($sformatf("AW at %h issued after a reset aborted the command", m_axi_awaddr));
    else if (!axi_write_allowed && !held) fail($sformatf("AW at %h with no save in flight", m_axi_awaddr));
    check_burst("AW", m_axi_awid, m_axi_awaddr, int'(m_axi_awlen));
    if (write_error_cycle >= 0 && aw_offer_cycle > write_error_cycle) begin
      aw_after_error++;
      aw_error_delay = int'(aw_offer_cycle - write_error_cycle);
    end
    if (write_error_cycle >= 0 && aw_offer_cycle > write_error_cycle + ABORT_CYCLES) begin
      fail($sformatf("AW at %h offered %0d cycles after an error response of the save", m_axi_awaddr,
        aw_offer_cycle - write_error_cycle));
    end
    burst.address = m_axi_awaddr;
    burst.length = int'(m_axi_awlen);
    burst.beat = 0;
    burst.aborted = held;
    write_bursts.push_back(burst);
  endfunction

  function automatic void accept_w(longint cycle);
    burst_t burst;
    longint unsigned address;
    write_response_t response;
    if (write_bursts.size() == 0) begin
      fail("W transfer before the write address of its burst");
      return;
    end
    burst = write_bursts.pop_front();
    address = burst.address + 64 * burst.beat;
    if (m_axi_wlast != (burst.beat == burst.length)) begin
      fail($sformatf("W beat %0d of %0d at %h: wlast %0d", burst.beat + 1, burst.length + 1, address, m_axi_wlast));
    end
    // A beat offered before the reset acted keeps its data until it is taken, and every later beat is zero
    if (burst.aborted) begin
      if (w_offer_cycle >= core_reset_fall + core_reset_lag && (m_axi_wdata != '0 || m_axi_wuser != ZERO_BEAT_CRC)) begin
        fail($sformatf("W beat at %h offered after the reset: data %0s zero, wuser %h, expected %h", address,
          m_axi_wdata == '0 ? "is" : "not", m_axi_wuser, ZERO_BEAT_CRC));
      end
    end else if (write_error_cycle >= 0 && w_offer_cycle > write_error_cycle + ABORT_CYCLES) begin
      if (m_axi_wdata != '0 || m_axi_wuser != ZERO_BEAT_CRC) begin
        fail($sformatf("W beat at %h offered %0d cycles after an error response: data %0s zero, wuser %h, expected %h",
          address, w_offer_cycle - write_error_cycle, m_axi_wdata == '0 ? "is" : "not", m_axi_wuser, ZERO_BEAT_CRC));
      end
      zero_beats_after_error++;
    end else begin
      if (m_axi_wuser != crc32c_beat(m_axi_wdata)) begin
        fail($sformatf("W beat at %h: wuser %h, CRC-32C of the beat is %h", address, m_axi_wuser, crc32c_beat(m_axi_wdata)));
      end
      host_data[address >> 6] = m_axi_wdata;
      host_user[address >> 6] = m_axi_wuser;
      if (host_written.exists(address >> 6)) host_written[address >> 6]++;
      else host_written[address >> 6] = 1;
    end
    command_write_beats++;
    last_w_edge = cycle + 1;
    burst.beat++;
    if (burst.beat > burst.length) begin
      response.response = (command_write_bursts == inject_b_error_burst) ? 2 : 0;
      response.due = cycle + 1 + longint'($urandom % (b_delay_max + 1));
      write_responses.push_back(response);
      command_write_bursts++;
    end else begin
      write_bursts.push_front(burst);
    end
  endfunction

  function automatic void accept_ar(longint cycle);
    burst_t burst;
    bit held;
    held = offered_before_reset(ar_offer_cycle);
    if (axi_requests_blocked && !held) fail($sformatf("AR at %h issued after a reset aborted the command", m_axi_araddr));
    else if (!axi_read_allowed && !held) fail($sformatf("AR at %h with no restore in flight", m_axi_araddr));
    check_burst("AR", m_axi_arid, m_axi_araddr, int'(m_axi_arlen));
    burst.address = m_axi_araddr;
    burst.length = int'(m_axi_arlen);
    burst.beat = 0;
    burst.aborted = 1'b0;
    read_bursts.push_back(burst);
    command_read_bursts++;
    if (burst.address == header_watch) header_reads++;
  endfunction

  function automatic void present_read(longint cycle);
    burst_t burst;
    longint unsigned address;
    burst = read_bursts[0];
    address = burst.address + 64 * burst.beat;
    drive_rdata = host_beat(address);
    drive_ruser = host_user.exists(address >> 6) ? host_user[address >> 6] : crc32c_beat(drive_rdata);
    if (command_read_beats == inject_ruser_beat) drive_ruser = drive_ruser ^ 32'h0000_0100;
    drive_rresp = (command_read_beats == inject_r_error_beat) ? 2'd2 : 2'd0;
    drive_rlast = burst.beat == burst.length;
    drive_rvalid = 1'b1;
    command_read_beats++;
    r_presented = 1'b1;
  endfunction

  function automatic void axi_step(longint cycle);
    bit aw_handshake;
    bit w_handshake;
    bit ar_handshake;
    burst_t burst;

    // AMBA AXI4 A3.2.1: an offer stays, unchanged, until its handshake. A reset of the core alone is not the bus
    // reset, so this holds across it. In test mode core_rst_n also clears the master's owed counts, as at power-up.
    if (!(test_mode && core_unsettled(cycle))) begin
      if (previous_awvalid && !previous_aw_handshake) begin
        if (!m_axi_awvalid) fail("awvalid dropped before awready");
        else if (m_axi_awaddr != previous_awaddr || m_axi_awlen != previous_awlen || m_axi_awid != previous_awid) begin
          fail("write address changed before awready");
        end
      end
      if (previous_wvalid && !previous_w_handshake) begin
        if (!m_axi_wvalid) fail("wvalid dropped before wready");
        else if (m_axi_wdata != previous_wdata || m_axi_wlast != previous_wlast || m_axi_wuser != previous_wuser) begin
          fail("write data changed before wready");
        end
      end
      if (previous_arvalid && !previous_ar_handshake) begin
        if (!m_axi_arvalid) fail("arvalid dropped before arready");
        else if (m_axi_araddr != previous_araddr || m_axi_arlen != previous_arlen || m_axi_arid != previous_arid) begin
          fail("read address changed before arready");
        end
      end
    end

    // offers of a new address or beat
    if (m_axi_awvalid && (!previous_awvalid || previous_aw_handshake)) aw_offer_cycle = cycle;
    if (m_axi_wvalid && (!previous_wvalid || previous_w_handshake)) w_offer_cycle = cycle;
    if (m_axi_arvalid && (!previous_arvalid || previous_ar_handshake)) ar_offer_cycle = cycle;

    if (m_axi_awvalid && !m_axi_awready) axi_ready_low_waits[0]++;
    if (m_axi_wvalid && !m_axi_wready) axi_ready_low_waits[1]++;
    if (m_axi_arvalid && !m_axi_arready) axi_ready_low_waits[2]++;

    // transfers
    aw_handshake = m_axi_awvalid && m_axi_awready;
    w_handshake = m_axi_wvalid && m_axi_wready;
    ar_handshake = m_axi_arvalid && m_axi_arready;
    if (aw_handshake) accept_aw(cycle);
    if (w_handshake) accept_w(cycle);
    if (w_stream_beats > 0 && command_write_beats > 0 && command_write_beats < w_stream_beats && !w_handshake) w_gap_cycles++;
    if (m_axi_bvalid && m_axi_bready) begin
      if (m_axi_bresp != 2'd0 && axi_write_allowed && write_error_cycle < 0) write_error_cycle = cycle;
      void'(write_responses.pop_front());
      b_presented = 1'b0;
    end
    if (ar_handshake) accept_ar(cycle);
    if (m_axi_rvalid && m_axi_rready) begin
      burst = read_bursts.pop_front();
      burst.beat++;
      if (burst.beat <= burst.length) read_bursts.push_front(burst);
      r_presented = 1'b0;
    end

    previous_awvalid = m_axi_awvalid;
    previous_aw_handshake = aw_handshake;
    previous_awaddr = m_axi_awaddr;
    previous_awlen = m_axi_awlen;
    previous_awid = m_axi_awid;
    previous_wvalid = m_axi_wvalid;
    previous_w_handshake = w_handshake;
    previous_wdata = m_axi_wdata;
    previous_wlast = m_axi_wlast;
    previous_wuser = m_axi_wuser;
    previous_arvalid = m_axi_arvalid;
    previous_ar_handshake = ar_handshake;
    previous_araddr = m_axi_araddr;
    previous_arlen = m_axi_arlen;
    previous_arid = m_axi_arid;

    // next slave outputs
    drive_awready = next_ready(0, aw_ready_percent, drive_awready);
    if (cycle >= w_ready_hold_until) drive_wready = next_ready(1, w_ready_percent, drive_wready);
    else drive_wready = 1'b0;
    drive_arready = next_ready(2, ar_ready_percent, drive_arready);
    if (!b_presented) begin
      drive_bvalid = 1'b0;
      if (write_responses.size() > 0 && write_responses[0].due <= cycle) begin
        drive_bvalid = 1'b1;
        drive_bresp = 2'(write_responses[0].response);
        b_presented = 1'b1;
      end
    end
    if (!r_presented) begin
      drive_rvalid = 1'b0;
      if (read_bursts.size() > 0 && $urandom % 100 < r_valid_percent) present_read(cycle);
    end
  endfunction

  function automatic bit axi_idle();
    return write_bursts.size() == 0 && write_responses.size() == 0 && read_bursts.size() == 0 && !b_presented
      && !r_presented && !m_axi_awvalid && !m_axi_wvalid && !m_axi_arvalid;
  endfunction

  // CORE RESET MODEL
  function automatic void model_core_reset();
    request_t request;
    burst_t burst;
    for (int slice = 0; slice < 4; slice++) begin
      while (pending_requests[slice].size() > 0) begin
        request = pending_requests[slice].pop_front();
        forget_request(request);
      end
      to_retire[slice].delete();
      completion_fifo[slice].delete();
    end
    completion_schedule.delete();
    for (int queue = 0; queue < 1024; queue++) begin
      queue_state[queue] = RUN;
      queue_uncertain[queue] = 1'b0;
      queue_count[queue] = 0;
      dma_open[queue] = 0;
      dma_unscheduled[queue] = 0;
      barrier_count[queue] = 0;
      pending_ids[queue * 2].delete();
      pending_ids[queue * 2 + 1].delete();
    end
    /*verilator unroll_disable*/
    for (int function_index = 0; function_index < 64; function_index++) begin
      function_state[function_index] = FUNCTION_IDLE;
      function_uncertain[function_index] = 1'b0;
    end
    image_address = 0;
    irq_enable_model = '0;
    expected_protocol_errors = 0;
    foreach (write_bursts[position]) begin
      burst = write_bursts[position];
      burst.aborted = 1'b1;
      write_bursts[position] = burst;
    end
    axi_requests_blocked = 1'b1;
    axi_write_allowed = 1'b0;
    axi_read_allowed = 1'b0;
    note("core reset acts");
  endfunction

  // QUIET OUTPUTS IN RESET
  function automatic void quiet_check(longint cycle);
    if (ctx_req_ready != '0) fail($sformatf("ctx_req_ready %b during core reset", ctx_req_ready));
    if (ctx_rsp_valid != '0) fail($sformatf("ctx_rsp_valid %b during core reset", ctx_rsp_valid));
    if (ctx_record_valid != '0) fail($sformatf("ctx_record_valid %b during core reset", ctx_record_valid));
    if (doorbell_ready != '0) fail($sformatf("doorbell_ready %b during core reset", doorbell_ready));
    if (completion_ready != '0) fail($sformatf("completion_ready %b during core reset", completion_ready));
    // Only an offer made before the reset may still be up
    if (m_axi_awvalid && (!previous_awvalid || previous_aw_handshake)) fail("new write address offered during core reset");
    if (m_axi_wvalid && (!previous_wvalid || previous_w_handshake)) fail("new write beat offered during core reset");
    if (m_axi_arvalid && (!previous_arvalid || previous_ar_handshake)) fail("new read address offered during core reset");
    held_offers[0] += m_axi_awvalid;
    held_offers[1] += m_axi_wvalid;
    held_offers[2] += m_axi_arvalid;
    if (m_axi_bready || m_axi_rready) fail("AXI ready during core reset");
  endfunction

  // FIGURES
  bit measure_armed = 1'b0;
  longint measure_start = -1;
  longint first_accept_after_reset [4];
  longint first_ready_low = -1;          // first cycle after core_rst_n falls with every ctx_req_ready low
  logic [3:0] ready_before_low = '0;

  function automatic void figure_step(longint cycle);
    if (measure_armed && measure_start < 0 && apb_psel && apb_penable && apb_pwrite && apb_paddr == ADDRESS_CMD) begin
      measure_start = cycle + 1;
    end
  endfunction

  // CORE STEP
  always @(negedge core_clk) begin
    longint cycle;
    cycle = core_cycle;
    if (!core_reset_modelled && cycle == core_reset_fall + core_reset_lag && cycle > 4) begin
      model_core_reset();
      core_reset_modelled = 1'b1;
    end
    if (cycle >= 4) begin
      if (core_quiet(cycle)) quiet_check(cycle);
      if (core_reset_held && first_ready_low < 0 && cycle > core_reset_fall) begin
        if (ctx_req_ready == '0) first_ready_low = cycle;
        else ready_before_low = ctx_req_ready;
      end
      for (int slice = 0; slice < 4; slice++) begin
        if (!core_reset_held && cycle > core_reset_rise && first_accept_after_reset[slice] < 0
            && ctx_req_valid[slice] && ctx_req_ready[slice]) begin
          first_accept_after_reset[slice] = cycle;
        end
        context_step(slice, cycle);
        record_step(slice, cycle);
      end
      sender_step(cycle);
      axi_step(cycle);
      figure_step(cycle);
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles, in step: %s", watchdog_cycles, phase));
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // APB RESET MONITOR
  always @(negedge apb_clk) begin
    if (apb_cycle >= 4 && apb_quiet(apb_cycle) && apb_pready) fail("apb_pready high during APB reset");
  end

  // APB
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    int id;
  } apb_request_t;

  apb_request_t apb_requests [$];
  longint       apb_last_setup = 0;
  int           apb_next_id = 1;
  logic [31:0]  apb_result_data [int];
  bit           apb_result_error [int];

  // One process drives the APB pins, so that every access is compiled once.
  initial begin : apb_server
    apb_request_t request;
    int waits;
    forever begin
      @(posedge apb_clk);
      if (apb_requests.size() == 0) continue;
      request = apb_requests.pop_front();
      #0.1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request.write;
      apb_paddr = request.address;
      apb_pwdata = request.data;
      apb_last_setup = apb_cycle;
      @(posedge apb_clk);
      #0.1;
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(negedge apb_clk);
        if (apb_pready) break;
        waits++;
        if (waits > 5000) begin
          fail($sformatf("APB %s of %h never completed", request.write ? "write" : "read", request.address));
          break;
        end
      end
      apb_result_data[request.id] = apb_prdata;
      apb_result_error[request.id] = apb_pslverr;
      @(posedge apb_clk);
      #0.1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
    end
  end

  task automatic apb_transfer(bit write, logic [15:0] address, logic [31:0] write_data, output logic [31:0] read_data,
      output bit error);
    apb_request_t request;
    request.write = write;
    request.address = address;
    request.data = write_data;
    request.id = apb_next_id;
    apb_next_id++;
    apb_requests.push_back(request);
    while (!apb_result_error.exists(request.id)) @(negedge apb_clk);
    read_data = apb_result_data[request.id];
    error = apb_result_error[request.id];
    apb_result_data.delete(request.id);
    apb_result_error.delete(request.id);
  endtask

  task automatic apb_write(logic [15:0] address, logic [31:0] value, bit expect_error = 1'b0);
    logic [31:0] unused;
    bit error;
    apb_transfer(1'b1, address, value, unused, error);
    if (error != expect_error) fail($sformatf("APB write of %h to %h: pslverr %0d, expected %0d", value, address, error, expect_error));
  endtask

  task automatic apb_read(logic [15:0] address, output logic [31:0] value, input bit expect_error = 1'b0);
    bit error;
    apb_transfer(1'b0, address, '0, value, error);
    if (error != expect_error) fail($sformatf("APB read of %h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_check(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    apb_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
    end
  endtask

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic bit requests_idle();
    for (int slice = 0; slice < 4; slice++) begin
      if (directed_requests[slice].size() > 0) return 1'b0;
      if (current_held[slice] && current_request[slice].tag > 0) return 1'b0;
      foreach (pending_requests[slice][position]) if (pending_requests[slice][position].tag > 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_requests_done(int timeout = 3000);
    longint start;
    start = core_cycle;
    forever begin
      @(negedge core_clk);
      if (requests_idle()) break;
      if (core_cycle - start > timeout) begin
        for (int slice = 0; slice < 4; slice++) begin
          note($sformatf("port %0d: %0d directed requests waiting, %0d in flight, %0d accepted, ready %b", slice,
            directed_requests[slice].size(), pending_requests[slice].size(), accepted_requests[slice], ctx_req_ready[slice]));
        end
        fail("directed context requests did not finish");
        break;
      end
    end
  endtask

  task automatic wait_axi_idle(int timeout = 20000);
    longint start;
    start = core_cycle;
    forever begin
      @(negedge core_clk);
      if (axi_idle()) break;
      if (core_cycle - start > timeout) begin
        fail($sformatf("AXI did not go idle: %0d write bursts, %0d responses, %0d read bursts", write_bursts.size(),
          write_responses.size(), read_bursts.size()));
        break;
      end
    end
  endtask

  task automatic wait_senders_empty(int timeout = 5000);
    longint start;
    start = core_cycle;
    forever begin
      @(negedge core_clk);
      if (doorbell_fifo[0].size() + doorbell_fifo[1].size() + doorbell_fifo[2].size() + doorbell_fifo[3].size()
          + completion_fifo[0].size() + completion_fifo[1].size() + completion_fifo[2].size()
          + completion_fifo[3].size() == 0) break;
      if (core_cycle - start > timeout) begin
        fail("records waiting to be sent were never taken");
        break;
      end
    end
  endtask

  // Let every record sent so far reach its slice. Background doorbells may keep arriving, so only older records are waited for.
  function automatic bit records_sent(int serial);
    for (int slice = 0; slice < 4; slice++) begin
      foreach (doorbell_fifo[slice][position]) if (int'(doorbell_fifo[slice][position].data[23:0]) <= serial) return 1'b0;
      foreach (completion_fifo[slice][position]) if (int'(completion_fifo[slice][position].data[23:0]) <= serial) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic settle_records(int quiet = 20);
    int serial;
    longint start;
    serial = record_serial;
    start = core_cycle;
    while (!records_sent(serial)) begin
      @(negedge core_clk);
      if (core_cycle - start > 5000) begin
        fail("records waiting to be sent were never taken");
        break;
      end
    end
    wait_cycles(quiet);
  endtask

  // DIRECTED CONTEXT REQUESTS
  function automatic int push_request(int slice, int op, int local_index, logic [127:0] data, int expect_status = -1);
    request_t request;
    request = make_request(op, local_index * 4 + slice, data);
    request.tag = tag_counter;
    request.expect_status = expect_status;
    tag_counter++;
    directed_requests[slice].push_back(request);
    return request.tag;
  endfunction

  task automatic context_request(int slice, int op, int local_index, logic [127:0] data, int expect_status,
      output int status, output logic [127:0] read_data);
    int tag;
    longint start;
    tag = push_request(slice, op, local_index, data, expect_status);
    start = core_cycle;
    while (!tag_status.exists(tag)) begin
      @(negedge core_clk);
      if (core_cycle - start > 5000) begin
        fail($sformatf("port %0d: %s never answered", slice, op_name(op)));
        break;
      end
    end
    status = tag_status.exists(tag) ? tag_status[tag] : -1;
    read_data = tag_data.exists(tag) ? tag_data[tag] : '0;
  endtask

  task automatic write_all_contexts();
    for (int local_index = 0; local_index < 256; local_index++) begin
      for (int slice = 0; slice < 4; slice++) void'(push_request(slice, OP_WRITE_CONTEXT, local_index, random_128()));
    end
    wait_requests_done();
  endtask

  task automatic read_all(int op, int low = 0, int high = 255);
    for (int local_index = low; local_index <= high; local_index++) begin
      for (int slice = 0; slice < 4; slice++) void'(push_request(slice, op, local_index, '0));
    end
    wait_requests_done();
  endtask

  task automatic read_function(int function_index);
    /*verilator unroll_disable*/
    for (int local_index = 4 * function_index; local_index < 4 * function_index + 4; local_index++) begin
      for (int slice = 0; slice < 4; slice++) begin
        void'(push_request(slice, OP_READ_CONTEXT, local_index, '0));
        void'(push_request(slice, OP_READ_HANDLE, local_index, '0));
      end
    end
    wait_requests_done();
  endtask

  // MSI-X
  task automatic msix_write_work(int vector, logic [127:0] value);
    apb_write(ADDRESS_MSIX_INDEX, 32'(vector));
    for (int word = 0; word < 4; word++) apb_write(ADDRESS_MSIX_DATA + 16'(4 * word), value[32 * word +: 32]);
    model_msix[vector] = value;
    msix_known[vector] = 1'b1;
  endtask

  task automatic msix_check_work(int vector);
    logic [127:0] value;
    logic [31:0] word_value;
    apb_write(ADDRESS_MSIX_INDEX, 32'(vector));
    for (int word = 0; word < 4; word++) begin
      apb_read(ADDRESS_MSIX_DATA + 16'(4 * word), word_value);
      value[32 * word +: 32] = word_value;
    end
    compare_msix(vector, value, "MSIX_DATA read");
  endtask

  // REGISTERS
  task automatic set_image_address_work(longint unsigned address);
    apb_write(ADDRESS_IMAGE_ADDR_LO, address[31:0]);
    apb_write(ADDRESS_IMAGE_ADDR_HI, address[63:32]);
    image_address = address;
    apb_check(ADDRESS_IMAGE_ADDR_LO, {address[31:6], 6'd0});
    apb_check(ADDRESS_IMAGE_ADDR_HI, address[63:32]);
  endtask

  // One failure line for all functions, so that a wrong state everywhere does not end the run.
  task automatic check_function_states_work();
    logic [31:0] value;
    int wrong;
    string listed;
    wrong = 0;
    listed = "";
    /*verilator unroll_disable*/
    for (int word = 0; word < 8; word++) begin
      apb_read(ADDRESS_FUNCTION_STATE + 16'(4 * word), value);
      /*verilator unroll_disable*/
      for (int index = 0; index < 8; index++) begin
        if (!function_uncertain[8 * word + index] && int'(value[4 * index +: 4]) != function_state[8 * word + index]) begin
          if (wrong < 4) listed = {listed, $sformatf("; function %0d is %0d, expected %0d", 8 * word + index,
            value[4 * index +: 4], function_state[8 * word + index])};
          wrong++;
        end
      end
    end
    if (wrong > 0) fail($sformatf("FUNCTION_STATE of %0d functions differs%0s", wrong, listed));
  endtask

  // After a failed DEVICE_SAVE each function may be STOPPED or SAVED; the model takes what the registers give.
  task automatic take_function_states();
    logic [31:0] value;
    int state;
    /*verilator unroll_disable*/
    for (int word = 0; word < 8; word++) begin
      apb_read(ADDRESS_FUNCTION_STATE + 16'(4 * word), value);
      /*verilator unroll_disable*/
      for (int index = 0; index < 8; index++) begin
        state = int'(value[4 * index +: 4]);
        if (state != FUNCTION_STOPPED && state != FUNCTION_SAVED) begin
          fail($sformatf("function %0d in state %0d after a failed DEVICE_SAVE", 8 * word + index, state));
        end
        function_state[8 * word + index] = state;
      end
    end
  endtask

  task automatic read_function_state(int function_index, output int state);
    logic [31:0] value;
    apb_read(ADDRESS_FUNCTION_STATE + 16'(4 * (function_index / 8)), value);
    state = int'(value[4 * (function_index % 8) +: 4]);
  endtask

  task automatic expect_function_state(int function_index, int expected);
    int state;
    read_function_state(function_index, state);
    if (state != expected) fail($sformatf("FUNCTION_STATE of function %0d is %0d, expected %0d", function_index, state, expected));
  endtask

  task automatic check_protocol_errors();
    apb_check(ADDRESS_PROTOCOL_ERRORS, 32'(expected_protocol_errors), 32'hFFFF);
  endtask

  // IMAGE CHECKS
  function automatic void prepare_axi(bit write, longint unsigned base, int beats);
    host_written.delete();
    command_write_bursts = 0;
    command_write_beats = 0;
    command_read_beats = 0;
    command_read_bursts = 0;
    axi_window_low = base;
    axi_window_high = base + 64 * beats;
    axi_write_allowed = write;
    axi_read_allowed = !write;
    axi_requests_blocked = 1'b0;
    w_gap_cycles = 0;
    w_stream_beats = 0;
    write_error_cycle = -1;
    aw_after_error = 0;
    aw_error_delay = 0;
    zero_beats_after_error = 0;
  endfunction

  function automatic void clear_injections();
    inject_b_error_burst = -1;
    inject_r_error_beat = -1;
    inject_ruser_beat = -1;
  endfunction

  function automatic void check_written(longint unsigned base, int beats, string where);
    /*verilator unroll_disable*/
    for (int index = 0; index < beats; index++) begin
      longint unsigned key;
      key = (base >> 6) + index;
      if (!host_written.exists(key)) fail($sformatf("%s: beat %0d was never written", where, index));
      else if (host_written[key] != 1) fail($sformatf("%s: beat %0d written %0d times", where, index, host_written[key]));
      if (host_user.exists(key) && host_user[key] != crc32c_beat(host_beat(base + 64 * index))) begin
        fail($sformatf("%s: beat %0d carries CRC %h", where, index, host_user[key]));
      end
    end
    if (host_written.size() != beats) fail($sformatf("%s: %0d beats written, image has %0d", where, host_written.size(), beats));
  endfunction

  function automatic void check_header(logic [511:0] header, int kind, int function_index, int counts [4], int beats,
      string where);
    logic [511:0] expected;
    expected = '0;
    expected[31:0] = IMAGE_MAGIC;
    expected[35:32] = 4'(kind);
    expected[47:40] = 8'(function_index);
    expected[55:48] = 8'(shadow_depth);
    for (int slice = 0; slice < 4; slice++) expected[64 + 8 * slice +: 8] = 8'(counts[slice]);
    expected[111:96] = 16'(beats);
    if (header[31:0] != expected[31:0]) fail($sformatf("%s header: magic %h", where, header[31:0]));
    if (header[35:32] != expected[35:32]) fail($sformatf("%s header: kind %0d, expected %0d", where, header[35:32], kind));
    if (header[47:40] != expected[47:40]) fail($sformatf("%s header: function %0d, expected %0d", where, header[47:40], function_index));
    if (header[55:48] != expected[55:48]) fail($sformatf("%s header: depth %0d, expected %0d", where, header[55:48], shadow_depth));
    for (int slice = 0; slice < 4; slice++) begin
      if (header[64 + 8 * slice +: 8] != expected[64 + 8 * slice +: 8]) begin
        fail($sformatf("%s header: slice %0d record count %0d, expected %0d", where, slice, header[64 + 8 * slice +: 8],
          counts[slice]));
      end
    end
    if (header[111:96] != expected[111:96]) fail($sformatf("%s header: %0d beats, expected %0d", where, header[111:96], beats));
    if (header != expected) fail($sformatf("%s header: reserved bits set (%h)", where, header ^ expected));
  endfunction

  // The image must hold each kind in arrival order; a doorbell and a completion may swap only if they arrived close together.
  function automatic void check_record_beats(int slice, longint unsigned base, int first_beat, string where);
    int count;
    int image_ids [$];
    int found;
    int beats;
    logic [511:0] beat;
    logic [40:0] field;
    int expected_kind [$];
    int image_kind [$];
    count = expected_records[slice].size();
    beats = record_beats(count);
    /*verilator unroll_disable*/
    for (int position = 0; position < beats * RECORDS_PER_BEAT; position++) begin
      beat = host_beat(base + 64 * (first_beat + position / RECORDS_PER_BEAT));
      if (position % RECORDS_PER_BEAT == 0 && beat[511:492] != '0) fail($sformatf("%s: unused bits of a record beat set", where));
      field = beat[41 * (position % RECORDS_PER_BEAT) +: 41];
      if (position >= count) begin
        if (field != '0) fail($sformatf("%s: unused record %0d of slice %0d is %h", where, position, slice, field));
        continue;
      end
      found = -1;
      foreach (expected_records[slice][index]) begin
        int id;
        id = expected_records[slice][index];
        if (record_queue[id] == int'(field[39:32]) * 4 + slice && record_kind[id] == field[40] && record_data[id] == field[31:0]) begin
          found = id;
        end
      end
      if (found < 0) begin
        fail($sformatf("%s: slice %0d record %0d (kind %0d local %0d data %h) is not a waiting record", where, slice,
          position, field[40], field[39:32], field[31:0]));
      end else begin
        foreach (image_ids[index]) if (image_ids[index] == found) fail($sformatf("%s: record %h twice", where, field[31:0]));
        image_ids.push_back(found);
      end
    end
    if (image_ids.size() != count) return;
    /*verilator unroll_disable*/
    for (int kind = 0; kind < 2; kind++) begin
      expected_kind.delete();
      image_kind.delete();
      foreach (expected_records[slice][index]) if (record_kind[expected_records[slice][index]] == kind) expected_kind.push_back(expected_records[slice][index]);
      foreach (image_ids[index]) if (record_kind[image_ids[index]] == kind) image_kind.push_back(image_ids[index]);
      foreach (image_kind[index]) begin
        if (image_kind[index] != expected_kind[index]) begin
          fail($sformatf("%s: slice %0d kind %0d record %0d is %h, expected %h (arrival order)", where, slice, kind, index,
            record_data[image_kind[index]], record_data[expected_kind[index]]));
          break;
        end
      end
    end
    /*verilator unroll_disable*/
    for (int first = 0; first < image_ids.size(); first++) begin
      /*verilator unroll_disable*/
      for (int second = first + 1; second < image_ids.size(); second++) begin
        if (record_kind[image_ids[first]] != record_kind[image_ids[second]]
            && record_accept[image_ids[second]] + 4 < record_accept[image_ids[first]]) begin
          fail($sformatf("%s: slice %0d record %h (arrived cycle %0d) placed before %h (arrived cycle %0d)", where, slice,
            record_data[image_ids[first]], record_accept[image_ids[first]], record_data[image_ids[second]],
            record_accept[image_ids[second]]));
        end
      end
    end
  endfunction

  function automatic int function_image_beats();
    int beats;
    beats = FUNCTION_FIXED_BEATS;
    for (int slice = 0; slice < 4; slice++) beats += record_beats(expected_records[slice].size());
    return beats;
  endfunction

  function automatic int device_image_beats();
    int beats;
    beats = DEVICE_FIXED_BEATS;
    for (int slice = 0; slice < 4; slice++) beats += record_beats(expected_records[slice].size());
    return beats;
  endfunction

  function automatic void check_function_image(int function_index, longint unsigned base);
    int counts [4];
    int beats;
    int index;
    int queue;
    logic [511:0] beat;
    string where;
    where = $sformatf("function %0d image at %h", function_index, base);
    for (int slice = 0; slice < 4; slice++) counts[slice] = expected_records[slice].size();
    beats = function_image_beats();
    check_written(base, beats, where);
    check_header(host_beat(base), IMAGE_KIND_FUNCTION, function_index, counts, beats, where);
    index = 1;
    for (int slice = 0; slice < 4; slice++) begin
      check_record_beats(slice, base, index, where);
      index += record_beats(counts[slice]);
    end
    for (int slice = 0; slice < 4; slice++) begin
      beat = host_beat(base + 64 * index);
      for (int position = 0; position < 4; position++) begin
        queue = (4 * function_index + position) * 4 + slice;
        compare_context(queue, beat[128 * position +: 128], $sformatf("%s beat %0d", where, index));
      end
      index++;
    end
    for (int slice = 0; slice < 4; slice++) begin
      beat = host_beat(base + 64 * index);
      for (int position = 0; position < 4; position++) begin
        queue = (4 * function_index + position) * 4 + slice;
        compare_handle(queue, beat[64 * position +: 64], $sformatf("%s beat %0d", where, index));
        if (beat[256 + 8 * position +: 8] != state_byte(queue)) begin
          fail($sformatf("%s beat %0d: state byte of %s is %h, expected %h", where, index, queue_name(queue),
            beat[256 + 8 * position +: 8], state_byte(queue)));
        end
      end
      if (beat[511:288] != '0) fail($sformatf("%s beat %0d: bits 511:288 not zero", where, index));
      index++;
    end
    beat = host_beat(base + 64 * index);
    for (int position = 0; position < 4; position++) begin
      compare_msix(4 * function_index + position, beat[128 * position +: 128], $sformatf("%s beat %0d", where, index));
    end
  endfunction

  function automatic void check_slice_body_beat(int slice, int number, logic [511:0] beat, string where);
    int group;
    int queue;
    if (number < 96) begin
      group = number / 3;
      case (number % 3)
        0, 1: begin
          for (int position = 0; position < 4; position++) begin
            queue = (8 * group + 4 * (number % 3) + position) * 4 + slice;
            compare_context(queue, beat[128 * position +: 128], where);
          end
        end
        default: begin
          /*verilator unroll_disable*/
          for (int position = 0; position < 8; position++) begin
            queue = (8 * group + position) * 4 + slice;
            compare_handle(queue, beat[64 * position +: 64], where);
          end
        end
      endcase
    end else begin
      /*verilator unroll_disable*/
      for (int position = 0; position < 64; position++) begin
        queue = (64 * (number - 96) + position) * 4 + slice;
        if (beat[8 * position +: 8] != state_byte(queue)) begin
          fail($sformatf("%s: state byte of %s is %h, expected %h", where, queue_name(queue), beat[8 * position +: 8],
            state_byte(queue)));
        end
      end
    end
  endfunction

  // Body slot i of a device image: the source (slice 0 to 3, or 4 for MSI-X) and that source's beat number.
  function automatic void body_slot(int slot, output int source, output int number);
    if (slot < 5 * MSIX_BEATS) begin
      source = slot % 5;
      number = slot / 5;
    end else begin
      source = (slot - 5 * MSIX_BEATS) % 4;
      number = MSIX_BEATS + (slot - 5 * MSIX_BEATS) / 4;
    end
  endfunction

  function automatic void check_device_image(longint unsigned base);
    int counts [4];
    int beats;
    int index;
    int source;
    int number;
    logic [511:0] beat;
    string where;
    where = $sformatf("device image at %h", base);
    for (int slice = 0; slice < 4; slice++) counts[slice] = expected_records[slice].size();
    beats = device_image_beats();
    check_written(base, beats, where);
    check_header(host_beat(base), IMAGE_KIND_DEVICE, 0, counts, beats, where);
    index = 1;
    for (int slice = 0; slice < 4; slice++) begin
      check_record_beats(slice, base, index, where);
      index += record_beats(counts[slice]);
    end
    /*verilator unroll_disable*/
    for (int slot = 0; slot < 4 * SLICE_BODY_BEATS + MSIX_BEATS; slot++) begin
      body_slot(slot, source, number);
      beat = host_beat(base + 64 * (index + slot));
      if (source == 4) begin
        for (int position = 0; position < 4; position++) begin
          compare_msix(4 * number + position, beat[128 * position +: 128], $sformatf("%s beat %0d", where, index + slot));
        end
      end else begin
        check_slice_body_beat(source, number, beat, $sformatf("%s beat %0d (slice %0d beat %0d)", where, index + slot,
          source, number));
      end
    end
  endfunction

  // Take over what a successful restore wrote. Each record moves to the queue of the command's function with the same
  // place in the function, whichever function wrote the image.
  function automatic void apply_function_image(int function_index, longint unsigned base);
    logic [511:0] header;
    logic [511:0] beat;
    logic [40:0] field;
    int index;
    int count;
    int queue;
    header = host_beat(base);
    index = 1;
    for (int slice = 0; slice < 4; slice++) begin
      count = int'(header[64 + 8 * slice +: 8]);
      /*verilator unroll_disable*/
      for (int position = 0; position < count; position++) begin
        beat = host_beat(base + 64 * (index + position / RECORDS_PER_BEAT));
        field = beat[41 * (position % RECORDS_PER_BEAT) +: 41];
        queue = (4 * function_index + int'(field[33:32])) * 4 + slice;
        void'(new_record(queue, field[40], field[31:0], core_cycle));
      end
      index += record_beats(count);
    end
    for (int slice = 0; slice < 4; slice++) begin
      beat = host_beat(base + 64 * index);
      for (int position = 0; position < 4; position++) begin
        queue = (4 * function_index + position) * 4 + slice;
        model_context[queue] = beat[128 * position +: 128];
        context_known[queue] = 1'b1;
      end
      index++;
    end
    for (int slice = 0; slice < 4; slice++) begin
      beat = host_beat(base + 64 * index);
      for (int position = 0; position < 4; position++) begin
        queue = (4 * function_index + position) * 4 + slice;
        model_handle[queue] = beat[64 * position +: 64];
        handle_known[queue] = 1'b1;
      end
      index++;
    end
    beat = host_beat(base + 64 * index);
    for (int position = 0; position < 4; position++) begin
      model_msix[4 * function_index + position] = beat[128 * position +: 128];
      msix_known[4 * function_index + position] = 1'b1;
    end
  endfunction

  function automatic void apply_device_image(longint unsigned base);
    logic [511:0] header;
    logic [511:0] beat;
    logic [40:0] field;
    int index;
    int count;
    int queue;
    int source;
    int number;
    int group;
    header = host_beat(base);
    index = 1;
    for (int slice = 0; slice < 4; slice++) begin
      count = int'(header[64 + 8 * slice +: 8]);
      /*verilator unroll_disable*/
      for (int position = 0; position < count; position++) begin
        beat = host_beat(base + 64 * (index + position / RECORDS_PER_BEAT));
        field = beat[41 * (position % RECORDS_PER_BEAT) +: 41];
        void'(new_record(int'(field[39:32]) * 4 + slice, field[40], field[31:0], core_cycle));
      end
      index += record_beats(count);
    end
    /*verilator unroll_disable*/
    for (int slot = 0; slot < 4 * SLICE_BODY_BEATS + MSIX_BEATS; slot++) begin
      body_slot(slot, source, number);
      beat = host_beat(base + 64 * (index + slot));
      if (source == 4) begin
        for (int position = 0; position < 4; position++) begin
          model_msix[4 * number + position] = beat[128 * position +: 128];
          msix_known[4 * number + position] = 1'b1;
        end
      end else if (number < 96) begin
        group = number / 3;
        if (number % 3 < 2) begin
          for (int position = 0; position < 4; position++) begin
            queue = (8 * group + 4 * (number % 3) + position) * 4 + source;
            model_context[queue] = beat[128 * position +: 128];
            context_known[queue] = 1'b1;
          end
        end else begin
          /*verilator unroll_disable*/
          for (int position = 0; position < 8; position++) begin
            queue = (8 * group + position) * 4 + source;
            model_handle[queue] = beat[64 * position +: 64];
            handle_known[queue] = 1'b1;
          end
        end
      end
    end
  endfunction

  // Rewrite the contexts, handles and vectors of an image in host memory, with a correct CRC, so that a restore shows.
  function automatic void modify_function_image(int function_index, longint unsigned base);
    logic [511:0] header;
    logic [511:0] beat;
    int index;
    header = host_beat(base);
    index = 1;
    for (int slice = 0; slice < 4; slice++) index += record_beats(int'(header[64 + 8 * slice +: 8]));
    for (int slice = 0; slice < 4; slice++) begin
      host_store(base + 64 * index, {random_128(), random_128(), random_128(), random_128()});
      index++;
    end
    for (int slice = 0; slice < 4; slice++) begin
      beat = host_beat(base + 64 * index);
      beat[255:0] = {random_128(), random_128()};
      host_store(base + 64 * index, beat);
      index++;
    end
    host_store(base + 64 * index, {random_128(), random_128(), random_128(), random_128()});
  endfunction

  function automatic void modify_device_image(longint unsigned base, int changes);
    logic [511:0] header;
    logic [511:0] beat;
    int index;
    int slot;
    int source;
    int number;
    header = host_beat(base);
    index = 1;
    for (int slice = 0; slice < 4; slice++) index += record_beats(int'(header[64 + 8 * slice +: 8]));
    /*verilator unroll_disable*/
    for (int change = 0; change < changes; change++) begin
      slot = $urandom % (4 * SLICE_BODY_BEATS + MSIX_BEATS);
      body_slot(slot, source, number);
      if (source < 4 && number >= 96) continue;
      beat = host_beat(base + 64 * (index + slot));
      if (source < 4 && number % 3 == 2) beat = {random_128(), random_128(), random_128(), random_128()};
      else beat[128 * ($urandom % 4) +: 128] = random_128();
      host_store(base + 64 * (index + slot), beat);
    end
  endfunction

  // COMMANDS
  logic [31:0] last_status = '0;
  int device_image_cycles = -1;
  longint save_start_ns = 0;
  longint save_end_ns = 0;

  function automatic string command_name(int code);
    case (code)
      CMD_STOP: return "STOP";
      CMD_SAVE: return "SAVE";
      CMD_DISCARD: return "DISCARD";
      CMD_RESUME: return "RESUME";
      CMD_RESTORE: return "RESTORE";
      CMD_DEVICE_SAVE: return "DEVICE_SAVE";
      CMD_DEVICE_RESTORE: return "DEVICE_RESTORE";
      default: return $sformatf("command %0d", code);
    endcase
  endfunction

  task automatic command_issue(int code, int function_index, bit expect_refused = 1'b0);
    logic [31:0] unused;
    bit error;
    apb_transfer(1'b1, ADDRESS_CMD, 32'((function_index << 8) | code), unused, error);
    if (error != expect_refused) begin
      fail($sformatf("CMD write of %s for function %0d: pslverr %0d, expected %0d", command_name(code), function_index,
        error, expect_refused));
    end
  endtask

  task automatic command_wait_work(int code, int function_index, int expected_error, int timeout = 8000);
    logic [31:0] status;
    bit error;
    longint start;
    string what;
    what = $sformatf("%s of function %0d", command_name(code), function_index);
    start = core_cycle;
    forever begin
      apb_transfer(1'b0, ADDRESS_STATUS, '0, status, error);
      if (error) begin
        fail($sformatf("%s: STATUS read failed", what));
        break;
      end
      if (int'(status[15:8]) != code) begin
        fail($sformatf("%s: STATUS shows command code %0d", what, status[15:8]));
        break;
      end
      if (status[1]) begin
        if (status[0]) fail($sformatf("%s: STATUS has BUSY and DONE together", what));
        break;
      end
      if (!status[0]) fail($sformatf("%s: STATUS shows neither BUSY nor DONE", what));
      if (core_cycle - start > timeout) begin
        fail($sformatf("%s: not done after %0d cycles", what, timeout));
        break;
      end
    end
    last_status = status;
    if (expected_error == ERROR_NONE) begin
      if (status[2] || status[7:4] != 4'd0) fail($sformatf("%s failed with error %0d", what, status[7:4]));
    end else if (expected_error != ERROR_ANY) begin
      if (!status[2] || int'(status[7:4]) != expected_error) begin
        fail($sformatf("%s: ERROR %0d code %0d, expected code %0d", what, status[2], status[7:4], expected_error));
      end
    end
  endtask

  function automatic bit command_failed();
    return last_status[2];
  endfunction

  task automatic command_run_work(int code, int function_index, int expected_error, int timeout = 8000);
    command_issue(code, function_index);
    command_wait_work(code, function_index, expected_error, timeout);
  endtask

  function automatic void mark_function_uncertain(int function_index);
    function_uncertain[function_index] = 1'b1;
    /*verilator unroll_disable*/
    for (int index = 0; index < 16; index++) queue_uncertain[function_index * 16 + index] = 1'b1;
  endfunction

  function automatic void finish_stop(int function_index);
    int queue;
    /*verilator unroll_disable*/
    for (int index = 0; index < 16; index++) begin
      queue = function_index * 16 + index;
      if (queue_count[queue] != 0) begin
        fail($sformatf("STOP of function %0d ended while %s has open work (count %0d, %0d DMAs)", function_index,
          queue_name(queue), queue_count[queue], dma_open[queue]));
      end
      queue_state[queue] = STOPPED;
      queue_uncertain[queue] = 1'b0;
    end
    function_state[function_index] = FUNCTION_STOPPED;
    function_uncertain[function_index] = 1'b0;
  endfunction

  function automatic void finish_resume(int function_index);
    /*verilator unroll_disable*/
    for (int index = 0; index < 16; index++) begin
      queue_state[function_index * 16 + index] = RUN;
      queue_uncertain[function_index * 16 + index] = 1'b0;
    end
    function_state[function_index] = FUNCTION_IDLE;
    function_uncertain[function_index] = 1'b0;
  endfunction

  task automatic stop_function_work(int function_index, bit wait_done = 1'b1);
    if (function_state[function_index] != FUNCTION_IDLE) begin
      command_run_work(CMD_STOP, function_index, ERROR_BAD_STATE);
      return;
    end
    mark_function_uncertain(function_index);
    function_state[function_index] = FUNCTION_STOPPING;
    /*verilator unroll_disable*/
    for (int index = 0; index < 16; index++) queue_state[function_index * 16 + index] = STOPPING;
    command_issue(CMD_STOP, function_index);
    if (wait_done) begin
      command_wait_work(CMD_STOP, function_index, ERROR_NONE);
      finish_stop(function_index);
    end
  endtask

  bit bus_owed_at_save = 1'b0;

  task automatic save_function_work(int function_index, int expected_error = ERROR_NONE);
    int beats;
    int state;
    if (function_state[function_index] != FUNCTION_STOPPED && function_state[function_index] != FUNCTION_SAVED) begin
      expected_error = ERROR_BAD_STATE;
    end
    if (!bus_owed_at_save) wait_axi_idle();
    snapshot_records(function_index);
    beats = function_image_beats();
    prepare_axi(1'b1, image_address, FUNCTION_FIXED_BEATS + 4 * record_beats(shadow_depth));
    command_run_work(CMD_SAVE, function_index, expected_error);
    wait_axi_idle();
    axi_write_allowed = 1'b0;
    clear_injections();
    // A failed SAVE wrote no image, so it marks no record saved, whatever state it leaves
    if (command_failed()) begin
      if (int'(last_status[7:4]) == ERROR_AXI) begin
        read_function_state(function_index, state);
        if (state != FUNCTION_STOPPED && state != FUNCTION_SAVED) fail($sformatf("function %0d in state %0d after a failed SAVE", function_index, state));
        function_state[function_index] = state;
      end
      return;
    end
    check_function_image(function_index, image_address);
    for (int slice = 0; slice < 4; slice++) foreach (expected_records[slice][index]) record_saved[expected_records[slice][index]] = 1'b1;
    function_state[function_index] = FUNCTION_SAVED;
    apb_check(ADDRESS_IMAGE_BEATS, 32'(beats));
  endtask

  task automatic discard_function_work(int function_index);
    int expected_error;
    int unsaved;
    snapshot_records(function_index);
    unsaved = 0;
    for (int slice = 0; slice < 4; slice++) foreach (expected_records[slice][index]) unsaved += !record_saved[expected_records[slice][index]];
    unsaved += outside_of_function(function_index);
    if (function_state[function_index] != FUNCTION_SAVED) expected_error = ERROR_BAD_STATE;
    else if (unsaved > 0) expected_error = ERROR_RECORD_AFTER_SAVE;
    else expected_error = ERROR_NONE;
    command_run_work(CMD_DISCARD, function_index, expected_error);
    if (expected_error == ERROR_NONE && !command_failed()) begin
      for (int slice = 0; slice < 4; slice++) foreach (expected_records[slice][index]) remove_pending(expected_records[slice][index]);
      function_state[function_index] = FUNCTION_STOPPED;
    end
  endtask

  function automatic void mark_replay(int function_index);
    for (int slice = 0; slice < 4; slice++) begin
      snapshot_slice(slice, function_index);
      foreach (expected_records[slice][index]) begin
        int id;
        id = expected_records[slice][index];
        if (!record_barrier[id]) begin
          record_barrier[id] = 1'b1;
          barrier_count[record_queue[id]]++;
        end
        record_saved[id] = 1'b0;
      end
    end
  endfunction

  task automatic resume_function_work(int function_index, bit wait_done = 1'b1);
    if (function_state[function_index] != FUNCTION_STOPPED && function_state[function_index] != FUNCTION_SAVED) begin
      command_run_work(CMD_RESUME, function_index, ERROR_BAD_STATE);
      return;
    end
    mark_replay(function_index);
    mark_function_uncertain(function_index);
    command_issue(CMD_RESUME, function_index);
    if (wait_done) begin
      command_wait_work(CMD_RESUME, function_index, ERROR_NONE);
      finish_resume(function_index);
    end
  endtask

  function automatic int slice_records(int slice);
    int total;
    total = 0;
    for (int local_index = 0; local_index < 256; local_index++) total += pending_of_queue(local_index * 4 + slice);
    return total;
  endfunction

  task automatic restore_function_work(int function_index, int expected_error = ERROR_NONE);
    logic [511:0] header;
    header = host_beat(image_address);
    if (expected_error == ERROR_NONE) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (int'(header[64 + 8 * slice +: 8]) > shadow_depth - slice_records(slice)) expected_error = ERROR_NO_ROOM;
      end
    end
    if (function_state[function_index] != FUNCTION_STOPPED) expected_error = ERROR_BAD_STATE;
    wait_axi_idle();
    /*verilator unroll_disable*/
    for (int index = 0; index < 16; index++) begin
      context_loose[function_index * 16 + index] = 1'b1;
      handle_loose[function_index * 16 + index] = 1'b1;
    end
    prepare_axi(1'b0, image_address, FUNCTION_FIXED_BEATS + 4 * record_beats(shadow_depth));
    command_run_work(CMD_RESTORE, function_index, expected_error);
    wait_axi_idle();
    axi_read_allowed = 1'b0;
    clear_injections();
    /*verilator unroll_disable*/
    for (int index = 0; index < 16; index++) begin
      context_loose[function_index * 16 + index] = 1'b0;
      handle_loose[function_index * 16 + index] = 1'b0;
    end
    if (!command_failed()) begin
      apply_function_image(function_index, image_address);
      apb_check(ADDRESS_IMAGE_BEATS, 32'(host_beat(image_address) >> 96) & 32'hFFFF);
    end
  endtask

  task automatic device_save_work(int expected_error = ERROR_NONE, bit back_to_back = 1'b0);
    int beats;
    /*verilator unroll_disable*/
    for (int function_index = 0; function_index < 64; function_index++) begin
      if (function_state[function_index] != FUNCTION_STOPPED && function_state[function_index] != FUNCTION_SAVED) begin
        expected_error = ERROR_BAD_STATE;
      end
    end
    wait_axi_idle();
    snapshot_records(-1);
    beats = device_image_beats();
    prepare_axi(1'b1, image_address, DEVICE_FIXED_BEATS + 4 * record_beats(shadow_depth));
    if (back_to_back) w_stream_beats = beats;
    measure_start = -1;
    measure_armed = 1'b1;
    command_run_work(CMD_DEVICE_SAVE, 0, expected_error);
    measure_armed = 1'b0;
    wait_axi_idle();
    axi_write_allowed = 1'b0;
    clear_injections();
    if (command_failed()) begin
      if (int'(last_status[7:4]) == ERROR_AXI) take_function_states();
      return;
    end
    check_device_image(image_address);

    // Every record is saved and every function SAVED, so that DISCARD works per function
    for (int slice = 0; slice < 4; slice++) foreach (expected_records[slice][index]) record_saved[expected_records[slice][index]] = 1'b1;
    /*verilator unroll_disable*/
    for (int function_index = 0; function_index < 64; function_index++) function_state[function_index] = FUNCTION_SAVED;
    apb_check(ADDRESS_IMAGE_BEATS, 32'(beats));
    device_image_cycles = int'(last_w_edge - measure_start + 1);
    save_start_ns = longint'(real'(measure_start) * core_period_ns);
    save_end_ns = longint'(real'(last_w_edge) * core_period_ns);
    note($sformatf("device save of %0d beats: %0d cycles from the CMD access to the last W beat", beats, device_image_cycles));
    if (back_to_back && w_gap_cycles > 0) begin
      fail($sformatf("device save left %0d cycles without a W beat while wready was high", w_gap_cycles));
    end
    w_stream_beats = 0;
  endtask

  task automatic device_restore_work(int expected_error = ERROR_NONE);
    int waiting;
    /*verilator unroll_disable*/
    for (int function_index = 0; function_index < 64; function_index++) begin
      if (function_state[function_index] != FUNCTION_STOPPED) expected_error = ERROR_BAD_STATE;
    end
    waiting = 0;
    for (int queue = 0; queue < 1024; queue++) waiting += pending_of_queue(queue);
    if (waiting > 0) expected_error = ERROR_BAD_STATE;
    wait_axi_idle();
    for (int queue = 0; queue < 1024; queue++) begin
      context_loose[queue] = 1'b1;
      handle_loose[queue] = 1'b1;
    end
    prepare_axi(1'b0, image_address, DEVICE_FIXED_BEATS + 4 * record_beats(shadow_depth));
    command_run_work(CMD_DEVICE_RESTORE, 0, expected_error);
    wait_axi_idle();
    axi_read_allowed = 1'b0;
    clear_injections();
    for (int queue = 0; queue < 1024; queue++) begin
      context_loose[queue] = 1'b0;
      handle_loose[queue] = 1'b0;
    end
    if (!command_failed()) begin
      apply_device_image(image_address);
      apb_check(ADDRESS_IMAGE_BEATS, 32'(host_beat(image_address) >> 96) & 32'hFFFF);
    end else if (int'(last_status[7:4]) != ERROR_BAD_STATE) begin
      for (int queue = 0; queue < 1024; queue++) begin
        context_known[queue] = 1'b0;
        handle_known[queue] = 1'b0;
      end
      for (int vector = 0; vector < 256; vector++) msix_known[vector] = 1'b0;
    end
  endtask

  // Stop, resume or discard many functions back to back; a CMD write refused while the previous command runs is repeated.
  // With release_at_stop, the held completions of a function are sent once its STOP has been taken, so the
  // queues that wait for them are STOPPING while the rest of their function is already STOPPED.
  bit release_at_stop = 1'b0;

  task automatic command_many(int code, bit functions [64], int first = 0);
    logic [31:0] unused;
    bit error;
    int tries;
    int last_function;
    int function_index;
    int queue;
    last_function = -1;
    /*verilator unroll_disable*/
    for (int position = 0; position < 64; position++) begin
      function_index = (first + position) % 64;
      if (!functions[function_index]) continue;
      if (code == CMD_STOP) begin
        mark_function_uncertain(function_index);
        function_state[function_index] = FUNCTION_STOPPING;
        /*verilator unroll_disable*/
        for (int index = 0; index < 16; index++) queue_state[function_index * 16 + index] = STOPPING;
      end else if (code == CMD_RESUME) begin
        mark_replay(function_index);
        mark_function_uncertain(function_index);
      end
      tries = 0;
      forever begin
        apb_transfer(1'b1, ADDRESS_CMD, 32'((function_index << 8) | code), unused, error);
        if (!error) break;
        tries++;
        if (tries > 200) begin
          fail($sformatf("%s of function %0d refused %0d times", command_name(code), function_index, tries));
          break;
        end
      end
      if (code == CMD_STOP && release_at_stop) begin
        /*verilator unroll_disable*/
        for (int index = 0; index < 16; index++) begin
          queue = function_index * 16 + index;
          if (!hold_complete[queue]) continue;
          hold_complete[queue] = 1'b0;
          while (dma_unscheduled[queue] > 0) schedule_completion(queue, core_cycle + 10 + longint'($urandom % 10));
        end
      end
      last_function = function_index;
    end
    // Only the last status can be read. A refused DISCARD leaves its function SAVED, which the state check shows.
    if (last_function >= 0) command_wait_work(code, last_function, code == CMD_DISCARD ? ERROR_ANY : ERROR_NONE);
    /*verilator unroll_disable*/
    for (int function_index = 0; function_index < 64; function_index++) begin
      if (!functions[function_index]) continue;
      if (code == CMD_STOP) begin
        finish_stop(function_index);
      end else if (code == CMD_RESUME) begin
        finish_resume(function_index);
      end else begin
        snapshot_records(function_index);
        for (int slice = 0; slice < 4; slice++) foreach (expected_records[slice][index]) remove_pending(expected_records[slice][index]);
        function_state[function_index] = FUNCTION_STOPPED;
      end
    end
    check_function_states_work();
  endtask

  task automatic stop_all_work(int first = 0);
    bit functions [64];
    /*verilator unroll_disable*/
    for (int function_index = 0; function_index < 64; function_index++) functions[function_index] = function_state[function_index] == FUNCTION_IDLE;
    command_many(CMD_STOP, functions, first);
  endtask

  task automatic resume_all_work();
    bit functions [64];
    /*verilator unroll_disable*/
    for (int function_index = 0; function_index < 64; function_index++) begin
      functions[function_index] = function_state[function_index] == FUNCTION_STOPPED || function_state[function_index] == FUNCTION_SAVED;
    end
    command_many(CMD_RESUME, functions);
  endtask

  // DISCARD of every SAVED function whose records are all saved, as a DEVICE_RESTORE needs after a DEVICE_SAVE
  task automatic discard_all_work();
    bit functions [64];
    int unsaved;
    /*verilator unroll_disable*/
    for (int function_index = 0; function_index < 64; function_index++) begin
      snapshot_records(function_index);
      unsaved = outside_of_function(function_index);
      for (int slice = 0; slice < 4; slice++) foreach (expected_records[slice][index]) unsaved += !record_saved[expected_records[slice][index]];
      functions[function_index] = function_state[function_index] == FUNCTION_SAVED && unsaved == 0;
    end
    command_many(CMD_DISCARD, functions);
  endtask

  // OPERATION SERVER
  // Commands and image checks run in one process, so that each is compiled once however often a run calls it.
  localparam int DO_STOP = 0;
  localparam int DO_SAVE = 1;
  localparam int DO_DISCARD = 2;
  localparam int DO_RESUME = 3;
  localparam int DO_RESTORE = 4;
  localparam int DO_DEVICE_SAVE = 5;
  localparam int DO_DEVICE_RESTORE = 6;
  localparam int DO_STOP_ALL = 7;
  localparam int DO_RESUME_ALL = 8;
  localparam int DO_COMMAND_RUN = 9;
  localparam int DO_COMMAND_WAIT = 10;
  localparam int DO_FUNCTION_STATES = 11;
  localparam int DO_MSIX_WRITE = 12;
  localparam int DO_MSIX_CHECK = 13;
  localparam int DO_IMAGE_ADDRESS = 14;
  localparam int DO_DISCARD_ALL = 15;

  typedef struct {
    int operation;
    int function_index;
    int argument;
    bit flag;
    logic [127:0] data;
    longint unsigned address;
    int id;
  } operation_t;

  operation_t operations [$];
  int         operation_next_id = 1;
  bit         operation_done [int];

  task automatic run_operation(int operation, int function_index, int argument, bit flag, logic [127:0] data = '0,
      longint unsigned address = 0);
    operation_t item;
    item.operation = operation;
    item.function_index = function_index;
    item.argument = argument;
    item.flag = flag;
    item.data = data;
    item.address = address;
    item.id = operation_next_id;
    operation_next_id++;
    operations.push_back(item);
    while (!operation_done.exists(item.id)) @(negedge core_clk);
    operation_done.delete(item.id);
  endtask

  initial begin : operation_server
    operation_t item;
    forever begin
      @(negedge core_clk);
      while (operations.size() > 0) begin
        item = operations.pop_front();
        case (item.operation)
          DO_STOP: stop_function_work(item.function_index, item.flag);
          DO_SAVE: save_function_work(item.function_index, item.argument);
          DO_DISCARD: discard_function_work(item.function_index);
          DO_RESUME: resume_function_work(item.function_index, item.flag);
          DO_RESTORE: restore_function_work(item.function_index, item.argument);
          DO_DEVICE_SAVE: device_save_work(item.argument, item.flag);
          DO_DEVICE_RESTORE: device_restore_work(item.argument);
          DO_STOP_ALL: stop_all_work(item.argument);
          DO_RESUME_ALL: resume_all_work();
          DO_COMMAND_RUN: command_run_work(int'(item.data), item.function_index, item.argument);
          DO_COMMAND_WAIT: command_wait_work(int'(item.data), item.function_index, item.argument);
          DO_FUNCTION_STATES: check_function_states_work();
          DO_MSIX_WRITE: msix_write_work(item.function_index, item.data);
          DO_MSIX_CHECK: msix_check_work(item.function_index);
          DO_IMAGE_ADDRESS: set_image_address_work(item.address);
          DO_DISCARD_ALL: discard_all_work();
          default: fail($sformatf("bench: operation %0d", item.operation));
        endcase
        operation_done[item.id] = 1'b1;
      end
    end
  end

  task automatic stop_function(int function_index, bit wait_done = 1'b1);
    run_operation(DO_STOP, function_index, 0, wait_done);
  endtask

  task automatic save_function(int function_index, int expected_error = ERROR_NONE);
    run_operation(DO_SAVE, function_index, expected_error, 1'b0);
  endtask

  task automatic discard_function(int function_index);
    run_operation(DO_DISCARD, function_index, 0, 1'b0);
  endtask

  task automatic resume_function(int function_index, bit wait_done = 1'b1);
    run_operation(DO_RESUME, function_index, 0, wait_done);
  endtask

  task automatic restore_function(int function_index, int expected_error = ERROR_NONE);
    run_operation(DO_RESTORE, function_index, expected_error, 1'b0);
  endtask

  task automatic device_save(int expected_error = ERROR_NONE, bit back_to_back = 1'b0);
    run_operation(DO_DEVICE_SAVE, 0, expected_error, back_to_back);
  endtask

  task automatic device_restore(int expected_error = ERROR_NONE);
    run_operation(DO_DEVICE_RESTORE, 0, expected_error, 1'b0);
  endtask

  task automatic stop_all(int first = 0);
    run_operation(DO_STOP_ALL, 0, first, 1'b0);
  endtask

  task automatic resume_all();
    run_operation(DO_RESUME_ALL, 0, 0, 1'b0);
  endtask

  task automatic discard_all();
    run_operation(DO_DISCARD_ALL, 0, 0, 1'b0);
  endtask

  task automatic command_run(int code, int function_index, int expected_error);
    run_operation(DO_COMMAND_RUN, function_index, expected_error, 1'b0, 128'(code));
  endtask

  task automatic command_wait(int code, int function_index, int expected_error);
    run_operation(DO_COMMAND_WAIT, function_index, expected_error, 1'b0, 128'(code));
  endtask

  task automatic check_function_states();
    run_operation(DO_FUNCTION_STATES, 0, 0, 1'b0);
  endtask

  task automatic msix_write(int vector, logic [127:0] value);
    run_operation(DO_MSIX_WRITE, vector, 0, 1'b0, value);
  endtask

  task automatic msix_check(int vector);
    run_operation(DO_MSIX_CHECK, vector, 0, 1'b0);
  endtask

  task automatic set_image_address(longint unsigned address);
    run_operation(DO_IMAGE_ADDRESS, 0, 0, 1'b0, '0, address);
  endtask

  // RESETS
  task automatic core_reset_assert();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_fall = core_cycle;
    core_reset_held = 1'b1;
    core_reset_modelled = 1'b0;
    core_reset_lag = reset_lag();
    first_ready_low = -1;
    ready_before_low = '0;
  endtask

  task automatic core_reset_release();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_reset_rise = core_cycle;
    core_reset_held = 1'b0;
    core_reset_lag = reset_lag();
    for (int slice = 0; slice < 4; slice++) first_accept_after_reset[slice] = -1;
  endtask

  task automatic apb_reset_assert();
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    apb_reset_fall = apb_cycle;
    apb_reset_held = 1'b1;
    apb_reset_lag = reset_lag();
  endtask

  task automatic apb_reset_release();
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_reset_rise = apb_cycle;
    apb_reset_held = 1'b0;
    apb_reset_lag = reset_lag();
    scratch_model = '0;
  endtask

  task automatic check_core_registers_reset();
    apb_check(ADDRESS_STATUS, 32'h0);
    apb_check(ADDRESS_IRQ_STATUS, 32'h0);
    apb_check(ADDRESS_IRQ_ENABLE, 32'h0);
    apb_check(ADDRESS_IMAGE_ADDR_LO, 32'h0);
    apb_check(ADDRESS_IMAGE_ADDR_HI, 32'h0);
    apb_check(ADDRESS_PROTOCOL_ERRORS, 32'h0);
    apb_check(ADDRESS_IMAGE_BEATS, 32'h0);
    apb_check(ADDRESS_MSIX_INDEX, 32'h0);
    check_function_states();
  endtask

  task automatic bring_up();
    logic [31:0] value;
    repeat (20) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_reset_rise = apb_cycle;
    apb_reset_held = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_reset_rise = core_cycle;
    core_reset_held = 1'b0;
    wait_cycles(8);
    apb_check(ADDRESS_ID, ID_VALUE);
    apb_read(ADDRESS_CONFIG, value);
    shadow_depth = int'(value[7:0]);
    if (shadow_depth < 16 || shadow_depth > 48) fail($sformatf("CONFIG gives a shadow depth of %0d", shadow_depth));

    // The quiesce sweep replays about one function for each shadow entry, so the watchdog grows with the depth
    if (shadow_depth > 16) watchdog_cycles = watchdog_cycles * shadow_depth / 16;
    if (value[11:8] != 4'd4 || value[23:16] != 8'd64 || value[15:12] != 4'd0 || value[31:24] != 8'd0) begin
      fail($sformatf("CONFIG reads %h", value));
    end
    apb_check(ADDRESS_SCRATCH, 32'h0);
    check_core_registers_reset();
    apb_read(16'h00C, value, 1'b1);
    if (value != 32'h0) fail($sformatf("unmapped read returned %h", value));
    apb_write(16'h030, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDRESS_SCRATCH, 32'h5A5A_0F0F);
    apb_check(ADDRESS_SCRATCH, 32'h5A5A_0F0F);
    scratch_model = 32'h5A5A_0F0F;
  endtask

  // QUIESCE
  function automatic bit records_quiet(output string reason);
    reason = "";
    for (int slice = 0; slice < 4; slice++) begin
      if (doorbell_fifo[slice].size() + completion_fifo[slice].size() > 0) begin
        reason = $sformatf("slice %0d still has records to send", slice);
        return 1'b0;
      end
      if (to_retire[slice].size() > 0) begin
        reason = $sformatf("port %0d has %0d records to retire", slice, to_retire[slice].size());
        return 1'b0;
      end
    end
    if (completion_schedule.size() > 0) begin
      reason = "completions still scheduled";
      return 1'b0;
    end
    for (int queue = 0; queue < 1024; queue++) begin
      if (function_state[queue / 16] != FUNCTION_IDLE || function_uncertain[queue / 16]) continue;
      if (pending_of_queue(queue) > 0) begin
        reason = $sformatf("%s has %0d records never delivered (next %h)", queue_name(queue), pending_of_queue(queue),
          record_data[pending_ids[queue * 2].size() > 0 ? pending_ids[queue * 2][0] : pending_ids[queue * 2 + 1][0]]);
        return 1'b0;
      end
      if (queue_count[queue] != 0) begin
        reason = $sformatf("%s keeps count %0d", queue_name(queue), queue_count[queue]);
        return 1'b0;
      end
    end
    if (!requests_idle()) begin
      reason = "directed requests outstanding";
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // New DMAs and doorbells stay off afterwards, so that a following STOP leaves the shadows empty.
  task automatic quiesce(int timeout = 10000);
    longint start;
    string reason;
    issue_enable = 1'b0;
    doorbell_percent = 0;
    for (int queue = 0; queue < 1024; queue++) begin
      if (function_state[queue / 16] == FUNCTION_IDLE && !hold_complete[queue] && dma_unscheduled[queue] > 0) begin
        release_completions(queue);
      end
    end
    start = core_cycle;
    forever begin
      @(negedge core_clk);
      if (records_quiet(reason)) break;
      if (core_cycle - start > timeout) begin
        fail($sformatf("traffic did not drain: %s", reason));
        break;
      end
    end
  endtask

  // With offers set, records still waiting to be offered count too, so a record that is never taken fails.
  function automatic int offers_of_queue(int queue);
    int total;
    total = fifo_of_queue(queue);
    foreach (completion_fifo[queue % 4][position]) total += completion_fifo[queue % 4][position].queue == queue;
    return total;
  endfunction

  task automatic wait_delivered(int queue, int timeout = 2000, bit offers = 1'b0);
    longint start;
    start = core_cycle;
    while (pending_of_queue(queue) > 0 || (offers && offers_of_queue(queue) > 0)) begin
      @(negedge core_clk);
      if (core_cycle - start > timeout) begin
        fail($sformatf("records for %s never delivered", queue_name(queue)));
        break;
      end
    end
  endtask

  task automatic issue_many(int queue, int count);
    /*verilator unroll_disable*/
    for (int index = 0; index < count; index++) begin
      void'(push_request(queue % 4, OP_WRITE_ISSUE, queue / 4, {64'($urandom), $urandom, $urandom}));
    end
    wait_requests_done();
  endtask

  task automatic spaced_doorbells(int queue, int count, int gap);
    /*verilator unroll_disable*/
    for (int index = 0; index < count; index++) begin
      send_doorbell_to(queue);
      wait_cycles(gap);
    end
  endtask

  function automatic void background_traffic(int percent, int doorbells, bit issues = 1'b1);
    traffic_on = 1'b1;
    request_percent = percent;
    doorbell_percent = doorbells;
    issue_enable = issues;
  endfunction

  // RUN: SUSTAINED WORKLOAD
  longint idle_start_ns = 0;
  longint idle_end_ns = 0;
  int shadow_functions [4] = '{3, 17, 40, 63};   // hold the records of the timed device image

  // Each slice takes SHADOW_DEPTH doorbells for the STOPPED queues of four functions, so the timed device image is
  // the longest one that the build can write.
  task automatic fill_shadows();
    int queue;
    /*verilator unroll_disable*/
    for (int index = 0; index < shadow_depth; index++) begin
      for (int slice = 0; slice < 4; slice++) begin
        queue = shadow_functions[index % 4] * 16 + 4 * ((index / 4) % 4) + slice;
        send_doorbell_to(queue);
      end
      wait_cycles(3);
    end
    settle_records();
    for (int slice = 0; slice < 4; slice++) begin
      if (slice_records(slice) != shadow_depth) begin
        fail($sformatf("slice %0d holds %0d records, not a full shadow of %0d", slice, slice_records(slice), shadow_depth));
      end
    end
  endtask

  task automatic check_full_image(longint unsigned base);
    logic [511:0] header;
    header = host_beat(base);
    note($sformatf("device image header: records %0d %0d %0d %0d, %0d beats", header[71:64], header[79:72], header[87:80],
      header[95:88], header[111:96]));
    for (int slice = 0; slice < 4; slice++) begin
      if (int'(header[64 + 8 * slice +: 8]) != shadow_depth) begin
        fail($sformatf("timed device image: slice %0d has %0d records, expected a full shadow of %0d", slice,
          header[64 + 8 * slice +: 8], shadow_depth));
      end
    end
    if (int'(header[111:96]) != DEVICE_FIXED_BEATS + 4 * record_beats(shadow_depth)) begin
      fail($sformatf("timed device image has %0d beats, expected %0d", header[111:96],
        DEVICE_FIXED_BEATS + 4 * record_beats(shadow_depth)));
    end
  endtask

  task automatic run_workload();
    longint unsigned device_base;
    bit functions [64];
    write_all_contexts();
    read_all(OP_READ_HANDLE);
    apb_write(ADDRESS_IRQ_ENABLE, 32'h0000_00F3);
    irq_enable_model = 32'h0000_00F3;
    /*verilator unroll_disable*/
    for (int vector = 0; vector < 8; vector++) msix_write((vector * 37) % 256, random_128());
    device_base = 64'h0000_0008_0000_0000;
    set_image_address(device_base);

    step("sustained workload: full-rate context traffic on all four ports with doorbells, completions and DMA issues");
    for (int slice = 0; slice < 4; slice++) record_ready_percent[slice] = 90;
    background_traffic(100, 45);
    wait_cycles(1500);

    step("sustained workload: STOP of every function under context traffic");
    quiesce();
    stop_all();

    step("sustained workload: every shadow filled with doorbells of STOPPED queues");
    fill_shadows();

    step("power: idle window, no context traffic and no save or restore (FIGURE idle_start_ns to idle_end_ns)");
    traffic_on = 1'b0;
    wait_requests_done();
    wait_cycles(20);
    idle_start_ns = longint'(real'(core_cycle) * core_period_ns);
    wait_cycles(600);
    idle_end_ns = longint'(real'(core_cycle) * core_period_ns);

    step("power: full-rate device save with awready and wready held high (FIGURE save_start_ns to save_end_ns)");
    aw_ready_percent = 100;
    w_ready_percent = 100;
    device_save(ERROR_NONE, 1'b1);
    check_full_image(device_base);

    step("sustained workload: device restore of a changed image, then every context, handle and vector compared");
    modify_device_image(device_base, 48);
    set_image_address(64'h0000_0008_0100_0000);
    /*verilator unroll_disable*/
    for (int index = 0; index < 4; index++) begin
      save_function(shadow_functions[index]);
      discard_function(shadow_functions[index]);
    end
    discard_all();
    set_image_address(device_base);
    device_restore();
    read_all(OP_READ_CONTEXT);
    read_all(OP_READ_HANDLE);
    /*verilator unroll_disable*/
    for (int vector = 0; vector < 6; vector++) msix_check((vector * 41) % 256);

    step("sustained workload: RESUME of every function and traffic again");
    resume_all();
    background_traffic(100, 45);
    wait_cycles(800);
  endtask

  // RUN: CONTEXT OPERATIONS
  task automatic run_context();
    int status;
    logic [127:0] data;
    int queue;
    logic [31:0] value;
    longint accepted_before [4];
    int spaced_function;
    int partner;
    int watched;
    int control;
    int partner_tags [$];
    int watched_tags [$];
    int control_tags [$];
    longint control_stopped;
    longint late_first;
    int late_writes;
    bit spaced;
    longint start;
    step("context: full-rate WRITE_CONTEXT to every queue on all four ports, then READ_HANDLE of every queue");
    write_all_contexts();
    read_all(OP_READ_HANDLE);

    step("context: full-rate random operations on all four ports, a request taken in every cycle and every response exactly 5 cycles later");
    for (int slice = 0; slice < 4; slice++) record_ready_percent[slice] = 70;
    background_traffic(100, 50);
    issue_cap = 10;
    wait_cycles(10);
    for (int slice = 0; slice < 4; slice++) accepted_before[slice] = accepted_requests[slice];
    wait_cycles(2000);
    for (int slice = 0; slice < 4; slice++) begin
      note($sformatf("port %0d took %0d requests in 2000 cycles", slice, accepted_requests[slice] - accepted_before[slice]));
      if (accepted_requests[slice] - accepted_before[slice] != 2000) fail($sformatf("port %0d did not take a request in every cycle", slice));
    end

    step("context: full-rate requests on few queues, so that requests to one queue follow each other");
    queue_low = 0;
    queue_high = 3;
    wait_cycles(800);
    queue_low = 128;
    queue_high = 131;
    wait_cycles(600);
    queue_low = 0;
    queue_high = 255;

    step("context: back-to-back write and read of one queue on every port");
    for (int slice = 0; slice < 4; slice++) begin
      int local_index;
      local_index = 200 + slice;
      void'(push_request(slice, OP_WRITE_CONTEXT, local_index, random_128()));
      void'(push_request(slice, OP_READ_CONTEXT, local_index, '0));
      void'(push_request(slice, OP_WRITE_CONTEXT, local_index, random_128()));
      void'(push_request(slice, OP_WRITE_CONTEXT, local_index, random_128()));
      void'(push_request(slice, OP_READ_CONTEXT, local_index, '0));
      void'(push_request(slice, OP_READ_HANDLE, local_index, '0));
      void'(push_request(slice, OP_READ_CONTEXT, local_index + 4, '0));
      void'(push_request(slice, OP_WRITE_CONTEXT, local_index + 4, random_128()));
      void'(push_request(slice, OP_READ_CONTEXT, local_index + 4, '0));
    end
    wait_requests_done();

    step("STOP under spaced writes: a queue written every fourth cycle goes STOPPED in its free cycles, whatever its even neighbour takes");
    spaced_function = 61;
    partner = spaced_function * 16;
    watched = spaced_function * 16 + 4;
    control = spaced_function * 16 + 8;
    function_traffic[spaced_function] = 1'b0;
    start = core_cycle;
    while (queue_count[partner] + queue_count[watched] + queue_count[control] + pending_of_queue(partner)
        + pending_of_queue(watched) + pending_of_queue(control) > 0 && core_cycle - start < 3000) begin
      @(negedge core_clk);
    end
    if (core_cycle - start >= 3000) fail($sformatf("the open work of %s and its neighbours never drained", queue_name(watched)));
    hold_complete[partner] = 1'b1;
    issue_many(partner, 1);

    // A write holds only its own queue in STOPPING until it commits. The partner keeps a DMA open, so its writes are
    // taken throughout and fill the two cycles after each write of the watched queue. The control queue has the
    // watched queue's spacing one cycle earlier, so the two must go STOPPED within a round of each other.
    /*verilator unroll_disable*/
    for (int round = 0; round < 120; round++) begin
      partner_tags.push_back(push_request(0, OP_WRITE_CONTEXT, partner / 4, random_128()));
      control_tags.push_back(push_request(0, OP_WRITE_CONTEXT, control / 4, random_128()));
      watched_tags.push_back(push_request(0, OP_WRITE_CONTEXT, watched / 4, random_128()));
      partner_tags.push_back(push_request(0, OP_WRITE_CONTEXT, partner / 4, random_128()));
    end
    wait_cycles(20);
    stop_function(spaced_function, 1'b0);
    wait_requests_done();
    release_completions(partner);
    command_wait(CMD_STOP, spaced_function, ERROR_NONE);
    finish_stop(spaced_function);

    control_stopped = -1;
    foreach (control_tags[index]) begin
      if (control_stopped < 0 && tag_status[control_tags[index]] == STATUS_STOPPED) control_stopped = tag_accept[control_tags[index]];
    end
    spaced = 1'b1;
    late_writes = 0;
    late_first = -1;
    foreach (watched_tags[index]) begin
      if (index > 0 && tag_accept[watched_tags[index]] != tag_accept[watched_tags[index - 1]] + 4) spaced = 1'b0;
      if (index > 0 && tag_accept[control_tags[index]] != tag_accept[control_tags[index - 1]] + 4) spaced = 1'b0;
      if (control_stopped >= 0 && tag_accept[watched_tags[index]] > control_stopped + 8
          && tag_status[watched_tags[index]] != STATUS_STOPPED) begin
        late_writes++;
        if (late_first < 0) late_first = tag_accept[watched_tags[index]];
      end
    end
    note($sformatf("%s answered STOPPED from its write accepted at cycle %0d", queue_name(control), control_stopped));
    if (!spaced) fail("the spaced writes were not taken in consecutive cycles");
    if (control_stopped < 0) fail($sformatf("%s never answered STOPPED under writes every fourth cycle", queue_name(control)));
    if (late_writes > 0) begin
      fail($sformatf("%0d writes of %s from cycle %0d answered OK, though %s with the same spacing was STOPPED from cycle %0d",
        late_writes, queue_name(watched), late_first, queue_name(control), control_stopped));
    end
    resume_function(spaced_function);
    function_traffic[spaced_function] = 1'b1;

    step("errors: reserved operations, a retire with nothing delivered, completions with no DMA");
    function_traffic[60] = 1'b0;
    wait_cycles(200);
    queue = 60 * 16 + 6;
    /*verilator unroll_disable*/
    for (int op = 5; op < 8; op++) begin
      context_request(queue % 4, op, queue / 4, random_128(), STATUS_ERROR, status, data);
    end
    context_request(queue % 4, OP_READ_CONTEXT, queue / 4, '0, STATUS_OK, status, data);
    context_request(queue % 4, OP_WRITE_RETIRE, queue / 4, random_128(), STATUS_ERROR, status, data);
    context_request(queue % 4, OP_READ_CONTEXT, queue / 4, '0, STATUS_OK, status, data);
    apb_write(ADDRESS_IRQ_STATUS, 32'h0000_00FF);
    send_bad_completion_to(queue);
    send_bad_completion_to(queue + 1);
    settle_records();
    wait_cycles(20);
    check_protocol_errors();
    apb_read(ADDRESS_IRQ_STATUS, value);
    if (!value[1]) fail($sformatf("IRQ_STATUS %h lacks PROTOCOL_ERROR after dropped completions", value));
    apb_write(ADDRESS_IRQ_STATUS, 32'h0000_0002);
    apb_check(ADDRESS_IRQ_STATUS, 32'h0, 32'h0000_0002);
    function_traffic[60] = 1'b1;
    wait_cycles(300);
  endtask

  // RUN: FUNCTION ROUND TRIPS
  task automatic run_function();
    int first;
    int second;
    int queue_a;
    int queue_b;
    int queue_c;
    int queue_d;
    logic [31:0] value;
    first = 9;
    second = 50;
    write_all_contexts();
    read_all(OP_READ_HANDLE);
    function_traffic[first] = 1'b0;
    function_traffic[second] = 1'b0;
    background_traffic(60, 20);
    for (int vector = 0; vector < 4; vector++) begin
      msix_write(4 * first + vector, random_128());
      msix_write(4 * second + vector, random_128());
    end
    apb_write(ADDRESS_IRQ_ENABLE, 32'h0000_0001);
    irq_enable_model = 32'h0000_0001;

    step("function round trip: open DMAs and a held record on the first function");
    queue_a = first * 16;
    queue_b = first * 16 + 5;
    queue_c = first * 16 + 10;
    queue_d = first * 16 + 15;
    hold_complete[queue_a] = 1'b1;
    hold_complete[queue_b] = 1'b1;
    issue_many(queue_a, 3);
    issue_many(queue_b, 3);
    hold_retire[queue_c] = 1'b1;
    send_doorbell_to(queue_c);
    send_doorbell_to(queue_c);
    wait_delivered(queue_c);

    step("function round trip: STOP while work is open, records go to the shadow");
    stop_function(first, 1'b0);
    wait_cycles(60);
    expect_function_state(first, FUNCTION_STOPPING);
    send_doorbell_to(queue_a);
    wait_cycles(8);
    send_completion_to(queue_a);
    wait_cycles(8);
    send_doorbell_to(queue_d);
    wait_cycles(8);
    send_completion_to(queue_a);
    settle_records();
    hold_retire[queue_c] = 1'b0;
    release_completions(queue_a);
    release_completions(queue_b);
    command_wait(CMD_STOP, first, ERROR_NONE);
    finish_stop(first);
    spaced_doorbells(queue_b, 2, 6);
    spaced_doorbells(queue_c, 1, 6);
    settle_records();

    step("function round trip: SAVE, DISCARD and RESTORE of a changed image, with contexts, handles, vectors and records compared");
    set_image_address(64'h0000_0001_0000_0000);
    save_function(first);
    expect_function_state(first, FUNCTION_SAVED);
    apb_read(ADDRESS_IRQ_STATUS, value);
    if (!value[0]) fail("IRQ_STATUS lacks CMD_DONE after SAVE");
    wait_cycles(8);
    if (!apb_irq) fail("apb_irq low with CMD_DONE set and enabled");
    apb_write(ADDRESS_IRQ_STATUS, 32'h0000_0001);
    apb_check(ADDRESS_IRQ_STATUS, 32'h0, 32'h0000_0003);
    wait_cycles(8);
    if (apb_irq) fail("apb_irq high after CMD_DONE was cleared");
    discard_function(first);
    expect_function_state(first, FUNCTION_STOPPED);
    modify_function_image(first, image_address);
    restore_function(first);
    expect_function_state(first, FUNCTION_STOPPED);
    read_function(first);
    for (int vector = 0; vector < 4; vector++) msix_check(4 * first + vector);

    step("function round trip: the restored records are in a new image, then RESUME replays them once");
    set_image_address(64'h0000_0001_0000_1000);
    save_function(first);
    resume_function(first);
    expect_function_state(first, FUNCTION_IDLE);
    quiesce();
    background_traffic(60, 20);

    step("function round trip: STOP, SAVE twice and RESUME, the saved records replay");
    stop_function(second);
    spaced_doorbells(second * 16 + 3, 3, 5);
    spaced_doorbells(second * 16 + 12, 2, 5);
    settle_records();
    set_image_address(64'h0000_0001_0000_2000);
    save_function(second);
    save_function(second);
    resume_function(second);

    step("commands refused in the wrong state");
    restore_function(second, ERROR_BAD_STATE);
    command_run(CMD_DISCARD, second, ERROR_BAD_STATE);
    command_run(CMD_RESUME, second, ERROR_BAD_STATE);
    command_run(CMD_SAVE, second, ERROR_BAD_STATE);
    device_save(ERROR_BAD_STATE);
    device_restore(ERROR_BAD_STATE);
    stop_function(second);
    command_run(CMD_DISCARD, second, ERROR_BAD_STATE);
    save_function(second);
    restore_function(second, ERROR_BAD_STATE);
    check_function_states();
    resume_function(second);
    function_traffic[first] = 1'b1;
    function_traffic[second] = 1'b1;
    wait_cycles(200);

    restore_into_other(3, 40, 5);
    quiesce_sweep();
  endtask

  // Records that a faulty design lost leave the model, so that the run goes on.
  function automatic void forget_records(int queue);
    for (int kind = 0; kind < 2; kind++) begin
      foreach (pending_ids[queue * 2 + kind][position]) barrier_count[queue] -= record_barrier[pending_ids[queue * 2 + kind][position]];
      pending_ids[queue * 2 + kind].delete();
    end
  endfunction

  // The image of one function restored into another: contexts, handles and vectors land in the command's function,
  // and a record of the image on its queue with the same place (queue 53 of function 3 is queue 645 of function 40).
  task automatic restore_into_other(int source, int destination, int place);
    logic [511:0] header;
    int source_queue;
    int destination_queue;
    source_queue = source * 16 + place;
    destination_queue = destination * 16 + place;
    function_traffic[source] = 1'b0;
    function_traffic[destination] = 1'b0;
    for (int vector = 0; vector < 4; vector++) msix_write(4 * source + vector, random_128());

    step($sformatf("RESTORE into another function: the image of function %0d with a doorbell of queue %0d, restored into function %0d",
      source, source_queue, destination));
    stop_function(source);
    stop_function(destination);
    send_doorbell_to(source_queue);
    settle_records();
    set_image_address(64'h0000_0001_0000_3000);
    save_function(source);
    discard_function(source);
    restore_function(destination);
    read_function(destination);
    for (int vector = 0; vector < 4; vector++) msix_check(4 * destination + vector);
    resume_function(destination);
    wait_delivered(destination_queue);

    step($sformatf("RESTORE into another function: the image's header names function %0d (CRC updated), the record still goes to queue %0d",
      destination, destination_queue));
    stop_function(destination);
    send_doorbell_to(source_queue);
    settle_records();
    set_image_address(64'h0000_0001_0000_3800);
    save_function(source);
    discard_function(source);
    header = host_beat(image_address);
    header[47:40] = 8'(destination);
    host_store(image_address, header);
    restore_function(destination);
    read_function(destination);
    resume_function(destination);
    wait_delivered(destination_queue);
    forget_records(destination_queue);
    resume_function(source);
    wait_cycles(100);
    function_traffic[source] = 1'b1;
    function_traffic[destination] = 1'b1;
  endtask

  // Each round gives one local queue of every function in every slice the last open DMA of its slice, and sends
  // the completions only after the STOP is taken. The rounds start their STOPs at a different function, so that
  // every function has its completions in the shadow, and a replay at RESUME, in one of them.
  task automatic quiesce_sweep();
    int queue;
    bit replayed [64];
    traffic_on = 1'b0;
    quiesce();
    /*verilator unroll_disable*/
    for (int member = 0; member < 4; member++) begin
      step($sformatf("quiesce sweep: local queue %0d of every function is the last of its slice to quiesce", member));
      /*verilator unroll_disable*/
      for (int function_index = 0; function_index < 64; function_index++) begin
        for (int slice = 0; slice < 4; slice++) begin
          queue = function_index * 16 + member * 4 + slice;
          hold_complete[queue] = 1'b1;
          void'(push_request(slice, OP_WRITE_ISSUE, queue / 4, {64'($urandom), $urandom, $urandom}));
        end
      end
      wait_requests_done();
      release_at_stop = 1'b1;
      stop_all(16 * member);
      release_at_stop = 1'b0;
      check_protocol_errors();
      for (int function_index = 0; function_index < 64; function_index++) replayed[function_index] = pending_of_function(function_index) > 0;
      resume_all();
      quiesce();
      direct_after_replay(replayed);
      write_all_contexts();
    end
  endtask

  // Once its replay has ended, a function's records pass straight through again. With the engines taking no
  // records, doorbells of the function back up into the record buffers, and no shadow reaches its almost-full level.
  task automatic direct_after_replay(bit functions [64]);
    logic [31:0] enable_before;
    int checked;
    int stalled;
    int deadline;
    bit blocked;
    enable_before = irq_enable_model;
    apb_write(ADDRESS_IRQ_ENABLE, 32'h0000_00F0);
    irq_enable_model = 32'h0000_00F0;
    checked = 0;
    /*verilator unroll_disable*/
    for (int function_index = 0; function_index < 64; function_index++) begin
      if (!functions[function_index]) continue;
      checked++;
      for (int slice = 0; slice < 4; slice++) record_ready_percent[slice] = 0;
      /*verilator unroll_disable*/
      for (int index = 0; index < shadow_depth - 6; index++) begin
        for (int slice = 0; slice < 4; slice++) send_doorbell_to(function_index * 16 + slice);
      end

      // Watch until every slice has stopped taking doorbells, and then for as long as apb_irq takes to follow
      stalled = 0;
      deadline = 200;
      /*verilator unroll_disable*/
      for (int waited = 0; waited < deadline; waited++) begin
        @(negedge core_clk);
        if (apb_irq) begin
          fail($sformatf("shadow almost full %0d cycles after doorbells of function %0d were held back from the engines, after its replay",
            waited, function_index));
          break;
        end
        blocked = 1'b1;
        for (int slice = 0; slice < 4; slice++) if (doorbell_fifo[slice].size() > 0 && doorbell_ready[slice]) blocked = 1'b0;
        stalled = blocked ? stalled + 1 : 0;
        if (stalled == 4 && deadline == 200) deadline = waited + 32;
      end

      for (int slice = 0; slice < 4; slice++) record_ready_percent[slice] = 100;
      wait_senders_empty();
      for (int slice = 0; slice < 4; slice++) wait_delivered(function_index * 16 + slice);
    end
    note($sformatf("%0d functions checked after their replay", checked));
    apb_write(ADDRESS_IRQ_ENABLE, enable_before);
    irq_enable_model = enable_before;
  endtask

  // FR-1: RECORDS AGAINST TOGGLING READIES
  // Two DMAs on each queue of one function, then their completions and a few doorbells for each queue offered back
  // to back, while every ctxN_record_ready follows the pattern. Slice 3's engine takes nothing at first, so its
  // doorbell and completion ready bits must fall while the other slices keep taking and delivering.
  task automatic record_ready_burst(int function_index, int pattern, int doorbells);
    int queue;
    int waits_before [2];
    int back_to_back_before [2];
    int delivered_before;
    ready_pattern = pattern;
    function_traffic[function_index] = 1'b0;
    /*verilator unroll_disable*/
    for (int index = 0; index < 16; index++) begin
      queue = function_index * 16 + index;
      hold_complete[queue] = 1'b1;
      for (int dma = 0; dma < 2; dma++) begin
        void'(push_request(queue % 4, OP_WRITE_ISSUE, queue / 4, {64'($urandom), $urandom, $urandom}, STATUS_OK));
      end
    end
    wait_requests_done();

    record_ready_percent[3] = 0;
    wait_cycles(4);
    for (int kind = 0; kind < 2; kind++) begin
      waits_before[kind] = ready_low_waits[kind][3];
      back_to_back_before[kind] = back_to_back_takes[kind];
    end
    delivered_before = delivered_total;
    /*verilator unroll_disable*/
    for (int index = 0; index < 16; index++) begin
      queue = function_index * 16 + index;
      send_completion_to(queue);
      send_completion_to(queue);
      for (int count = 0; count < doorbells; count++) send_doorbell_to(queue);
    end
    /*verilator unroll_disable*/
    for (int index = 0; index < 16; index++) begin
      if (index % 4 != 3) wait_delivered(function_index * 16 + index, 2000, 1'b1);
    end
    if (ready_low_waits[0][3] == waits_before[0] || ready_low_waits[1][3] == waits_before[1]) begin
      fail($sformatf("slice 3's engine stalled, yet its doorbell ready bit was low in %0d cycles and its completion ready bit in %0d",
        ready_low_waits[0][3] - waits_before[0], ready_low_waits[1][3] - waits_before[1]));
    end

    record_ready_percent[3] = 100;
    /*verilator unroll_disable*/
    for (int index = 3; index < 16; index += 4) wait_delivered(function_index * 16 + index, 2000, 1'b1);
    note($sformatf("%0d records delivered; %0d doorbells and %0d completions taken in the cycle after another; slice 3 ready bits low with records waiting in %0d and %0d cycles",
      delivered_total - delivered_before, back_to_back_takes[0] - back_to_back_before[0],
      back_to_back_takes[1] - back_to_back_before[1], ready_low_waits[0][3] - waits_before[0],
      ready_low_waits[1][3] - waits_before[1]));
    if (back_to_back_takes[0] == back_to_back_before[0] || back_to_back_takes[1] == back_to_back_before[1]) begin
      fail("no doorbell or no completion was taken in the cycle after another");
    end
    /*verilator unroll_disable*/
    for (int index = 0; index < 16; index++) hold_complete[function_index * 16 + index] = 1'b0;
    function_traffic[function_index] = 1'b1;
    ready_pattern = READY_PERCENT;
  endtask

  // RECORD RATE
  // The window opens RATE_FILL cycles after the first offers, when the first records have passed the top's record
  // buffers and the slice's input buffers.
  localparam int RATE_FILL = 20;
  localparam int RATE_WINDOW = 300;
  localparam int RATE_ALLOWANCE = 2;    // records the window may miss, at its two ends
  localparam int RATE_RECORDS = 200;    // of each kind, more than the fill and the window take

  task automatic record_rate(int slice);
    int doorbell_queues [$];
    int completion_queues [$];
    int handled [2];
    int taken;
    longint accepted_before;
    int queue;

    // queues
    for (int local_index = 0; local_index < 4; local_index++) begin
      for (int function_index = 24; function_index < 28; function_index++) begin
        doorbell_queues.push_back(function_index * 16 + 4 * local_index + slice);
      end
      for (int function_index = 28; function_index < 30; function_index++) begin
        completion_queues.push_back(function_index * 16 + 4 * local_index + slice);
      end
    end

    // open DMAs
    foreach (completion_queues[position]) begin
      queue = completion_queues[position];
      hold_complete[queue] = 1'b1;
      /*verilator unroll_disable*/
      for (int dma = 0; dma < RATE_RECORDS / completion_queues.size(); dma++) begin
        void'(push_request(slice, OP_WRITE_ISSUE, queue / 4, {64'($urandom), $urandom, $urandom}, STATUS_OK));
      end
    end
    wait_requests_done();
    wait_cycles(10);

    // The engine keeps every record it takes until the window has closed, so that the port stays idle.
    retire_enable = 1'b0;
    /*verilator unroll_disable*/
    for (int index = 0; index < RATE_RECORDS; index++) begin
      send_doorbell_to(doorbell_queues[index % doorbell_queues.size()]);
      send_completion_to(completion_queues[index % completion_queues.size()]);
    end
    wait_cycles(RATE_FILL);

    // window
    handled = '{0, 0};
    taken = 0;
    accepted_before = accepted_requests[slice];
    repeat (RATE_WINDOW) begin
      @(negedge core_clk);
      if (ctx_record_valid[slice] && ctx_record_ready[slice]) handled[ctx_record_kind[slice]]++;
      taken += int'(doorbell_valid && doorbell_queue[1:0] == 2'(slice) && doorbell_ready[slice]);
      taken += int'(completion_valid && completion_queue[1:0] == 2'(slice) && completion_ready[slice]);
    end
    if (doorbell_fifo[slice].size() == 0 || completion_fifo[slice].size() == 0) fail("bench: the record rate window ran dry");
    if (accepted_requests[slice] != accepted_before) fail("bench: a context request was taken in the record rate window");
    note($sformatf("slice %0d: %0d doorbells and %0d completions delivered and %0d records taken in %0d cycles",
      slice, handled[0], handled[1], taken, RATE_WINDOW));
    if (handled[0] + handled[1] < RATE_WINDOW - RATE_ALLOWANCE || handled[0] < RATE_WINDOW / 2 - RATE_ALLOWANCE
        || handled[1] < RATE_WINDOW / 2 - RATE_ALLOWANCE) begin
      fail($sformatf("slice %0d handled %0d doorbells and %0d completions in %0d cycles with both kinds waiting for different functions, not one record a cycle in turn (at least %0d, %0d of each kind)",
        slice, handled[0], handled[1], RATE_WINDOW, RATE_WINDOW - RATE_ALLOWANCE, RATE_WINDOW / 2 - RATE_ALLOWANCE));
    end

    // drain
    retire_enable = 1'b1;
    foreach (doorbell_queues[position]) wait_delivered(doorbell_queues[position], 2000, 1'b1);
    foreach (completion_queues[position]) begin
      wait_delivered(completion_queues[position], 2000, 1'b1);
      hold_complete[completion_queues[position]] = 1'b0;
    end
    quiesce();
  endtask

  // RUN: RECORDS AND REPLAY ORDER
  task automatic run_records();
    int target;
    int other;
    int sweep_function;
    int sweep_queue;
    int tags [12];
    int queue_0;
    int queue_1;
    int queue_2;
    int queue_a;
    int status;
    logic [127:0] data;
    logic [127:0] retire_data;
    logic [31:0] value;
    int stalled_queue;
    target = 12;
    other = 13;
    sweep_function = 14;
    write_all_contexts();
    read_all(OP_READ_HANDLE);
    function_traffic[target] = 1'b0;
    function_traffic[other] = 1'b0;
    function_traffic[sweep_function] = 1'b0;
    background_traffic(50, 25);
    queue_0 = target * 16;
    queue_1 = target * 16 + 1;
    queue_2 = target * 16 + 2;
    queue_a = target * 16 + 4;

    step("open DMAs, and a delivered doorbell that the engine keeps");
    hold_complete[queue_0] = 1'b1;
    issue_many(queue_0, 4);
    hold_retire[queue_a] = 1'b1;
    send_doorbell_to(queue_a);
    wait_delivered(queue_a);
    context_request(queue_a % 4, OP_READ_CONTEXT, queue_a / 4, '0, STATUS_OK, status, data);

    step("DR-01: STOP between the delivery of a doorbell and its retiring write, the queue stays STOPPING until the retire");
    stop_function(target, 1'b0);
    wait_cycles(150);
    expect_function_state(target, FUNCTION_STOPPING);
    apb_check(ADDRESS_STATUS, {16'h0, 8'(CMD_STOP), 8'h01}, 32'h0000_FF07);
    command_issue(CMD_RESUME, 20, 1'b1);

    step("records: records of STOPPING queues wait in the shadow, in arrival order");
    send_doorbell_to(queue_0);
    wait_cycles(10);
    send_completion_to(queue_0);
    wait_cycles(10);
    send_doorbell_to(queue_1);
    wait_cycles(10);
    send_doorbell_to(queue_0);
    wait_cycles(10);
    send_completion_to(queue_0);
    wait_cycles(10);
    send_doorbell_to(queue_2);
    settle_records();
    if (pending_of_queue(queue_0) != 4 || pending_of_queue(queue_1) != 1) fail("records of a STOPPING queue were delivered");
    expect_function_state(target, FUNCTION_STOPPING);
    retire_data = random_128();
    context_request(queue_a % 4, OP_WRITE_RETIRE, queue_a / 4, retire_data, STATUS_OK, status, data);
    hold_retire[queue_a] = 1'b0;
    wait_cycles(10);
    send_completion_to(queue_0);
    wait_cycles(10);
    send_completion_to(queue_0);
    command_wait(CMD_STOP, target, ERROR_NONE);
    finish_stop(target);
    hold_complete[queue_0] = 1'b0;
    context_request(queue_a % 4, OP_READ_CONTEXT, queue_a / 4, '0, STATUS_OK, status, data);
    if (data != retire_data) fail("the retiring write before STOPPED was lost");

    step("a completion for a STOPPED queue is a protocol error");
    apb_write(ADDRESS_IRQ_STATUS, 32'h0000_0003);
    send_bad_completion_to(queue_1);
    settle_records();
    check_protocol_errors();
    apb_read(ADDRESS_IRQ_STATUS, value);
    if (!value[1]) fail("IRQ_STATUS lacks PROTOCOL_ERROR");

    step("doorbells to STOPPED queues, then SAVE");
    send_doorbell_to(queue_2);
    wait_cycles(10);
    send_doorbell_to(queue_1);
    wait_cycles(10);
    send_doorbell_to(queue_0);
    settle_records();
    set_image_address(64'h0000_0002_0000_0000);
    save_function(target);

    step("DR-05: a doorbell after SAVE makes DISCARD fail with RECORD_AFTER_SAVE, and the next SAVE carries it");
    send_doorbell_to(queue_2);
    settle_records();
    discard_function(target);
    expect_function_state(target, FUNCTION_SAVED);
    set_image_address(64'h0000_0002_0000_1000);
    save_function(target);
    discard_function(target);
    expect_function_state(target, FUNCTION_STOPPED);

    step("records: replay in arrival order before new records of the same queue, with a slow engine");
    /*verilator unroll_disable*/
    for (int index = 0; index < 12; index++) begin
      send_doorbell_to(target * 16 + (index * 5) % 16);
      wait_cycles(3);
      if (index % 4 == 1) send_doorbell_to(queue_0);
    end
    settle_records();
    for (int slice = 0; slice < 4; slice++) record_ready_percent[slice] = 30;
    resume_function(target, 1'b0);
    /*verilator unroll_disable*/
    for (int index = 0; index < 8; index++) begin
      send_doorbell_to(queue_0 + (index % 4));
      wait_cycles(2);
    end
    command_wait(CMD_RESUME, target, ERROR_NONE);
    finish_resume(target);
    spaced_doorbells(queue_1, 4, 1);
    quiesce();
    for (int slice = 0; slice < 4; slice++) record_ready_percent[slice] = 100;

    step("records saved and replayed");
    background_traffic(50, 25);
    stop_function(other);
    /*verilator unroll_disable*/
    for (int index = 0; index < 14; index++) begin
      send_doorbell_to(other * 16 + (index * 7) % 16);
      wait_cycles(2);
    end
    settle_records();
    set_image_address(64'h0000_0002_0000_2000);
    save_function(other);
    resume_function(other);

    step("after its replay a function's new records go straight to the engine, and a stalled engine does not fill the shadow");
    doorbell_percent = 0;
    settle_records();
    /*verilator unroll_disable*/
    for (int index = 0; index < 16; index++) wait_delivered(other * 16 + index);
    stalled_queue = other * 16 + 3;
    record_ready_percent[3] = 0;
    /*verilator unroll_disable*/
    for (int index = 0; index < 14; index++) send_doorbell_to(stalled_queue);
    wait_cycles(150);
    apb_read(ADDRESS_IRQ_STATUS, value);
    if (value[7]) fail($sformatf("IRQ_STATUS %h: the shadow of slice 3 is almost full while every function runs", value));
    record_ready_percent[3] = 100;
    wait_delivered(stalled_queue);
    background_traffic(50, 25);

    step("Murphi COUNT_ADDS_ALL_CHANGES: a WRITE_ISSUE and the completion of the last DMA of a STOPPING queue meet, swept over 12 offsets");
    /*verilator unroll_disable*/
    for (int index = 0; index < 12; index++) begin
      sweep_queue = sweep_function * 16 + index;
      hold_complete[sweep_queue] = 1'b1;
      issue_many(sweep_queue, 1);
    end
    stop_function(sweep_function, 1'b0);
    wait_cycles(40);
    /*verilator unroll_disable*/
    for (int index = 0; index < 12; index++) begin
      sweep_queue = sweep_function * 16 + index;
      send_completion_to(sweep_queue);
      wait_cycles(2 + index / 2);
      tags[index] = push_request(sweep_queue % 4, OP_WRITE_ISSUE, sweep_queue / 4, {64'($urandom), $urandom, $urandom});
      wait_cycles(20);
      note($sformatf("offset %0d: WRITE_ISSUE of %s taken %0d cycles after its completion, status %0d", index, queue_name(sweep_queue),
        tag_accept[tags[index]] - last_completion_cycle[sweep_queue], tag_status[tags[index]]));
    end
    wait_requests_done();
    /*verilator unroll_disable*/
    for (int index = 0; index < 12; index++) release_completions(sweep_function * 16 + index);
    command_wait(CMD_STOP, sweep_function, ERROR_NONE);
    finish_stop(sweep_function);
    resume_function(sweep_function);
    function_traffic[target] = 1'b1;
    function_traffic[other] = 1'b1;
    function_traffic[sweep_function] = 1'b1;
    wait_cycles(200);

    step("FR-1: doorbells and completions back to back against the per-slice ready bits, every ctxN_record_ready toggling each cycle");
    record_ready_burst(15, READY_TOGGLE, 3);

    step("FR-1: the same with every ctxN_record_ready held for one to three cycles at random");
    record_ready_burst(16, READY_RUNS, 3);
    wait_cycles(100);

    step("records: each slice in turn handles one record a cycle, doorbells and completions of different functions in turn");
    traffic_on = 1'b0;
    quiesce();
    for (int slice = 0; slice < 4; slice++) record_rate(slice);
  endtask

  // RUN: FULL SHADOW
  task automatic run_shadow();
    int stopped_function;
    int stopping_function;
    int replayed_function;
    int queue_first;
    int used;
    int waiting;
    int doorbells_before [4];
    logic [31:0] value;
    stopped_function = 20;
    stopping_function = 21;
    replayed_function = 22;
    queue_first = stopping_function * 16;
    write_all_contexts();
    function_traffic[stopped_function] = 1'b0;
    function_traffic[stopping_function] = 1'b0;
    background_traffic(50, 0);
    apb_write(ADDRESS_IRQ_ENABLE, 32'h0000_0010);
    irq_enable_model = 32'h0000_0010;
    stop_function(stopped_function);

    step("DMAs open on the slice 0 queues of the stopping function, and one on slice 1");
    for (int index = 0; index < 4; index++) begin
      hold_complete[queue_first + 4 * index] = 1'b1;
      issue_many(queue_first + 4 * index, 4);
    end
    hold_complete[queue_first + 1] = 1'b1;
    issue_many(queue_first + 1, 2);
    stop_function(stopping_function, 1'b0);
    wait_cycles(30);

    step("almost-full: IRQ_STATUS.SHADOW_ALMOST_FULL and apb_irq rise exactly at SHADOW_DEPTH - 8 entries");
    send_completion_to(queue_first);
    settle_records();
    used = 1;
    while (used < shadow_depth - 9) begin
      send_doorbell_to(stopped_function * 16 + 4 * (used % 4));
      used++;
    end
    settle_records();
    apb_check(ADDRESS_IRQ_STATUS, 32'h0, 32'h0000_00F0);
    if (apb_irq) fail($sformatf("apb_irq high with %0d shadow entries in use", used));
    send_doorbell_to(stopped_function * 16 + 4 * (used % 4));
    used++;
    settle_records();
    apb_check(ADDRESS_IRQ_STATUS, 32'h0000_0010, 32'h0000_00F0);
    wait_cycles(8);
    if (!apb_irq) fail($sformatf("apb_irq low with %0d shadow entries in use", used));
    while (used < shadow_depth) begin
      send_doorbell_to(stopped_function * 16 + 4 * (used % 4));
      used++;
    end
    settle_records();

    step("DR-04 and R2-5: the shadow of slice 0 is full at SHADOW_DEPTH, its doorbell_ready bit is low and the other slices keep taking doorbells");
    for (int slice = 0; slice < 4; slice++) doorbells_before[slice] = accepted_doorbells[slice];
    /*verilator unroll_disable*/
    for (int index = 0; index < 6; index++) send_doorbell_to(stopped_function * 16 + 4 * (index % 4));
    /*verilator unroll_disable*/
    for (int index = 0; index < 24; index++) send_doorbell_to(40 * 16 + 1 + 5 * (index % 3) + 4 * (index % 2));
    wait_cycles(300);
    if (doorbell_ready[0]) fail("doorbell_ready[0] high with the slice 0 shadow and buffer full");
    if (doorbell_fifo[0].size() == 0) fail("every doorbell for a full slice 0 shadow was taken");
    if (accepted_doorbells[1] + accepted_doorbells[2] + accepted_doorbells[3] - doorbells_before[1] - doorbells_before[2] - doorbells_before[3] != 24) begin
      fail("doorbells of other slices stalled behind a full slice 0 shadow");
    end
    /*verilator unroll_disable*/
    for (int index = 0; index < 24; index++) begin
      if (pending_of_queue(40 * 16 + 1 + 5 * (index % 3) + 4 * (index % 2)) > 0) fail("records of other slices not delivered");
    end
    waiting = pending_of_function(stopped_function);

    step("R2-3: a completion of a STOPPING queue with a record in the full shadow ejects the oldest one, arrival order kept");
    send_completion_to(queue_first);
    /*verilator unroll_disable*/
    for (int waited = 0; waited < 300 && completion_fifo[0].size() > 0; waited++) begin
      @(negedge core_clk);
      if (!completion_ready[0]) fail("completion_ready[0] low while the slice 0 shadow is full of doorbells");
    end
    if (completion_fifo[0].size() > 0) fail("a completion for a STOPPING queue waited behind a full shadow");
    wait_cycles(40);
    if (pending_ids[queue_first * 2 + 1].size() != 1) fail("the older completion was not delivered from the full shadow");

    step("DR-04: completions keep passing the full shadow, so the STOPPING function still quiesces");
    for (int index = 1; index < 4; index++) release_completions(queue_first + 4 * index);
    release_completions(queue_first);
    release_completions(queue_first + 1);
    command_wait(CMD_STOP, stopping_function, ERROR_NONE);
    finish_stop(stopping_function);
    apb_check(ADDRESS_IRQ_STATUS, 32'h0000_0010, 32'h0000_00F0);
    if (pending_of_function(stopped_function) != waiting) fail("records of the STOPPED function were delivered");

    step("resume drains the shadow and the almost-full level clears");
    resume_function(stopped_function);
    settle_records();
    wait_delivered(stopped_function * 16, 4000);
    quiesce();
    apb_read(ADDRESS_IRQ_STATUS, value);
    if (value[4]) fail("SHADOW_ALMOST_FULL of slice 0 still set after the shadow drained");
    wait_cycles(8);
    if (apb_irq) fail("apb_irq high after the shadow drained");
    resume_function(stopping_function);
    function_traffic[stopped_function] = 1'b1;
    function_traffic[stopping_function] = 1'b1;

    step("doorbells that arrive while their function replays wait behind the replay in every slice and are delivered after it");
    traffic_on = 1'b0;
    quiesce();
    function_traffic[replayed_function] = 1'b0;
    stop_function(replayed_function);
    /*verilator unroll_disable*/
    for (int index = 0; index < 48; index++) send_doorbell_to(replayed_function * 16 + index % 16);
    settle_records();
    for (int slice = 0; slice < 4; slice++) record_ready_percent[slice] = 40;
    resume_function(replayed_function, 1'b0);
    /*verilator unroll_disable*/
    for (int index = 0; index < 16; index++) begin
      send_doorbell_to(replayed_function * 16 + (index * 5) % 16);
      wait_cycles(3);
    end
    command_wait(CMD_RESUME, replayed_function, ERROR_NONE);
    finish_resume(replayed_function);
    settle_records();
    for (int slice = 0; slice < 4; slice++) record_ready_percent[slice] = 100;
    quiesce();
    function_traffic[replayed_function] = 1'b1;
    background_traffic(50, 30);
    wait_cycles(200);
  endtask

  // RUN: RESTORE ERRORS
  task automatic run_restore_errors();
    int target;
    int filler;
    longint unsigned image_a;
    longint unsigned image_b;
    longint unsigned image_c;
    longint unsigned image_device;
    longint unsigned image_spare;
    longint unsigned image_d;
    longint unsigned image_e;
    logic [511:0] header;
    int header_bits [6] = '{38, 60, 112, 255, 256, 511};
    target = 7;
    filler = 8;
    image_a = 64'h0000_0002_0000_0000;
    image_b = 64'h0000_0002_0001_0000;
    image_c = 64'h0000_0002_0002_0000;
    image_device = 64'h0000_0002_0010_0000;
    image_spare = 64'h0000_0002_0020_0000;
    image_d = 64'h0000_0002_0003_0000;
    image_e = 64'h0000_0002_0004_0000;
    write_all_contexts();
    read_all(OP_READ_HANDLE);
    function_traffic[target] = 1'b0;
    function_traffic[filler] = 1'b0;
    background_traffic(50, 20);
    for (int vector = 0; vector < 4; vector++) msix_write(4 * target + vector, random_128());

    step("an image with five records in slice 0");
    stop_function(target);
    /*verilator unroll_disable*/
    for (int index = 0; index < 5; index++) send_doorbell_to(target * 16 + 4 * (index % 4));
    send_doorbell_to(target * 16 + 1);
    send_doorbell_to(target * 16 + 5);
    settle_records();
    set_image_address(image_a);
    save_function(target);
    discard_function(target);
    modify_function_image(target, image_a);

    step("DR-03: RESTORE refused with NO_ROOM and no side effect");
    stop_function(filler);
    /*verilator unroll_disable*/
    for (int index = 0; index < shadow_depth - 3; index++) send_doorbell_to(filler * 16 + 4 * (index % 4));
    settle_records();
    restore_function(target, ERROR_NO_ROOM);
    set_image_address(image_b);
    save_function(target);
    discard_function(target);
    set_image_address(image_c);
    save_function(filler);
    discard_function(filler);

    step("DR-03: CRC error on RESTORE (ruser of beat 2), nothing changes");
    set_image_address(image_a);
    inject_ruser_beat = 2;
    fork
      doorbells_after_read(filler * 16 + 1, 1, 1);
    join_none
    restore_function(target, ERROR_CRC);
    set_image_address(image_b);
    save_function(target);
    discard_function(target);
    step("R2-4: a doorbell of another function that arrived during the failed restore is kept");
    settle_records();
    set_image_address(image_c);
    save_function(filler);
    discard_function(filler);

    step("RESTORE of an image with a bad header is refused with HEADER");
    header = host_beat(image_a);
    host_store(image_a, header ^ 512'h1);
    set_image_address(image_a);
    restore_function(target, ERROR_HEADER);
    host_store(image_a, header);

    step("RESTORE of an image with a set header bit outside the defined fields (CRC updated) is refused with HEADER");
    set_image_address(image_d);
    save_function(target);
    discard_function(target);
    header = host_beat(image_d);
    foreach (header_bits[index]) begin
      note($sformatf("header bit %0d set", header_bits[index]));
      host_store(image_d, header | (512'h1 << header_bits[index]));
      restore_function(target, ERROR_HEADER);
    end
    host_store(image_d, header);

    step("RESTORE of an image with more than 48 records in one slice is refused with HEADER, one with more than the free entries with NO_ROOM");
    set_image_address(image_e);
    record_image(target, image_e, 2, 49);
    restore_function(target, ERROR_HEADER);
    record_image(target, image_e, 1, 63);
    restore_function(target, ERROR_HEADER);
    if (shadow_depth < COUNT_LIMIT) begin
      record_image(target, image_e, 2, shadow_depth + 1);
      restore_function(target, ERROR_NO_ROOM);
      record_image(target, image_e, 3, COUNT_LIMIT);
      restore_function(target, ERROR_NO_ROOM);
    end
    set_image_address(image_a);

    step("AXI error on RESTORE (rresp SLVERR on beat 4), nothing changes");
    inject_r_error_beat = 4;
    restore_function(target, ERROR_AXI);
    set_image_address(image_b);
    save_function(target);
    discard_function(target);

    step("Murphi GUEST_WAITS_FOR_RESUME: a doorbell of the function that arrives during its RESTORE replays before the restored records of its queue");
    set_image_address(image_a);
    fork
      doorbells_after_read(target * 16 + 1, 1, 1);
    join_none
    restore_function(target);
    read_function(target);
    for (int vector = 0; vector < 4; vector++) msix_check(4 * target + vector);
    resume_function(target);
    quiesce();

    step("R2-4: doorbells that arrive after the check of a RESTORE never take its reserved entries and wait in their slice buffer");
    background_traffic(50, 0);
    stop_function(target);
    /*verilator unroll_disable*/
    for (int index = 0; index < shadow_depth - 5; index++) send_doorbell_to(filler * 16 + 4 * (index % 4));
    settle_records();
    set_image_address(image_a);
    fork
      doorbells_after_read(filler * 16 + 4, 2, FUNCTION_FIXED_BEATS + 2, reserve_delay);
    join_none
    restore_function(target, ERROR_ANY);
    settle_records();
    wait_cycles(20);
    set_image_address(image_c);
    if (command_failed()) begin
      note($sformatf("the doorbells reached the slice before the check, and RESTORE ended with error %0d", last_status[7:4]));
      if (int'(last_status[7:4]) != ERROR_NO_ROOM) fail($sformatf("RESTORE with room taken by doorbells ended with error %0d", last_status[7:4]));
    end else begin
      note("the doorbells reached the slice after the check and wait behind the reserved entries");
      mark_outside(filler * 16 + 4, 2);
      save_function(filler);
      discard_function(filler);
      resume_function(target);
      settle_records();
      wait_cycles(40);
      mark_outside(filler * 16 + 4, 2, 1'b0);
    end
    save_function(filler);
    resume_function(filler);
    if (function_state[target] != FUNCTION_IDLE) resume_function(target);
    quiesce();

    step("AXI error on SAVE (bresp SLVERR), the command ends with AXI");
    background_traffic(50, 20);
    stop_function(target);
    send_doorbell_to(target * 16 + 2);
    send_doorbell_to(target * 16 + 3);
    settle_records();
    set_image_address(image_b);
    inject_b_error_burst = 0;
    save_function(target, ERROR_AXI);
    resume_function(target);
    quiesce();

    step("DISCARD after a SAVE that ended with AXI: SAVE, a doorbell, a SAVE with bresp SLVERR; DISCARD is refused and the doorbell is delivered after RESUME");
    stop_function(target);
    set_image_address(image_b);
    save_function(target);
    send_doorbell_to(target * 16 + 6);
    settle_records();
    set_image_address(image_c);
    inject_b_error_burst = 0;
    save_function(target, ERROR_AXI);
    discard_refused(target);
    resume_function(target);
    wait_delivered(target * 16 + 6);
    quiesce();

    step("DR-03: a device image with records");
    background_traffic(50, 0, 1'b0);
    stop_all();
    spaced_doorbells(30 * 16 + 1, 3, 2);
    spaced_doorbells(31 * 16 + 6, 2, 2);
    spaced_doorbells(31 * 16 + 8, 2, 2);
    settle_records();
    set_image_address(image_device);
    device_save();
    modify_device_image(image_device, 30);

    step("AXI error on DEVICE_SAVE (bresp SLVERR on the first burst): no write address after it, granted bursts end with zero beats");
    set_image_address(image_c);
    save_function(30);
    send_doorbell_to(30 * 16 + 5);
    settle_records();
    set_image_address(image_spare);
    inject_b_error_burst = 0;
    device_save(ERROR_AXI);
    note($sformatf("%0d write addresses offered after the error response (the last %0d cycles after it), %0d zero beats",
      aw_after_error, aw_error_delay, zero_beats_after_error));

    step("DISCARD after a DEVICE_SAVE that ended with AXI is refused, and the doorbell that followed the SAVE of function 30 is delivered after RESUME");
    discard_refused(30);
    resume_function(30);
    /*verilator unroll_disable*/
    for (int index = 0; index < 16; index++) wait_delivered(30 * 16 + index);
    stop_function(30);
    set_image_address(image_c);
    save_function(30);
    discard_function(30);
    save_function(31);
    discard_function(31);

    step("DR-03 and R2-4: a CRC error late in a DEVICE_RESTORE removes the restored records and keeps a doorbell that arrived meanwhile");
    set_image_address(image_device);
    inject_ruser_beat = 300;
    fork
      begin
        wait_cycles(60);
        send_doorbell_to(40 * 16 + 3);
      end
    join_none
    device_restore(ERROR_CRC);
    check_function_states();
    settle_records();
    set_image_address(image_c);
    save_function(40);
    save_function(30);
    save_function(31);
    discard_function(40);
    discard_function(30);
    discard_function(31);

    step("AXI error on DEVICE_RESTORE (rresp SLVERR on beat 150)");
    set_image_address(image_device);
    inject_r_error_beat = 150;
    device_restore(ERROR_AXI);
    check_function_states();

    step("DR-03: the DEVICE_RESTORE retry replays every record once");
    device_restore();
    read_all(OP_READ_CONTEXT);
    read_all(OP_READ_HANDLE);
    resume_all();
    function_traffic[target] = 1'b1;
    function_traffic[filler] = 1'b1;
    background_traffic(50, 20);
    wait_cycles(200);
  endtask

  // A SAVE or DEVICE_SAVE that ended with an error leaves records that no image holds, so DISCARD must be refused.
  task automatic discard_refused(int function_index);
    int unsaved;
    snapshot_records(function_index);
    unsaved = 0;
    for (int slice = 0; slice < 4; slice++) foreach (expected_records[slice][index]) unsaved += !record_saved[expected_records[slice][index]];
    command_run(CMD_DISCARD, function_index, ERROR_ANY);
    if (!command_failed()) begin
      fail($sformatf("DISCARD of function %0d after a save that ended with an error succeeded and dropped %0d records that no image holds",
        function_index, unsaved));
      for (int slice = 0; slice < 4; slice++) foreach (expected_records[slice][index]) remove_pending(expected_records[slice][index]);
      function_state[function_index] = FUNCTION_STOPPED;
    end else if (int'(last_status[7:4]) != ERROR_BAD_STATE && int'(last_status[7:4]) != ERROR_RECORD_AFTER_SAVE) begin
      fail($sformatf("DISCARD of function %0d after a save that ended with an error: error %0d, expected %0d or %0d", function_index,
        last_status[7:4], ERROR_BAD_STATE, ERROR_RECORD_AFTER_SAVE));
    end
  endtask

  // A function image written by the bench, with count doorbells for the function's queues in one slice, and random
  // contexts, handles and vectors. Header, beat count, length and every beat CRC agree with the count.
  function automatic void record_image(int function_index, longint unsigned base, int slice, int count);
    logic [511:0] header;
    logic [511:0] beat;
    int beats;
    int index;
    note($sformatf("function %0d image of %0d beats with %0d records in slice %0d", function_index,
      FUNCTION_FIXED_BEATS + record_beats(count), count, slice));
    beats = FUNCTION_FIXED_BEATS + record_beats(count);
    header = '0;
    header[31:0] = IMAGE_MAGIC;
    header[35:32] = 4'(IMAGE_KIND_FUNCTION);
    header[47:40] = 8'(function_index);
    header[55:48] = 8'(shadow_depth);
    header[64 + 8 * slice +: 8] = 8'(count);
    header[111:96] = 16'(beats);
    host_store(base, header);
    index = 1;
    beat = '0;
    /*verilator unroll_disable*/
    for (int position = 0; position < count; position++) begin
      beat[41 * (position % RECORDS_PER_BEAT) +: 41] = {1'b0, 8'(4 * function_index + position % 4), new_record_data()};
      if (position % RECORDS_PER_BEAT == RECORDS_PER_BEAT - 1 || position == count - 1) begin
        host_store(base + 64 * index, beat);
        index++;
        beat = '0;
      end
    end
    for (int beat_index = 0; beat_index < 4; beat_index++) begin
      host_store(base + 64 * index, {random_128(), random_128(), random_128(), random_128()});
      index++;
    end
    for (int beat_index = 0; beat_index < 4; beat_index++) begin
      host_store(base + 64 * index, {224'd0, {4{8'h80}}, random_128(), random_128()});
      index++;
    end
    host_store(base + 64 * index, {random_128(), random_128(), random_128(), random_128()});
  endfunction

  // Send doorbells once a restore has read some of its image.
  task automatic doorbells_after_read(int queue, int count, int beats, int delay = 0);
    longint start;
    start = core_cycle;
    while (command_read_beats < beats && core_cycle - start < 3000) @(negedge core_clk);
    wait_cycles(delay);
    note($sformatf("%0d doorbells for %s sent %0d cycles after beat %0d of the image", count, queue_name(queue), delay, beats));
    /*verilator unroll_disable*/
    for (int index = 0; index < count; index++) send_doorbell_to(queue);
  endtask

  // FR-1: AXI AND RECORDS AGAINST TOGGLING READIES
  // A function with records in the shadow is saved, restored from a changed image and saved again while awready,
  // wready, arready and every ctxN_record_ready follow the pattern and the other functions keep their records and
  // DMAs going. The second image must equal, beat for beat, the image that was restored.
  task automatic ready_round(int function_index, longint unsigned base, int pattern);
    longint unsigned again;
    int beats;
    string where;
    int waits_before [7];
    ready_pattern = pattern;
    for (int channel = 0; channel < 3; channel++) waits_before[channel] = axi_ready_low_waits[channel];
    for (int slice = 0; slice < 4; slice++) waits_before[3 + slice] = record_port_waits[slice];
    function_traffic[function_index] = 1'b0;
    stop_function(function_index);
    /*verilator unroll_disable*/
    for (int index = 0; index < 13; index++) send_doorbell_to(function_index * 16 + (index * 7) % 16);
    settle_records();
    set_image_address(base);
    save_function(function_index);
    discard_function(function_index);
    modify_function_image(function_index, base);
    restore_function(function_index);
    read_function(function_index);
    msix_check(4 * function_index);

    again = base + 64'h0001_0000;
    set_image_address(again);
    save_function(function_index);
    beats = int'(host_beat(base) >> 96) & 16'hFFFF;
    where = $sformatf("function %0d image saved at %h after the restore of %h", function_index, again, base);
    if (function_image_beats() != beats) fail($sformatf("%s: %0d beats, the restored image has %0d", where, function_image_beats(), beats));
    /*verilator unroll_disable*/
    for (int index = 0; index < beats; index++) begin
      if (host_beat(again + 64 * index) != host_beat(base + 64 * index)) fail($sformatf("%s: beat %0d differs", where, index));
    end
    resume_function(function_index);
    wait_cycles(20);
    note($sformatf("AW, W and AR offers waited on a low ready in %0d, %0d and %0d cycles, records on ports 0 to 3 in %0d, %0d, %0d and %0d",
      axi_ready_low_waits[0] - waits_before[0], axi_ready_low_waits[1] - waits_before[1],
      axi_ready_low_waits[2] - waits_before[2], record_port_waits[0] - waits_before[3],
      record_port_waits[1] - waits_before[4], record_port_waits[2] - waits_before[5], record_port_waits[3] - waits_before[6]));
    // A function image has only a few bursts, whose addresses may all meet a high awready or arready, so only W is held to it
    if (axi_ready_low_waits[1] == waits_before[1]) fail("no W beat waited on wready");
    for (int slice = 0; slice < 4; slice++) begin
      if (record_port_waits[slice] == waits_before[3 + slice]) fail($sformatf("record port %0d never waited on its ready", slice));
    end
    function_traffic[function_index] = 1'b1;
    ready_pattern = READY_PERCENT;
  endtask

  // RUN: AXI BACK-PRESSURE
  task automatic run_axi();
    int first;
    int second;
    longint unsigned base;
    logic [127:0] old_vector;
    logic [127:0] new_vector;
    first = 33;
    second = 34;
    base = 64'h0000_0003_0000_0FC0;
    write_all_contexts();
    read_all(OP_READ_HANDLE);
    function_traffic[first] = 1'b0;
    function_traffic[second] = 1'b0;
    background_traffic(60, 20);
    aw_ready_percent = 50;
    w_ready_percent = 60;
    ar_ready_percent = 40;
    r_valid_percent = 60;
    b_delay_max = 20;

    step("AXI back-pressure on AW, W, B, AR and R: a function image across a 4 KB boundary");
    stop_function(first);
    /*verilator unroll_disable*/
    for (int index = 0; index < 14; index++) send_doorbell_to(first * 16 + 4 * (index % 4));
    /*verilator unroll_disable*/
    for (int index = 0; index < 5; index++) send_doorbell_to(first * 16 + 1);
    settle_records();
    set_image_address(base);
    save_function(first);
    discard_function(first);
    modify_function_image(first, base);
    restore_function(first);
    read_function(first);
    set_image_address(64'h0000_0003_0001_1F40);
    save_function(first);
    resume_function(first);

    step("a command refused while another runs, and an MSI-X write that waits for the command");
    stop_function(second);
    spaced_doorbells(second * 16 + 7, 3, 2);
    settle_records();
    set_image_address(base);
    wait_axi_idle();
    w_ready_percent = 0;
    snapshot_records(second);
    prepare_axi(1'b1, base, FUNCTION_FIXED_BEATS + 4 * record_beats(shadow_depth));
    command_issue(CMD_SAVE, second);
    command_issue(CMD_RESUME, first, 1'b1);
    apb_check(ADDRESS_STATUS, {16'h0, 8'(CMD_SAVE), 8'h01}, 32'h0000_FF03);
    fork
      begin
        wait_cycles(300);
        w_ready_percent = 60;
      end
    join_none
    old_vector = model_msix[4 * second];
    new_vector = random_128();
    apb_write(ADDRESS_MSIX_INDEX, 32'(4 * second));
    for (int word = 0; word < 4; word++) apb_write(ADDRESS_MSIX_DATA + 16'(4 * word), new_vector[32 * word +: 32]);
    command_wait(CMD_SAVE, second, ERROR_NONE);
    wait_axi_idle();
    axi_write_allowed = 1'b0;
    check_function_image(second, base);
    for (int slice = 0; slice < 4; slice++) foreach (expected_records[slice][index]) record_saved[expected_records[slice][index]] = 1'b1;
    function_state[second] = FUNCTION_SAVED;
    model_msix[4 * second] = new_vector;
    msix_check(4 * second);
    resume_function(second);

    step("AXI back-pressure on every channel: DEVICE_SAVE and DEVICE_RESTORE");
    quiesce();
    background_traffic(60, 0, 1'b0);
    stop_all();
    spaced_doorbells(first * 16 + 2, 4, 1);
    spaced_doorbells(second * 16 + 9, 3, 1);
    settle_records();
    set_image_address(64'h0000_0003_0010_0FC0);
    device_save();
    modify_device_image(image_address, 30);
    base = image_address;
    set_image_address(64'h0000_0003_0002_0000);
    save_function(first);
    discard_function(first);
    save_function(second);
    discard_function(second);

    step("DEVICE_SAVE with empty shadows, DEVICE_RESTORE of the image with records, awready, wready, arready and every ctxN_record_ready toggling each cycle, then a SAVE of the restored records");
    ready_pattern = READY_TOGGLE;
    set_image_address(64'h0000_0003_0020_0000);
    device_save();
    discard_all();
    set_image_address(base);
    device_restore();
    ready_pattern = READY_PERCENT;
    read_all(OP_READ_CONTEXT);
    set_image_address(64'h0000_0003_0003_0000);
    save_function(first);
    resume_all();
    function_traffic[first] = 1'b1;
    function_traffic[second] = 1'b1;
    background_traffic(60, 20);
    wait_cycles(200);

    step("FR-1: awready, wready, arready and every ctxN_record_ready toggle each cycle: SAVE, RESTORE of a changed image and SAVE again, under record and DMA traffic");
    ready_round(35, 64'h0000_0003_0040_0FC0, READY_TOGGLE);

    step("FR-1: the same with every ready held for one to three cycles at random");
    ready_round(36, 64'h0000_0003_0050_0F80, READY_RUNS);
    wait_cycles(100);
  endtask

  // RUN: CORE RESET ALONE
  // Hold the core in reset, check the quiet ports and the APB answers, then use the first cycle after it.
  task automatic core_reset_pulse(int vector, bit timed = 1'b1);
    logic [31:0] value;
    core_reset_assert();
    wait_cycles(6);
    apb_read(ADDRESS_STATUS, value, 1'b1);
    apb_read(ADDRESS_IRQ_ENABLE, value, 1'b1);
    apb_write(ADDRESS_IMAGE_ADDR_LO, 32'h0000_1000, 1'b1);
    apb_write(ADDRESS_MSIX_INDEX, 32'(vector), 1'b1);
    apb_check(ADDRESS_ID, ID_VALUE);
    apb_check(ADDRESS_SCRATCH, scratch_model);
    while (core_cycle < core_reset_fall + 20) @(negedge core_clk);
    for (int slice = 0; slice < 4; slice++) void'(push_request(slice, OP_READ_CONTEXT, 17 * slice + 3, '0));
    // Every ctx_req_ready is a register that the reset clears, so with no stream running all four fall together in cycle n+4
    // (n+2 in test mode) and not a cycle before.
    if (timed) begin
      if (first_ready_low != core_reset_fall + core_reset_lag || ready_before_low != '1) begin
        fail($sformatf("ctx_req_ready fell in cycle %0d after core_rst_n fell (%b the cycle before), expected %0d with test_mode %0d",
          first_ready_low - core_reset_fall, ready_before_low, core_reset_lag, test_mode));
      end
      note($sformatf("core_rst_n with test_mode %0d: ctx_req_ready fell in cycle %0d after the pin", test_mode,
        first_ready_low - core_reset_fall));
    end
    core_reset_release();
    while (core_cycle < core_reset_rise + core_reset_lag) @(negedge core_clk);
    apb_check(ADDRESS_IMAGE_ADDR_LO, 32'h0);
    wait_requests_done();
    for (int slice = 0; slice < 4; slice++) begin
      // core_rst_n rises at falling edge r, the synchronised reset ends at rising edge r+3, and cycle r+4 is the first ordinary one
      // (r+1 and r+2 in test mode).
      if (first_accept_after_reset[slice] != core_reset_rise + core_reset_lag) begin
        fail($sformatf("port %0d: the request waiting over the core reset was accepted in cycle %0d after core_rst_n rose, expected %0d",
          slice, first_accept_after_reset[slice] - core_reset_rise, core_reset_lag));
      end
    end
    note($sformatf("core_rst_n with test_mode %0d: every port took its waiting request in cycle %0d after core_rst_n rose", test_mode,
      first_accept_after_reset[0] - core_reset_rise));
    check_core_registers_reset();
    apb_check(ADDRESS_SCRATCH, scratch_model);
    msix_check(vector);
  endtask

  // Each read is set up on the pins, and core_rst_n falls offset core cycles after the setup phase, so that some
  // offsets cut the answer on its way back through the crossing.
  longint cut_reset_cycle = 0;
  bit cut_reset_done = 1'b0;

  task automatic read_cut_by_reset(int first_offset, int last_offset);
    logic [31:0] data;
    bit error;
    bit ended;
    int wrong;
    int errors;
    string listed;
    wrong = 0;
    errors = 0;
    listed = "";
    /*verilator unroll_disable*/
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      apb_write(ADDRESS_IRQ_ENABLE, 32'h0000_0033);
      irq_enable_model = 32'h0000_0033;
      while (apb_requests.size() > 0 || apb_psel) @(negedge apb_clk);
      @(posedge apb_clk);
      #0.1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = ADDRESS_IRQ_ENABLE;
      cut_reset_cycle = core_cycle + offset - 1;
      cut_reset_done = 1'b0;
      fork
        begin
          while (core_cycle < cut_reset_cycle) @(negedge core_clk);
          core_reset_assert();
          cut_reset_done = 1'b1;
        end
      join_none
      @(posedge apb_clk);
      #0.1;
      apb_penable = 1'b1;
      ended = 1'b0;
      data = '0;
      error = 1'b0;
      /*verilator unroll_disable*/
      for (int waited = 0; waited < 100; waited++) begin
        @(negedge apb_clk);
        if (apb_pready) begin
          ended = 1'b1;
          data = apb_prdata;
          error = apb_pslverr;
          break;
        end
      end
      @(posedge apb_clk);
      #0.1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      while (!cut_reset_done) @(negedge core_clk);
      while (core_cycle < core_reset_fall + 20) @(negedge core_clk);
      core_reset_release();
      while (core_cycle < core_reset_rise + core_reset_lag + 4) @(negedge core_clk);
      errors += ended && error;
      if (!ended || (!error && data != 32'h0000_0033)) begin
        if (wrong < 4) listed = {listed, ended ? $sformatf("; offset %0d: pslverr 0, data %h", offset, data)
          : $sformatf("; offset %0d: no pready in 100 cycles", offset)};
        wrong++;
      end
    end
    note($sformatf("IRQ_ENABLE reads cut by core_rst_n at offsets %0d to %0d: %0d ended with pslverr", first_offset, last_offset, errors));
    if (wrong > 0) fail($sformatf("%0d IRQ_ENABLE reads cut by core_rst_n ended without pslverr and without 00000033%0s", wrong, listed));
  endtask

  // The ready of one channel (0 AW, 1 W, 2 AR) is low when core_rst_n falls. The AW and AR readies rise in the reset,
  // so the address is taken there and its burst is owed. The W ready rises after the reset.
  task automatic offer_across_reset(int channel);
    int held_before;
    held_before = held_offers[channel];
    background_traffic(60, 0, 1'b0);
    stop_function(9);
    spaced_doorbells(9 * 16 + 4, 2, 2);
    settle_records();
    set_image_address(64'h0000_0004_0000_C000);
    if (channel == 2) begin
      save_function(9);
      discard_function(9);
    end
    wait_axi_idle();
    if (channel == 0) aw_ready_percent = 0;
    if (channel == 1) w_ready_hold_until = core_cycle + 1000000;
    if (channel == 2) ar_ready_percent = 0;
    if (channel == 2) begin
      prepare_axi(1'b0, image_address, FUNCTION_FIXED_BEATS + 4 * record_beats(shadow_depth));
      command_issue(CMD_RESTORE, 9);
    end else begin
      snapshot_records(9);
      prepare_axi(1'b1, image_address, FUNCTION_FIXED_BEATS + 4 * record_beats(shadow_depth));
      command_issue(CMD_SAVE, 9);
    end
    /*verilator unroll_disable*/
    for (int waited = 0; waited < 3000; waited++) begin
      @(negedge core_clk);
      if (channel == 0 ? m_axi_awvalid : channel == 1 ? m_axi_wvalid : m_axi_arvalid) break;
    end
    wait_cycles(2);
    fork
      begin
        wait (!core_rst_n);
        if (channel == 1) begin
          wait (core_rst_n);
          wait_cycles(core_reset_lag + 6);
          w_ready_hold_until = 0;
        end else begin
          wait_cycles(core_reset_lag + 8);
          aw_ready_percent = 100;
          ar_ready_percent = 100;
        end
      end
    join_none
    core_reset_pulse(11, 1'b0);
    wait_axi_idle();
    note($sformatf("AW, W and AR offers held in %0d, %0d and %0d cycles of core reset so far", held_offers[0], held_offers[1],
      held_offers[2]));
    if (held_offers[channel] == held_before) fail($sformatf("no %0s offer was up during the core reset", channel == 0 ? "AW" : channel == 1 ? "W" : "AR"));
  endtask

  task automatic run_core_reset();
    int target;
    int status;
    logic [127:0] data;
    target = 5;
    write_all_contexts();
    read_all(OP_READ_HANDLE);
    apb_write(ADDRESS_SCRATCH, 32'h1234_5678);
    scratch_model = 32'h1234_5678;
    apb_write(ADDRESS_IRQ_ENABLE, 32'h0000_00F3);
    set_image_address(64'h0000_0004_0000_0000);
    msix_write(11, random_128());
    function_traffic[target] = 1'b0;
    background_traffic(80, 30);
    wait_cycles(300);
    stop_function(target);
    spaced_doorbells(target * 16 + 2, 3, 2);
    settle_records();

    step("DR-06: core_rst_n alone while every slice is idle and gated, then a request in the first cycle after the reset");
    traffic_on = 1'b0;
    quiesce();
    wait_cycles(300);
    core_reset_pulse(11);
    context_request((target * 16 + 2) % 4, OP_WRITE_CONTEXT, (target * 16 + 2) / 4, random_128(), STATUS_OK, status, data);
    context_request((target * 16 + 2) % 4, OP_WRITE_RETIRE, (target * 16 + 2) / 4, random_128(), STATUS_ERROR, status, data);
    function_traffic[target] = 1'b1;

    step("core_rst_n alone in mid-traffic, then a request on every port in the first cycle after the reset");
    for (int slice = 0; slice < 4; slice++) record_ready_percent[slice] = 80;
    background_traffic(100, 40);
    wait_cycles(700 + int'($urandom % 64));
    core_reset_pulse(11);
    background_traffic(100, 40);
    wait_cycles(400);
    quiesce();

    step("core_rst_n alone during a SAVE, the AXI master completes the granted bursts");
    set_image_address(64'h0000_0004_0000_0000);
    background_traffic(60, 0, 1'b0);
    stop_function(9);
    spaced_doorbells(9 * 16 + 4, 4, 2);
    settle_records();
    w_ready_percent = 25;
    aw_ready_percent = 50;
    wait_axi_idle();
    snapshot_records(9);
    prepare_axi(1'b1, image_address, FUNCTION_FIXED_BEATS + 4 * record_beats(shadow_depth));
    command_issue(CMD_SAVE, 9);
    /*verilator unroll_disable*/
    for (int waited = 0; waited < 5000 && command_write_beats < 3; waited++) @(negedge core_clk);
    if (command_write_beats < 3) fail("the save wrote no beats");
    w_ready_hold_until = core_cycle + 1000000;
    core_reset_pulse(11, 1'b0);
    w_ready_percent = 100;
    aw_ready_percent = 100;

    step("a SAVE taken while the bursts granted before the core reset are still owed");
    set_image_address(64'h0000_0004_0000_4000);
    stop_function(9);
    if (write_bursts.size() == 0) fail("bench: no burst was left owed for the SAVE to wait on");
    w_ready_hold_until = core_cycle + 300;
    bus_owed_at_save = 1'b1;
    save_function(9);
    bus_owed_at_save = 1'b0;
    resume_function(9);
    background_traffic(100, 40);
    wait_cycles(200);

    step("a read of IRQ_ENABLE cut by core_rst_n 4 to 20 core cycles after its setup phase ends with pslverr or with the register's value");
    traffic_on = 1'b0;
    quiesce();
    wait_axi_idle();
    read_cut_by_reset(4, 20);

    step("AMBA AXI4 A3.2.1: a write address waiting on a low awready stays offered through core_rst_n, is taken in the reset, and its burst ends after it");
    offer_across_reset(0);
    step("AMBA AXI4 A3.2.1: a write beat waiting on a low wready stays offered, unchanged, through core_rst_n, and the burst ends after it");
    offer_across_reset(1);
    step("AMBA AXI4 A3.2.1: a RESTORE's read address waiting on a low arready stays offered through core_rst_n, and its beats are taken after it");
    offer_across_reset(2);
    background_traffic(100, 40);
    wait_cycles(200);

    // The bus is left idle first, because in test mode core_rst_n alone also clears the master's owed counts.
    step("test mode: core_rst_n with test_mode high in mid-traffic acts one cycle after the pin, without the synchroniser");
    wait_axi_idle();
    @(negedge core_clk);
    test_mode = 1'b1;
    wait_cycles(100);
    core_reset_pulse(11);
    background_traffic(100, 40);
    wait_cycles(200);

    step("test mode: back in functional mode, traffic and a STOP, SAVE and RESUME");
    @(negedge core_clk);
    test_mode = 1'b0;
    wait_cycles(300);
    quiesce();
    set_image_address(64'h0000_0004_0000_8000);
    stop_function(9);
    spaced_doorbells(9 * 16 + 7, 3, 2);
    settle_records();
    save_function(9);
    resume_function(9);
    background_traffic(100, 40);
    wait_cycles(200);
  endtask

  // RUN: APB RESET ALONE
  // Start an access to a core register, reset the APB side in its access phase, then access in the first cycle after.
  task automatic apb_reset_during(bit write, logic [15:0] address, logic [31:0] value);
    longint accepted_before;
    @(posedge apb_clk);
    #0.1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    @(posedge apb_clk);
    #0.1;
    apb_penable = 1'b1;
    accepted_before = accepted_requests[0] + accepted_requests[1] + accepted_requests[2] + accepted_requests[3];
    apb_reset_assert();
    @(posedge apb_clk);
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    repeat (20) @(negedge apb_clk);
    apb_reset_release();
    if (accepted_requests[0] + accepted_requests[1] + accepted_requests[2] + accepted_requests[3] - accepted_before < 100) begin
      fail("context traffic stalled during the APB reset");
    end
    while (apb_cycle < apb_reset_rise + 2) @(negedge apb_clk);
    apb_check(ADDRESS_ID, ID_VALUE);
    // apb_rst_n rises at falling edge r and the synchronised reset ends at rising edge r+3, so cycle r+3 is the first one after it.
    if (apb_last_setup != apb_reset_rise + 3) begin
      fail($sformatf("the first APB access after the reset started %0d cycles after apb_rst_n rose, expected 3", apb_last_setup - apb_reset_rise));
    end
    note($sformatf("apb_rst_n: an access with its setup phase in cycle %0d after apb_rst_n rose completed", apb_last_setup - apb_reset_rise));
    apb_check(ADDRESS_SCRATCH, 32'h0);
  endtask

  // One ID read driven on the pins, with its setup phase in the next APB cycle. It waits at most limit cycles for
  // pready and ends the access then; waits is -1 if it did not complete.
  task automatic apb_probe(int limit, output int waits, output bit error, output logic [31:0] data);
    @(posedge apb_clk);
    #0.1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDRESS_ID;
    apb_last_setup = apb_cycle;
    @(posedge apb_clk);
    #0.1;
    apb_penable = 1'b1;
    waits = -1;
    error = 1'b0;
    data = '0;
    for (int cycle = 0; cycle <= limit; cycle++) begin
      @(negedge apb_clk);
      if (apb_pready) begin
        waits = cycle;
        error = apb_pslverr;
        data = apb_prdata;
        break;
      end
    end
    @(posedge apb_clk);
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // An ID read set up in the cycle after apb_rst_n falls ends at its usual time only if the reset has not yet acted,
  // and one set up in the cycle after apb_rst_n rises only if the reset has already ended.
  task automatic apb_reset_timed();
    int usual;
    int waits;
    bit error;
    logic [31:0] data;
    bit bypass;
    bit expected;
    bypass = test_mode;
    apb_probe(8, usual, error, data);
    if (usual < 0 || error || data != ID_VALUE) fail($sformatf("ID read before the reset: %0d wait states, pslverr %0d, data %h", usual, error, data));
    apb_reset_assert();
    apb_probe(usual, waits, error, data);
    expected = 2 + usual < apb_reset_lag;
    if ((waits == usual) != expected || (waits >= 0 && (error || data != ID_VALUE))) begin
      fail($sformatf("test_mode %0d: an ID read set up %0d cycle after apb_rst_n fell gave %0d wait states (pslverr %0d, data %h), expected %0s",
        bypass, apb_last_setup - apb_reset_fall, waits, error, data, expected ? $sformatf("%0d", usual) : "none before the reset"));
    end
    note($sformatf("apb_rst_n with test_mode %0d: an ID read set up %0d cycle after the pin fell %0s", bypass,
      apb_last_setup - apb_reset_fall, waits >= 0 ? "completed before the reset" : "met the reset"));
    repeat (20) @(negedge apb_clk);
    apb_reset_release();
    apb_probe(usual, waits, error, data);
    expected = apb_last_setup >= apb_reset_rise + apb_reset_lag - 1;
    if ((waits == usual) != expected || (waits >= 0 && (error || data != ID_VALUE))) begin
      fail($sformatf("test_mode %0d: an ID read set up %0d cycle after apb_rst_n rose gave %0d wait states (pslverr %0d, data %h), expected %0s",
        bypass, apb_last_setup - apb_reset_rise, waits, error, data, expected ? $sformatf("%0d", usual) : "none inside the reset"));
    end
    note($sformatf("apb_rst_n with test_mode %0d: an ID read set up %0d cycle after the pin rose %0s", bypass,
      apb_last_setup - apb_reset_rise, waits == usual ? "completed in its usual time" : "met the reset"));
    repeat (4) @(negedge apb_clk);
    apb_check(ADDRESS_ID, ID_VALUE);
    apb_check(ADDRESS_SCRATCH, 32'h0);
  endtask

  // An ID read driven on the pins with its setup phase inside the APB reset: from the middle of the reset (setup_cycle
  // below zero), or in cycle 1 or 2 after apb_rst_n rises. It is held in its access phase until apb_pready.
  task automatic apb_read_across_reset(int setup_cycle);
    bit ended;
    bit error;
    logic [31:0] data;
    while (apb_requests.size() > 0 || apb_psel) @(negedge apb_clk);
    apb_reset_assert();
    if (setup_cycle < 0) begin
      repeat (6) @(negedge apb_clk);
    end else begin
      repeat (20) @(negedge apb_clk);
      apb_reset_release();
      repeat (setup_cycle - 1) @(posedge apb_clk);
    end
    @(posedge apb_clk);
    #0.1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDRESS_ID;
    apb_last_setup = apb_cycle;
    @(posedge apb_clk);
    #0.1;
    apb_penable = 1'b1;
    if (setup_cycle < 0) begin
      while (apb_cycle < apb_reset_fall + 20) @(negedge apb_clk);
      apb_reset_release();
    end
    ended = 1'b0;
    error = 1'b0;
    data = '0;
    /*verilator unroll_disable*/
    for (int waited = 0; waited < 60; waited++) begin
      @(negedge apb_clk);
      if (apb_pready) begin
        ended = 1'b1;
        error = apb_pslverr;
        data = apb_prdata;
        break;
      end
    end
    @(posedge apb_clk);
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!ended) begin
      fail($sformatf("an ID read set up in cycle %0d from the rise of apb_rst_n got no apb_pready within 60 cycles", apb_last_setup - apb_reset_rise));
    end else if (error || data != ID_VALUE) begin
      fail($sformatf("an ID read set up in cycle %0d from the rise of apb_rst_n ended with pslverr %0d and data %h", apb_last_setup - apb_reset_rise,
        error, data));
    end else begin
      note($sformatf("an ID read set up in cycle %0d from the rise of apb_rst_n ended in cycle %0d", apb_last_setup - apb_reset_rise,
        apb_cycle - apb_reset_rise));
    end
  endtask

  // HELD WRITES
  // A master that is not reset with the block keeps its transfer in the access phase until apb_pready (AMBA APB3),
  // so a write held through apb_rst_n is one transfer and may take effect once or not at all.
  localparam int HELD_ANSWER_LIMIT = 24;   // apb_clk cycles from the rise of apb_rst_n to apb_pready
  bit held_pulse_done = 1'b0;

  task automatic apb_reset_pulse(int fall);
    repeat (fall + 1) @(negedge core_clk);
    apb_rst_n = 1'b0;
    apb_reset_fall = apb_cycle;
    apb_reset_held = 1'b1;
    apb_reset_lag = reset_lag();
    repeat (20) @(negedge apb_clk);
    apb_reset_release();
    held_pulse_done = 1'b1;
  endtask

  // apb_rst_n falls in core_clk cycle fall of the access phase, 0 being the first. answer counts apb_clk cycles from
  // the rise of apb_rst_n to apb_pready. It is -1 for an access answered before the rise, which apb_pready low in the
  // reset makes an access that ended before the reset acted.
  task automatic apb_write_held(logic [15:0] address, logic [31:0] value, int fall, output bit ended, output bit error,
      output int answer);
    while (apb_requests.size() > 0 || apb_psel) @(negedge apb_clk);
    held_pulse_done = 1'b0;
    @(posedge apb_clk);
    #0.1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = value;
    apb_last_setup = apb_cycle;
    @(posedge apb_clk);
    #0.1;
    apb_penable = 1'b1;
    fork
      apb_reset_pulse(fall);
    join_none
    ended = 1'b0;
    error = 1'b0;
    answer = HELD_ANSWER_LIMIT + 1;
    forever begin
      @(negedge apb_clk);
      if (apb_pready) begin
        ended = 1'b1;
        error = apb_pslverr;
        answer = held_pulse_done ? int'(apb_cycle - apb_reset_rise) : -1;
        break;
      end
      if (held_pulse_done && apb_cycle > apb_reset_rise + HELD_ANSWER_LIMIT) break;
    end
    @(posedge apb_clk);
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    wait (held_pulse_done);
    if (!ended) begin
      fail($sformatf("a write of %h to %h held through apb_rst_n (fell in core_clk cycle %0d of the access phase) got no apb_pready within %0d cycles after the reset",
        value, address, fall, HELD_ANSWER_LIMIT));
    end
  endtask

  // A plain core register ends with its old value or the written one, and with the written one after an OKAY answer.
  task automatic image_address_held(int fall, output int answer, output bit error, output bit kept);
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] value;
    bit ended;
    previous = {image_address[31:6], 6'd0};
    written = 32'h00A0_0000 + 32'(64 * (fall + 1));
    apb_write_held(ADDRESS_IMAGE_ADDR_LO, written, fall, ended, error, answer);
    apb_read(ADDRESS_IMAGE_ADDR_LO, value);
    if (value != previous && value != written) begin
      fail($sformatf("IMAGE_ADDR_LO reads %h after a write of %h held through apb_rst_n (fell in core_clk cycle %0d of the access phase), was %h",
        value, written, fall, previous));
    end else if (ended && !error && value != written) begin
      fail($sformatf("IMAGE_ADDR_LO reads %h after a write of %h held through apb_rst_n (fell in core_clk cycle %0d) ended without pslverr",
        value, written, fall));
    end
    kept = value == previous;
    image_address[31:0] = value;
  endtask

  // The image at IMAGE_ADDR has one record in each of slices 0 to 2, and the function is STOPPED with no record in
  // a shadow. A RESTORE that ran is checked by a SAVE to copy, which differs from the image in its low word, then
  // RESUME replays each record once and STOP returns the function to where it started.
  task automatic restore_held(int function_index, int fall, longint unsigned copy, output int answer);
    logic [31:0] status;
    bit ended;
    bit error;
    bit restored;
    longint start;
    longint unsigned image;
    wait_axi_idle();
    /*verilator unroll_disable*/
    for (int index = 0; index < 16; index++) begin
      context_loose[function_index * 16 + index] = 1'b1;
      handle_loose[function_index * 16 + index] = 1'b1;
    end
    prepare_axi(1'b0, image_address, FUNCTION_FIXED_BEATS + 4 * record_beats(shadow_depth));
    header_watch = image_address;
    header_reads = 0;
    apb_write_held(ADDRESS_CMD, 32'((function_index << 8) | CMD_RESTORE), fall, ended, error, answer);

    // command end
    start = core_cycle;
    forever begin
      apb_read(ADDRESS_STATUS, status);
      if (!status[0]) break;
      if (core_cycle - start > 8000) begin
        fail($sformatf("a RESTORE of function %0d held through apb_rst_n is still BUSY after 8000 cycles", function_index));
        break;
      end
    end
    wait_axi_idle();
    axi_read_allowed = 1'b0;
    header_watch = '1;
    restored = int'(status[15:8]) == CMD_RESTORE;
    if (restored) apply_function_image(function_index, image_address);
    /*verilator unroll_disable*/
    for (int index = 0; index < 16; index++) begin
      context_loose[function_index * 16 + index] = 1'b0;
      handle_loose[function_index * 16 + index] = 1'b0;
    end
    note($sformatf("CMD RESTORE held, apb_rst_n fell in core_clk cycle %0d of the access phase: %0s, pslverr %0d, header read %0d times",
      fall, answer < 0 ? "answered before the reset acted" : $sformatf("answered %0d cycles after apb_rst_n rose", answer), error,
      header_reads));

    // at most once
    if (header_reads > 1) begin
      fail($sformatf("one RESTORE written to CMD and held through apb_rst_n (fell in core_clk cycle %0d of the access phase) read the image header %0d times",
        fall, header_reads));
    end
    if (restored != (header_reads > 0)) begin
      fail($sformatf("STATUS shows command %0d after a held RESTORE that read the image header %0d times", status[15:8], header_reads));
    end
    if (ended && !error && header_reads == 0) begin
      fail($sformatf("a RESTORE held through apb_rst_n (fell in core_clk cycle %0d) ended without pslverr and never ran", fall));
    end
    if (restored && (!status[1] || status[2])) begin
      fail($sformatf("a RESTORE held through apb_rst_n ended with STATUS %h", status));
    end
    expect_function_state(function_index, FUNCTION_STOPPED);
    if (!restored) return;

    // records once in the shadow and once at the engine
    image = image_address;
    apb_write(ADDRESS_IMAGE_ADDR_LO, copy[31:0]);
    image_address = copy;
    save_function(function_index);
    apb_write(ADDRESS_IMAGE_ADDR_LO, image[31:0]);
    image_address = image;
    resume_function(function_index);
    for (int slice = 0; slice < 3; slice++) wait_delivered(function_index * 16 + slice);
    stop_function(function_index);
  endtask

  task automatic run_apb_reset();
    logic [31:0] value;
    int target;
    int held;
    int answer;
    int clear;
    bit error;
    bit unchanged;
    int phases;
    int errors;
    int kept;
    target = 44;
    write_all_contexts();
    function_traffic[target] = 1'b0;
    for (int slice = 0; slice < 4; slice++) record_ready_percent[slice] = 80;
    background_traffic(100, 40);
    apb_write(ADDRESS_SCRATCH, 32'hA5A5_0001);
    set_image_address(64'h0000_0005_0000_0000);
    apb_write(ADDRESS_IRQ_ENABLE, 32'h0000_0003);

    step("apb_rst_n alone during a core-register write, with full-rate context traffic");
    apb_reset_during(1'b1, ADDRESS_IMAGE_ADDR_LO, 32'h0000_2000);
    apb_read(ADDRESS_IMAGE_ADDR_LO, value);
    if (value != 32'h0 && value != 32'h0000_2000) fail($sformatf("IMAGE_ADDR_LO reads %h after the APB reset", value));
    apb_check(ADDRESS_IRQ_ENABLE, 32'h0000_0003);
    set_image_address(64'h0000_0005_0000_0000);

    step("apb_rst_n alone during a core-register read");
    apb_reset_during(1'b0, ADDRESS_STATUS, 32'h0);
    apb_check(ADDRESS_IMAGE_ADDR_HI, 32'h0000_0005);
    apb_check(ADDRESS_CONFIG, {8'h0, 8'd64, 4'h0, 4'd4, 8'(shadow_depth)});

    step("apb_rst_n alone during a command, which goes on in the core");
    stop_function(target);
    spaced_doorbells(target * 16 + 9, 3, 2);
    settle_records();
    w_ready_percent = 20;
    wait_axi_idle();
    snapshot_records(target);
    prepare_axi(1'b1, image_address, FUNCTION_FIXED_BEATS + 4 * record_beats(shadow_depth));
    command_issue(CMD_SAVE, target);
    apb_reset_during(1'b0, ADDRESS_STATUS, 32'h0);
    w_ready_percent = 100;
    command_wait(CMD_SAVE, target, ERROR_NONE);
    wait_axi_idle();
    axi_write_allowed = 1'b0;
    check_function_image(target, image_address);
    for (int slice = 0; slice < 4; slice++) foreach (expected_records[slice][index]) record_saved[expected_records[slice][index]] = 1'b1;
    function_state[target] = FUNCTION_SAVED;
    resume_function(target);
    function_traffic[target] = 1'b1;
    wait_cycles(200);

    step("apb_rst_n: an ID read set up and held in its access phase inside the reset ends with the ID once the APB logic is out of reset");
    apb_read_across_reset(-1);
    step("apb_rst_n: ID reads set up in the first and in the second cycle after apb_rst_n rises end with the ID");
    apb_read_across_reset(1);
    apb_read_across_reset(2);

    step("test mode: apb_rst_n with test_mode high acts one cycle after the pin, in both directions, and the core keeps its registers");
    apb_write(ADDRESS_SCRATCH, 32'hA5A5_0002);
    while (apb_requests.size() > 0 || apb_psel) @(negedge apb_clk);
    apb_reset_timed();
    @(negedge apb_clk);
    test_mode = 1'b1;
    apb_write(ADDRESS_SCRATCH, 32'hA5A5_0003);
    while (apb_requests.size() > 0 || apb_psel) @(negedge apb_clk);
    apb_reset_timed();
    @(negedge apb_clk);
    test_mode = 1'b0;

    step("test mode: back in functional mode, registers and a STOP, SAVE and RESUME");
    apb_check(ADDRESS_IMAGE_ADDR_HI, 32'h0000_0005);
    apb_check(ADDRESS_IRQ_ENABLE, 32'h0000_0003);
    apb_write(ADDRESS_SCRATCH, 32'hA5A5_0004);
    apb_check(ADDRESS_SCRATCH, 32'hA5A5_0004);
    scratch_model = 32'hA5A5_0004;
    set_image_address(64'h0000_0005_0000_4000);
    function_traffic[target] = 1'b0;
    stop_function(target);
    spaced_doorbells(target * 16 + 3, 3, 2);
    settle_records();
    save_function(target);
    resume_function(target);
    function_traffic[target] = 1'b1;
    wait_cycles(200);

    // Each sweep ends after one apb_clk cycle of phases in which the access ended before the reset acted
    step("apb_rst_n: an IMAGE_ADDR_LO write held through the reset, which falls in each core_clk cycle of its access phase, ends with the old or the written value");
    errors = 0;
    kept = 0;
    clear = 0;
    phases = 0;
    /*verilator unroll_disable*/
    while (clear < 4 && phases < 64) begin
      image_address_held(phases, answer, error, unchanged);
      errors += error;
      kept += unchanged;
      clear = answer < 0 ? clear + 1 : 0;
      phases++;
    end
    note($sformatf("IMAGE_ADDR_LO held through apb_rst_n in %0d phases: %0d ended with pslverr, %0d kept the old value", phases,
      errors, kept));

    step("apb_rst_n: a RESTORE written to CMD and held through the reset, which falls in each core_clk cycle of its access phase, runs at most once");
    held = 21;
    function_traffic[held] = 1'b0;
    set_image_address(64'h0000_0005_0000_8000);
    stop_function(held);
    for (int slice = 0; slice < 3; slice++) send_doorbell_to(held * 16 + slice);
    settle_records();
    save_function(held);
    discard_function(held);
    clear = 0;
    phases = 0;
    /*verilator unroll_disable*/
    while (clear < 4 && phases < 64) begin
      restore_held(held, phases, 64'h0000_0005_0000_9000, answer);
      clear = answer < 0 ? clear + 1 : 0;
      phases++;
    end
    resume_function(held);
    function_traffic[held] = 1'b1;
    wait_cycles(200);
  endtask

  // RUN: COUNT LIMITS
  task automatic run_limits();
    int target;
    int queue_issue;
    int queue_doorbell;
    int queue_other;
    int queue_full;
    int sweep_function;
    int sweep_queue;
    int status;
    int filled;
    int held;
    int waiting;
    logic [127:0] data;
    int other_slices [6] = '{0, 1, 3, 4, 5, 7};
    target = 5;
    queue_full = target * 16 + 3;
    sweep_function = 6;
    queue_issue = target * 16 + 1;
    queue_doorbell = target * 16 + 2;
    queue_other = target * 16 + 6;
    write_all_contexts();
    read_all(OP_READ_HANDLE, 16, 31);

    step("every queue of slice 0 holds eight open DMAs at once, then every completion is delivered and retired");
    /*verilator unroll_disable*/
    for (int local_index = 0; local_index < 256; local_index++) begin
      hold_complete[local_index * 4] = 1'b1;
      for (int index = 0; index < 8; index++) void'(push_request(0, OP_WRITE_ISSUE, local_index, {64'($urandom), $urandom, $urandom}));
    end
    wait_requests_done();
    /*verilator unroll_disable*/
    for (int local_index = 0; local_index < 256; local_index++) release_completions(local_index * 4);
    quiesce();
    check_protocol_errors();

    function_traffic[target] = 1'b0;
    function_traffic[sweep_function] = 1'b0;
    background_traffic(50, 20);

    step("DR-07: WRITE_ISSUE up to a count of 48, then BUSY with no effect");
    hold_complete[queue_issue] = 1'b1;
    issue_many(queue_issue, COUNT_LIMIT);
    context_request(queue_issue % 4, OP_WRITE_ISSUE, queue_issue / 4, random_128(), STATUS_BUSY, status, data);
    context_request(queue_issue % 4, OP_READ_HANDLE, queue_issue / 4, '0, STATUS_OK, status, data);
    context_request(queue_issue % 4, OP_WRITE_ISSUE, queue_issue / 4, random_128(), STATUS_BUSY, status, data);
    context_request(queue_issue % 4, OP_WRITE_CONTEXT, queue_issue / 4, random_128(), STATUS_OK, status, data);

    step("R2-1: a doorbell waits while its queue has a count of 32");
    hold_complete[queue_doorbell] = 1'b1;
    issue_many(queue_doorbell, DELIVER_LIMIT - 1);
    hold_retire[queue_doorbell] = 1'b1;
    send_doorbell_to(queue_doorbell);
    wait_delivered(queue_doorbell);
    send_doorbell_to(queue_doorbell);
    wait_cycles(150);
    if (pending_of_queue(queue_doorbell) != 1) fail("a doorbell was delivered to a queue with count 32");

    step("R2-5: the waiting doorbell holds up no other slice and no completion of its own slice");
    hold_complete[queue_other] = 1'b1;
    issue_many(queue_other, 1);
    send_completion_to(queue_other);
    /*verilator unroll_disable*/
    for (int index = 0; index < 6; index++) send_doorbell_to(41 * 16 + other_slices[index]);
    wait_cycles(150);
    if (pending_of_queue(queue_other) != 0) fail("a completion waited behind a doorbell of another queue");
    /*verilator unroll_disable*/
    for (int index = 0; index < 6; index++) begin
      if (pending_of_queue(41 * 16 + other_slices[index]) != 0) fail("a doorbell of another slice waited");
    end
    if (pending_of_queue(queue_doorbell) != 1) fail("a doorbell was delivered to a queue with count 32");
    hold_retire[queue_doorbell] = 1'b0;
    wait_delivered(queue_doorbell);

    step("R2-1: a queue with 48 open DMAs takes no doorbell until its count is below 32, so the count never wraps");
    hold_complete[queue_full] = 1'b1;
    issue_many(queue_full, COUNT_LIMIT);
    send_doorbell_to(queue_full);
    wait_cycles(100);
    if (pending_of_queue(queue_full) != 1) fail("a doorbell was delivered to a queue with 48 open DMAs");
    /*verilator unroll_disable*/
    for (int index = 0; index < COUNT_LIMIT - DELIVER_LIMIT; index++) begin
      send_completion_to(queue_full);
      wait_cycles(3);
    end
    wait_cycles(60);
    if (pending_ids[queue_full * 2].size() != 1) fail("a doorbell was delivered to a queue with count 32");
    release_completions(queue_full);
    wait_delivered(queue_full);

    step("DR-07: STOP waits for all 48 DMAs of one queue, whose completions fill the shadow of slice 1");
    wait_cycles(60);
    stop_function(target, 1'b0);

    // One DMA stays open for the STOPPING check below, so a shadow of 48 is left one entry short
    filled = shadow_depth < COUNT_LIMIT ? shadow_depth : COUNT_LIMIT - 1;
    /*verilator unroll_disable*/
    for (int index = 0; index < filled; index++) begin
      send_completion_to(queue_issue);
      wait_cycles(3);
    end
    settle_records();
    if (COUNT_LIMIT - shadow_depth >= DELIVER_LIMIT) begin
      step("Murphi GATE_EJECT: a doorbell of a STOPPING queue at count 32 finds the shadow full of its own records and waits instead of ejecting");
      send_doorbell_to(queue_issue);
      settle_records();
      wait_cycles(60);
      if (pending_ids[queue_issue * 2].size() != 1 || pending_ids[queue_issue * 2 + 1].size() != shadow_depth) begin
        fail($sformatf("a doorbell of %s ejected a record at count 32", queue_name(queue_issue)));
      end
    end
    /*verilator unroll_disable*/
    for (int index = filled; index < COUNT_LIMIT - 1; index++) begin
      send_completion_to(queue_issue);
      if (index - filled < DELIVER_LIMIT - 1) send_completion_to(queue_doorbell);
      wait_cycles(3);
    end
    /*verilator unroll_disable*/
    for (int index = COUNT_LIMIT - 1 - filled; index < DELIVER_LIMIT - 1; index++) send_completion_to(queue_doorbell);
    settle_records();
    wait_cycles(100);
    expect_function_state(target, FUNCTION_STOPPING);
    send_completion_to(queue_issue);
    settle_records();
    hold_complete[queue_issue] = 1'b0;
    hold_complete[queue_doorbell] = 1'b0;
    hold_complete[queue_other] = 1'b0;
    hold_complete[queue_full] = 1'b0;
    command_wait(CMD_STOP, target, ERROR_NONE);
    finish_stop(target);

    step("Murphi STOP_SEES_SAME_CYCLE_COUNT: a queue at count 1 retires while a new doorbell is delivered past the full shadow, swept over 6 offsets");
    doorbell_percent = 0;
    /*verilator unroll_disable*/
    for (int index = 0; index < 6; index++) begin
      sweep_queue = sweep_function * 16 + 1 + (index % 2) + 4 * (index / 2);
      hold_retire[sweep_queue] = 1'b1;
      send_doorbell_to(sweep_queue);
      wait_delivered(sweep_queue);
    end
    stop_function(sweep_function, 1'b0);
    wait_cycles(40);
    // The held retire is let go from 2 cycles before to 3 cycles after the doorbell is sent. A retire that lands first
    // leaves the queue STOPPED, and its doorbell then waits for a free entry and holds back the later ones of its slice,
    // so the sweep runs from the late offsets to the early ones, and at most three wait in each slice.
    /*verilator unroll_disable*/
    for (int index = 5; index >= 0; index--) begin
      sweep_queue = sweep_function * 16 + 1 + (index % 2) + 4 * (index / 2);
      first_retire_accept[sweep_queue] = -1;
      if (index < 2) begin
        hold_retire[sweep_queue] = 1'b0;
        wait_cycles(2 - index);
        send_doorbell_to(sweep_queue);
      end else begin
        send_doorbell_to(sweep_queue);
        wait_cycles(index - 2);
        hold_retire[sweep_queue] = 1'b0;
      end
      wait_cycles(30);
      if (pending_of_queue(sweep_queue) + fifo_of_queue(sweep_queue) == 0) begin
        note($sformatf("offset %0d: retire of %s taken %0d cycles before its new doorbell was delivered", index,
          queue_name(sweep_queue), last_delivery_cycle[sweep_queue] - first_retire_accept[sweep_queue]));
      end else begin
        note($sformatf("offset %0d: retire of %s taken first, the queue is STOPPED and its doorbell waits", index,
          queue_name(sweep_queue)));
      end
    end
    command_wait(CMD_STOP, sweep_function, ERROR_NONE);
    finish_stop(sweep_function);

    step("Murphi DISCARD_SEES_BUFFER: a doorbell of a STOPPED queue waits in its slice buffer behind the full shadow, and DISCARD after SAVE is refused");

    // A deeper shadow still has free entries here, so it is first filled with doorbells of a STOPPED queue of the
    // sweep function, which stay out of this function's image. Records of running functions pass the shadow and
    // are not counted.
    held = 0;
    /*verilator unroll_disable*/
    for (int local_index = 0; local_index < 256; local_index++) begin
      if (function_state[local_index / 4] != FUNCTION_IDLE) held += pending_of_queue(local_index * 4 + queue_doorbell % 4);
    end
    if (held < shadow_depth) begin
      /*verilator unroll_disable*/
      for (int index = held; index < shadow_depth; index++) send_doorbell_to(sweep_function * 16 + 14);
      settle_records();
    end
    send_doorbell_to(queue_doorbell);
    settle_records();
    wait_cycles(40);
    mark_outside(queue_doorbell, 1);
    set_image_address(64'h0000_0006_0000_0000);
    save_function(target);
    discard_function(target);
    expect_function_state(target, FUNCTION_SAVED);

    step("R2-1: replayed records and new doorbells of one queue stop at a count of 32 until the engine retires");

    // The queue is STOPPED with a zero count, and its shadow holds at most its 31 completions however deep it is
    waiting = pending_of_queue(queue_doorbell) + fifo_of_queue(queue_doorbell) + 20 - DELIVER_LIMIT;
    hold_retire[queue_doorbell] = 1'b1;
    resume_function(target);
    spaced_doorbells(queue_doorbell, 20, 2);
    wait_cycles(300);
    if (pending_of_queue(queue_doorbell) + fifo_of_queue(queue_doorbell) != waiting) begin
      fail($sformatf("%s has %0d records waiting, expected %0d with a count of 32", queue_name(queue_doorbell),
        pending_of_queue(queue_doorbell) + fifo_of_queue(queue_doorbell), waiting));
    end
    hold_retire[queue_doorbell] = 1'b0;
    resume_function(sweep_function);
    quiesce();
    function_traffic[target] = 1'b1;
    function_traffic[sweep_function] = 1'b1;
    background_traffic(50, 20);
    wait_cycles(200);
  endtask

  // RUN: STREAM AGAINST PORT LOAD
  task automatic run_contention();
    int target;
    longint quiet_cycles;
    longint loaded_cycles;
    longint accepted_before;
    target = 40;
    write_all_contexts();
    read_all(OP_READ_HANDLE, 128, 255);
    function_traffic[target] = 1'b0;
    error_ops_enable = 1'b0;
    stop_function(target);
    spaced_doorbells(target * 16 + 1, 3, 2);
    spaced_doorbells(target * 16 + 14, 2, 2);
    settle_records();

    step("DR-02: function SAVE with idle ports, then under full-rate port load on the same deep bank");
    set_image_address(64'h0000_0007_0000_0000);
    measure_start = -1;
    measure_armed = 1'b1;
    save_function(target);
    measure_armed = 1'b0;
    quiet_cycles = last_w_edge - measure_start;
    queue_low = 128;
    queue_high = 255;
    background_traffic(100, 30);
    wait_cycles(100);
    set_image_address(64'h0000_0007_0000_1000);
    accepted_before = accepted_requests[0] + accepted_requests[1] + accepted_requests[2] + accepted_requests[3];
    measure_start = -1;
    measure_armed = 1'b1;
    save_function(target);
    measure_armed = 1'b0;
    loaded_cycles = last_w_edge - measure_start;
    note($sformatf("function save took %0d cycles with idle ports and %0d under load", quiet_cycles, loaded_cycles));
    if (loaded_cycles > quiet_cycles + 4) fail($sformatf("port load slowed the save stream from %0d to %0d cycles", quiet_cycles, loaded_cycles));
    if (accepted_requests[0] + accepted_requests[1] + accepted_requests[2] + accepted_requests[3] == accepted_before) begin
      fail("no context request accepted during the save");
    end

    step("DR-02: RESTORE under full-rate port load");
    discard_function(target);
    modify_function_image(target, image_address);
    restore_function(target);
    read_function(target);
    set_image_address(64'h0000_0007_0000_2000);
    save_function(target);
    resume_function(target);

    step("DR-02: DEVICE_SAVE under full-rate port load, with function 9 SAVED and the others STOPPED before it");
    quiesce();
    background_traffic(100, 0, 1'b0);
    stop_all();
    set_image_address(64'h0000_0007_0000_3000);
    save_function(9);
    set_image_address(64'h0000_0007_0010_0000);
    accepted_before = accepted_requests[0] + accepted_requests[1] + accepted_requests[2] + accepted_requests[3];
    device_save();
    if (accepted_requests[0] + accepted_requests[1] + accepted_requests[2] + accepted_requests[3] - accepted_before < 200) begin
      fail("context port starved during the device save");
    end

    step("DEVICE_SAVE leaves every function SAVED, so that DISCARD of function 7 succeeds");
    check_function_states();
    discard_function(7);
    expect_function_state(7, FUNCTION_STOPPED);
    resume_all();
    function_traffic[target] = 1'b1;
    background_traffic(100, 30);
    wait_cycles(300);
  endtask

  // RUN: RANDOM MIX
  task automatic run_random();
    int chosen [6];
    bit has_image [64];
    int function_index;
    int choice;
    int queue;
    write_all_contexts();
    read_all(OP_READ_HANDLE);
    step("random: STOP, SAVE, DISCARD, RESUME, RESTORE and doorbells on six functions under port traffic and AXI back-pressure");
    /*verilator unroll_disable*/
    for (int index = 0; index < 6; index++) begin
      chosen[index] = 8 * index + int'($urandom % 8);
      function_traffic[chosen[index]] = 1'b0;
      has_image[chosen[index]] = 1'b0;
    end
    background_traffic(40 + int'($urandom % 60), int'($urandom % 40));
    aw_ready_percent = 30 + int'($urandom % 71);
    w_ready_percent = 30 + int'($urandom % 71);
    ar_ready_percent = 30 + int'($urandom % 71);
    r_valid_percent = 30 + int'($urandom % 71);
    b_delay_max = int'($urandom % 16);
    /*verilator unroll_disable*/
    for (int step = 0; step < 30; step++) begin
      function_index = chosen[$urandom % 6];
      set_image_address(64'h0000_0009_0000_0000 + 64'(function_index) * 64'h800);
      choice = $urandom % 4;
      case (function_state[function_index])
        FUNCTION_IDLE: begin
          if (choice == 0) command_run(CMD_SAVE, function_index, ERROR_BAD_STATE);
          else stop_function(function_index);
        end
        FUNCTION_STOPPED: begin
          if (choice == 0) begin
            queue = function_index * 16 + int'($urandom % 16);
            send_doorbell_to(queue);
            settle_records();
          end else if (choice == 1 && has_image[function_index]) begin
            restore_function(function_index);
          end else if (choice == 2) begin
            resume_function(function_index);
          end else begin
            settle_records();
            save_function(function_index);
            has_image[function_index] = 1'b1;
          end
        end
        default: begin
          if (choice == 0) begin
            send_doorbell_to(function_index * 16 + int'($urandom % 16));
            settle_records();
          end else if (choice == 1) begin
            discard_function(function_index);
          end else if (choice == 2) begin
            resume_function(function_index);
          end else begin
            settle_records();
            save_function(function_index);
          end
        end
      endcase
      wait_cycles(int'($urandom % 100));
    end
    /*verilator unroll_disable*/
    for (int index = 0; index < 6; index++) begin
      if (function_state[chosen[index]] != FUNCTION_IDLE) resume_function(chosen[index]);
      function_traffic[chosen[index]] = 1'b1;
    end
    wait_cycles(300);
  endtask

  // RUN PROCESSES
  // Each run is its own process, so that no single compiled routine holds every run.
  localparam int RUN_NAMES = 12;
  string run_names [RUN_NAMES] = '{"workload", "context", "function", "records", "shadow", "restore_errors", "axi", "core_reset", "apb_reset", "limits", "contention", "random"};
  int selected_run = -1;
  bit run_finished = 1'b0;

  initial begin
    wait (selected_run == 0);
    run_workload();
    run_finished = 1'b1;
  end

  initial begin
    wait (selected_run == 1);
    run_context();
    run_finished = 1'b1;
  end

  initial begin
    wait (selected_run == 2);
    run_function();
    run_finished = 1'b1;
  end

  initial begin
    wait (selected_run == 3);
    run_records();
    run_finished = 1'b1;
  end

  initial begin
    wait (selected_run == 4);
    run_shadow();
    run_finished = 1'b1;
  end

  initial begin
    wait (selected_run == 5);
    run_restore_errors();
    run_finished = 1'b1;
  end

  initial begin
    wait (selected_run == 6);
    run_axi();
    run_finished = 1'b1;
  end

  initial begin
    wait (selected_run == 7);
    run_core_reset();
    run_finished = 1'b1;
  end

  initial begin
    wait (selected_run == 8);
    run_apb_reset();
    run_finished = 1'b1;
  end

  initial begin
    wait (selected_run == 9);
    run_limits();
    run_finished = 1'b1;
  end

  initial begin
    wait (selected_run == 10);
    run_contention();
    run_finished = 1'b1;
  end

  initial begin
    wait (selected_run == 11);
    run_random();
    run_finished = 1'b1;
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_queue=%d", trace_queue));
    void'($value$plusargs("reserve_delay=%d", reserve_delay));
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d", test_name, seed));
    if (crc32c_text("123456789") != 32'hE306_9283) fail($sformatf("CRC-32C of the check string is %h", crc32c_text("123456789")));
    model_power_on();
    for (int slice = 0; slice < 4; slice++) begin
      last_written_local[slice] = -1;
      first_accept_after_reset[slice] = -1;
      accepted_requests[slice] = 0;
    end
    bring_up();
    /*verilator unroll_disable*/
    for (int index = 0; index < RUN_NAMES; index++) begin
      if (run_names[index] == test_name) selected_run = index;
    end
    if (selected_run < 0) begin
      fail($sformatf("unknown test %s", test_name));
    end else begin
      wait (run_finished);
    end
    traffic_on = 1'b0;
    quiesce();
    wait_axi_idle();
    check_protocol_errors();
    if (test_name == "workload") begin
      $display("FIGURE idle_start_ns %0d", idle_start_ns);
      $display("FIGURE idle_end_ns %0d", idle_end_ns);
      $display("FIGURE save_start_ns %0d", save_start_ns);
      $display("FIGURE save_end_ns %0d", save_end_ns);
      $display("FIGURE device_image_cycles %0d", device_image_cycles);
    end
    $display("FIGURE context_latency_cycles %0d", max_latency);
    note($sformatf("%0d requests accepted, %0d records delivered", accepted_requests[0] + accepted_requests[1]
      + accepted_requests[2] + accepted_requests[3], delivered_total));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
