// Four-state check that no control output of the synthesised top is unknown once both resets have acted.
`timescale 1ns/1ps
module qsr_xcheck_tb;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  always #0.5 core_clk = !core_clk;
  always #2.0 apb_clk = !apb_clk;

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
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [20:0]  scan_in = '0;

  initial begin
    for (int slice = 0; slice < 4; slice++) begin
      req_valid[slice] = 1'b0;
      req_op[slice] = '0;
      req_queue[slice] = '0;
      req_data[slice] = '0;
      record_ready[slice] = 1'b0;
    end
  end

  // CONTROL OUTPUTS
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
  logic [20:0]  scan_out;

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

  // CHECK
  int unknown = 0;

  task automatic check(string name, logic [3:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) $display("xcheck: %s is %b at %0t", name, value, $time);
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Both resets are held for more than 16 cycles of their clocks
    if (!$test$plusargs("no_core_reset")) begin
      core_rst_n = 1'b0;
    end else begin
      core_rst_n = 1'bx;
    end
    apb_rst_n = 1'b0;
    repeat (24) @(posedge apb_clk);
    @(negedge core_clk);
    if (!$test$plusargs("no_core_reset")) core_rst_n = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;

    // Synchronisers and the distribution register take a few cycles of each clock
    repeat (8) @(posedge apb_clk);

    repeat (400) begin
      @(negedge core_clk);
      for (int slice = 0; slice < 4; slice++) begin
        check($sformatf("ctx%0d_req_ready", slice), {3'd0, req_ready[slice]});
        check($sformatf("ctx%0d_rsp_valid", slice), {3'd0, rsp_valid[slice]});
        check($sformatf("ctx%0d_record_valid", slice), {3'd0, record_valid[slice]});
      end
      check("doorbell_ready", doorbell_ready);
      check("completion_ready", completion_ready);
      check("m_axi_awvalid", {3'd0, m_axi_awvalid});
      check("m_axi_wvalid", {3'd0, m_axi_wvalid});
      check("m_axi_wlast", {3'd0, m_axi_wlast});
      check("m_axi_bready", {3'd0, m_axi_bready});
      check("m_axi_arvalid", {3'd0, m_axi_arvalid});
      check("m_axi_rready", {3'd0, m_axi_rready});
      check("apb_pready", {3'd0, apb_pready});
      check("apb_pslverr", {3'd0, apb_pslverr});
      check("apb_irq", {3'd0, apb_irq});
    end

    if (unknown == 0) $display("XCHECK PASS: no control output unknown in 400 core cycles after reset");
    else $display("XCHECK FAIL: %0d unknown control output samples", unknown);
    $finish;
  end

endmodule
