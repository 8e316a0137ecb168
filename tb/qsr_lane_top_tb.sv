// Top bench with stray halves forced onto slice 0's save and restore lanes.
`timescale 1ns/1ps

module qsr_lane_top_tb;

  // The whole top bench runs as usual, and its own image and context checks judge the result. Each stray half is
  // forced on the receiver's side of the lane while the real sender is shown a low ready, so that the sender holds
  // its own half and none of its transfers is lost.
  qsr_tb bench ();

  // INSERTION PLAN
  // Per lane: a high half first after reset, a high half after a complete beat, and a low half after a complete
  // beat that the sender's next low half must replace.
  localparam int STRAYS = 3;

  bit           save_forced = 1'b0;
  bit           save_high = 1'b0;
  logic [255:0] save_data = '0;
  bit           restore_forced = 1'b0;
  bit           restore_high = 1'b0;
  logic [255:0] restore_data = '0;
  int           save_strays = 0;
  int           restore_strays = 0;

  function automatic logic [255:0] random_256();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic bit stray_high(int index);
    return index < 2;
  endfunction

  // LANE MULTIPLEXERS
  // Every lane signal is a register output, so the lane nets are forced again just after each rising edge, to the
  // real sender's value unless a stray is on. Verilator takes a force's value once, and a released net keeps its
  // forced value until its driver next changes, so neither a continuous force nor a release can be used.
  always @(posedge bench.core_clk) begin
    #0.05;
    force bench.dut.save_valid[0] = save_forced | bench.dut.u_slice0.save_valid;
    force bench.dut.save_half[0] = save_forced ? save_high : bench.dut.u_slice0.save_half;
    force bench.dut.save_data[255:0] = save_forced ? save_data : bench.dut.u_slice0.save_data;
    force bench.dut.u_slice0.save_ready = !save_forced & bench.dut.save_ready[0];
    force bench.dut.u_slice0.restore_valid = restore_forced | bench.dut.restore_valid[0];
    force bench.dut.u_slice0.restore_half = restore_forced ? restore_high : bench.dut.restore_half[0];
    force bench.dut.u_slice0.restore_data = restore_forced ? restore_data : bench.dut.restore_data[255:0];
    force bench.dut.restore_ready[0] = !restore_forced & bench.dut.u_slice0.restore_ready;
  end

  // SAVE LANE
  // The merge stage is the receiver and slice 0 the sender. Outputs are read at the falling edge, and a stray is set
  // just after the rising edge, before the forces are applied.
  initial begin : save_lane
    bit taken;
    bit arm;
    if (!$test$plusargs("no_strays")) begin
      wait (bench.core_rst_n);
      @(posedge bench.core_clk);
      #0.02;
      save_high = 1'b1;
      save_data = random_256();
      save_forced = 1'b1;
      forever begin
        @(negedge bench.core_clk);
        taken = save_forced && bench.dut.save_ready[0];
        arm = !save_forced && bench.dut.u_slice0.save_valid && bench.dut.u_slice0.save_ready && bench.dut.u_slice0.save_half
          && save_strays < STRAYS;
        @(posedge bench.core_clk);
        #0.02;
        if (taken) begin
          save_forced = 1'b0;
          bench.note($sformatf("save lane: stray %0s half %0d taken by the top", stray_high(save_strays) ? "high" : "low",
            save_strays));
          save_strays++;
        end else if (arm) begin
          save_high = stray_high(save_strays);
          save_data = random_256();
          save_forced = 1'b1;
        end
      end
    end
  end

  // RESTORE LANE
  // Slice 0 is the receiver and the merge stage the sender.
  initial begin : restore_lane
    bit taken;
    bit arm;
    if (!$test$plusargs("no_strays")) begin
      wait (bench.core_rst_n);
      @(posedge bench.core_clk);
      #0.02;
      restore_high = 1'b1;
      restore_data = random_256();
      restore_forced = 1'b1;
      forever begin
        @(negedge bench.core_clk);
        taken = restore_forced && bench.dut.u_slice0.restore_ready;
        arm = !restore_forced && bench.dut.restore_valid[0] && bench.dut.restore_ready[0] && bench.dut.restore_half[0]
          && restore_strays < STRAYS;
        @(posedge bench.core_clk);
        #0.02;
        if (taken) begin
          restore_forced = 1'b0;
          bench.note($sformatf("restore lane: stray %0s half %0d taken by slice 0", stray_high(restore_strays) ? "high" : "low",
            restore_strays));
          restore_strays++;
        end else if (arm) begin
          restore_high = stray_high(restore_strays);
          restore_data = random_256();
          restore_forced = 1'b1;
        end
      end
    end
  end

  // Every stray must have been taken before the bench ends, or the run proves nothing.
  final begin
    if (!$test$plusargs("no_strays")) begin
      if (save_strays < STRAYS) $display("BENCH FAIL save lane: %0d of %0d stray halves taken", save_strays, STRAYS);
      if (restore_strays < STRAYS) $display("BENCH FAIL restore lane: %0d of %0d stray halves taken", restore_strays, STRAYS);
      $display("lane strays: save %0d, restore %0d", save_strays, restore_strays);
    end
  end

endmodule
