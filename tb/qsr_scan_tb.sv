// Scan shift through every chain of the placed or final top, slices included.
`timescale 1ns/1ps
module qsr_scan_tb;

  localparam int CHAINS = 21;
  localparam int MAX_PATTERN = 4096;
  localparam int MAX_CYCLES = 16384;
  localparam real HALF_PERIOD = 5.0;    // ns, 100 MHz shift clock

  // CLOCKS, RESETS AND TEST CONTROLS
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  // IDLE INPUTS
  logic         req_valid [4];
  logic [2:0]   req_op [4];
  logic [7:0]   req_queue [4];
  logic [127:0] req_data [4];
  logic         record_ready [4];

  logic         doorbell_valid = 1'b0;
  logic [9:0]   doorbell_queue = '0;
  logic [31:0]  doorbell_data = '0;
  logic         completion_valid = 1'b0;
  logic [9:0]   completion_queue = '0;
  logic [31:0]  completion_data = '0;
  logic         m_axi_awready = 1'b0;
  logic         m_axi_wready = 1'b0;
  logic         m_axi_bvalid = 1'b0;
  logic [3:0]   m_axi_bid = '0;
  logic [1:0]   m_axi_bresp = '0;
  logic         m_axi_arready = 1'b0;
  logic         m_axi_rvalid = 1'b0;
  logic [3:0]   m_axi_rid = '0;
  logic [511:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic [31:0]  m_axi_ruser = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [15:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;

  initial begin
    for (int slice = 0; slice < 4; slice++) begin
      req_valid[slice] = 1'b0;
      req_op[slice] = '0;
      req_queue[slice] = '0;
      req_data[slice] = '0;
      record_ready[slice] = 1'b0;
    end
  end

  // OUTPUTS
  logic         req_ready [4];
  logic         rsp_valid [4];
  logic [1:0]   rsp_status [4];
  logic [127:0] rsp_data [4];
  logic         record_valid [4];
  logic         record_kind [4];
  logic [7:0]   record_queue [4];
  logic [31:0]  record_data [4];
  logic [3:0]   doorbell_ready;
  logic [3:0]   completion_ready;
  logic         m_axi_awvalid;
  logic [3:0]   m_axi_awid;
  logic [63:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_wvalid;
  logic [511:0] m_axi_wdata;
  logic         m_axi_wlast;
  logic [31:0]  m_axi_wuser;
  logic         m_axi_bready;
  logic         m_axi_arvalid;
  logic [3:0]   m_axi_arid;
  logic [63:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_rready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  qsr_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .apb_clk           (apb_clk),
    .apb_rst_n         (apb_rst_n),
    .ctx0_req_valid    (req_valid[0]),
    .ctx0_req_ready    (req_ready[0]),
    .ctx0_req_op       (req_op[0]),
    .ctx0_req_queue    (req_queue[0]),
    .ctx0_req_data     (req_data[0]),
    .ctx0_rsp_valid    (rsp_valid[0]),
    .ctx0_rsp_status   (rsp_status[0]),
    .ctx0_rsp_data     (rsp_data[0]),
    .ctx0_record_valid (record_valid[0]),
    .ctx0_record_ready (record_ready[0]),
    .ctx0_record_kind  (record_kind[0]),
    .ctx0_record_queue (record_queue[0]),
    .ctx0_record_data  (record_data[0]),
    .ctx1_req_valid    (req_valid[1]),
    .ctx1_req_ready    (req_ready[1]),
    .ctx1_req_op       (req_op[1]),
    .ctx1_req_queue    (req_queue[1]),
    .ctx1_req_data     (req_data[1]),
    .ctx1_rsp_valid    (rsp_valid[1]),
    .ctx1_rsp_status   (rsp_status[1]),
    .ctx1_rsp_data     (rsp_data[1]),
    .ctx1_record_valid (record_valid[1]),
    .ctx1_record_ready (record_ready[1]),
    .ctx1_record_kind  (record_kind[1]),
    .ctx1_record_queue (record_queue[1]),
    .ctx1_record_data  (record_data[1]),
    .ctx2_req_valid    (req_valid[2]),
    .ctx2_req_ready    (req_ready[2]),
    .ctx2_req_op       (req_op[2]),
    .ctx2_req_queue    (req_queue[2]),
    .ctx2_req_data     (req_data[2]),
    .ctx2_rsp_valid    (rsp_valid[2]),
    .ctx2_rsp_status   (rsp_status[2]),
    .ctx2_rsp_data     (rsp_data[2]),
    .ctx2_record_valid (record_valid[2]),
    .ctx2_record_ready (record_ready[2]),
    .ctx2_record_kind  (record_kind[2]),
    .ctx2_record_queue (record_queue[2]),
    .ctx2_record_data  (record_data[2]),
    .ctx3_req_valid    (req_valid[3]),
    .ctx3_req_ready    (req_ready[3]),
    .ctx3_req_op       (req_op[3]),
    .ctx3_req_queue    (req_queue[3]),
    .ctx3_req_data     (req_data[3]),
    .ctx3_rsp_valid    (rsp_valid[3]),
    .ctx3_rsp_status   (rsp_status[3]),
    .ctx3_rsp_data     (rsp_data[3]),
    .ctx3_record_valid (record_valid[3]),
    .ctx3_record_ready (record_ready[3]),
    .ctx3_record_kind  (record_kind[3]),
    .ctx3_record_queue (record_queue[3]),
    .ctx3_record_data  (record_data[3]),
    .doorbell_valid    (doorbell_valid),
    .doorbell_ready    (doorbell_ready),
    .doorbell_queue    (doorbell_queue),
    .doorbell_data     (doorbell_data),
    .completion_valid  (completion_valid),
    .completion_ready  (completion_ready),
    .completion_queue  (completion_queue),
    .completion_data   (completion_data),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_awid        (m_axi_awid),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_wuser       (m_axi_wuser),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready),
    .m_axi_bid         (m_axi_bid),
    .m_axi_bresp       (m_axi_bresp),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_ruser       (m_axi_ruser),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .apb_irq           (apb_irq),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // CHAIN TABLE
  // One line a chain from the netlist trace: index, flops, inversion, clock (0 core_clk, 1 apb_clk)
  int chain_length [CHAINS];
  bit chain_inversion [CHAINS];
  int chain_clock [CHAINS];
  int flush_cycles = 64;
  int pattern_cycles = 256;

  task automatic read_chains();
    string path;
    int file;
    int index;
    int length;
    int inversion;
    int clock;
    bit seen [CHAINS];
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "SCAN SHIFT FAIL: no +chains= file");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN SHIFT FAIL: cannot open %s", path);
    while ($fscanf(file, "%d %d %d %d", index, length, inversion, clock) == 4) begin
      if (index < 0 || index >= CHAINS || length < 1 || clock < 0 || clock > 1)
        $fatal(1, "SCAN SHIFT FAIL: bad chain line %0d %0d %0d %0d", index, length, inversion, clock);
      chain_length[index] = length;
      chain_inversion[index] = inversion[0];
      chain_clock[index] = clock;
      seen[index] = 1'b1;
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!seen[chain]) $fatal(1, "SCAN SHIFT FAIL: chain %0d missing from %s", chain, path);
    end
  endtask

  // PATTERNS
  // Every chain gets its own pseudo-random word, so two chains crossed at the
  // ports show up. The first pattern bit is forced to 1 after a flush of
  // zeros, so a chain that is short by up to the flush length fails on the
  // cycle where the pattern arrives early.
  bit prbs [CHAINS][MAX_PATTERN];
  logic observed [CHAINS][MAX_CYCLES];

  task automatic make_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1d87_2b41 ^ (chain * 32'h9e37_79b9);
      for (int bit_index = 0; bit_index < pattern_cycles; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        prbs[chain][bit_index] = (bit_index == 0) ? 1'b1 : state[0];
      end
    end
  endtask

  function automatic bit stimulus(int chain, int cycle);
    if (cycle < flush_cycles || cycle >= flush_cycles + pattern_cycles) return 1'b0;
    return prbs[chain][cycle - flush_cycles];
  endfunction

  // SHIFT
  // One clock domain at a time with the other clock stopped, so a flop of
  // the wrong domain on a chain breaks it. Inputs change and outputs are
  // sampled half a period away from the rising edge.
  int failures = 0;
  int failed_chains = 0;
  int total_cycles = 0;

  task automatic shift(int clock);
    string name;
    int cycles;
    int longest;
    int errors [CHAINS];
    logic expected;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      if (chain_clock[chain] == clock && chain_length[chain] > longest) longest = chain_length[chain];
    end
    if (longest == 0) return;
    name = clock ? "apb_clk" : "core_clk";
    cycles = flush_cycles + pattern_cycles + longest;
    if (cycles > MAX_CYCLES) $fatal(1, "SCAN SHIFT FAIL: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (chain_clock[chain] == clock) ? stimulus(chain, cycle) : 1'b0;
      end
      #(HALF_PERIOD);
      if (clock == 0) core_clk = 1'b1;
      else apb_clk = 1'b1;
      #(HALF_PERIOD);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_clock[chain] != clock) continue;
        observed[chain][cycle] = scan_out[chain];
        if (cycle < chain_length[chain] - 1) continue;
        expected = stimulus(chain, cycle - chain_length[chain] + 1) ^ chain_inversion[chain];
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= 3)
            $display("scan_shift: chain %0d cycle %0d scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
        end
      end
      core_clk = 1'b0;
      apb_clk = 1'b0;
      if (cycle % 500 == 499) begin
        $display("scan_shift: %s cycle %0d of %0d", name, cycle + 1, cycles);
        $fflush();
      end
    end
    total_cycles += cycles;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_clock[chain] != clock) continue;
      if (errors[chain] == 0) begin
        $display("scan_shift: chain %0d on %s: %0d flops, inversion %0d, %0d pattern bits back after exactly %0d cycles",
                 chain, name, chain_length[chain], chain_inversion[chain], pattern_cycles, chain_length[chain]);
      end else begin
        failures += errors[chain];
        failed_chains++;
        $display("scan_shift: chain %0d on %s: %0d mismatches over %0d checked cycles, %s",
                 chain, name, errors[chain], cycles - chain_length[chain] + 1, diagnose(chain, cycles));
      end
    end
  endtask

  // DIAGNOSIS
  // The shortest length and inversion that the returned pattern fits, over
  // at least 32 of its bits. Written without early exits from the loops,
  // which crash Icarus 13 in a function that returns a string.
  function automatic string diagnose(int chain, int cycles);
    int found_length;
    int found_inversion;
    bit fits;
    int cycle;
    found_length = 0;
    found_inversion = 0;
    for (int length = 1; length <= cycles - flush_cycles - 31 && found_length == 0; length++) begin
      for (int inversion = 0; inversion < 2 && found_length == 0; inversion++) begin
        fits = 1'b1;
        for (int bit_index = 0; bit_index < pattern_cycles && fits; bit_index++) begin
          cycle = flush_cycles + bit_index + length - 1;
          if (cycle < cycles && observed[chain][cycle] !== (prbs[chain][bit_index] ^ inversion[0])) fits = 1'b0;
        end
        if (fits) begin
          found_length = length;
          found_inversion = inversion;
        end
      end
    end
    if (found_length == 0) return "the pattern fits no length";
    return $sformatf("the pattern fits %0d stages with inversion %0d against %0d expected",
                     found_length, found_inversion, chain_length[chain]);
  endfunction

  // RUN
  initial begin
    int timeout_cycles;
    read_chains();
    void'($value$plusargs("flush=%d", flush_cycles));
    void'($value$plusargs("pattern=%d", pattern_cycles));
    if (pattern_cycles < 32 || pattern_cycles > MAX_PATTERN || flush_cycles < 1)
      $fatal(1, "SCAN SHIFT FAIL: pattern %0d or flush %0d out of range", pattern_cycles, flush_cycles);
    make_patterns();

    // Controls settle for a few cycles before the first shift edge
    #(20 * HALF_PERIOD);

    shift(0);
    shift(1);

    if (failed_chains == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles at 100 MHz", CHAINS, total_cycles);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains, %0d mismatches", failed_chains, CHAINS, failures);
    $finish;
  end

endmodule
