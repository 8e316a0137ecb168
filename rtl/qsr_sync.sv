// Two-flop synchroniser for one bit.
module qsr_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage1;
  logic stage2;

  // Both stages carry no reset, so a reset can pass through them as data
  always_ff @(posedge clk) begin
    stage1 <= data_in;
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
