// CRC-32C of one 512-bit beat in two pipeline stages.
module qsr_crc (
  input  logic         clk,
  input  logic         reset,
  input  logic         clock_enable,
  input  logic         scan_en,
  input  logic         load,
  input  logic [511:0] data_in,
  output logic [31:0]  crc,

  // RESTORE CHECK
  input  logic         check,
  input  logic [31:0]  expected,
  input  logic         clear_error,
  output logic         crc_error
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F6_3B78;

  // CRC-32C of 64 zero bytes, the part of the result that the initial value and final XOR give
  localparam logic [31:0] ZERO_BEAT_CRC = 32'h03C8_EB67;

  // Column i is the remainder that a single one in bit i leaves after the whole beat
  function automatic logic [512*32-1:0] crc_columns();
    logic [512*32-1:0] columns;
    logic [31:0] remainder;
    remainder = POLYNOMIAL;
    for (int bit_index = 511; bit_index >= 0; bit_index--) begin
      columns[bit_index*32 +: 32] = remainder;
      remainder = (remainder >> 1) ^ (POLYNOMIAL & {32{remainder[0]}});
    end
    return columns;
  endfunction

  localparam logic [512*32-1:0] COLUMNS = crc_columns();

  logic [7:0][31:0] column_partial;
  logic             control_clock;
  logic             check_pending;
  logic [31:0]      expected_q;

  // STAGE 1: ONE PARTIAL FOR EACH 64-BIT COLUMN
  for (genvar column = 0; column < 8; column++) begin : g_column
    logic        column_clock;
    logic [31:0] column_sum;
    logic [31:0] partial;

    qsr_clock_gate u_gate (
      .clk         (clk),
      .enable      (clock_enable | reset),
      .test_enable (scan_en),
      .gated_clk   (column_clock)
    );

    always_comb begin
      column_sum = '0;
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        column_sum = column_sum ^ (COLUMNS[(64*column+bit_index)*32 +: 32] & {32{data_in[64*column+bit_index]}});
      end
    end

    always_ff @(posedge column_clock) begin
      if (load) begin
        partial <= column_sum;
      end
    end

    assign column_partial[column] = partial;
  end

  // STAGE 2: FOLD
  always_comb begin
    crc = ZERO_BEAT_CRC;
    for (int column = 0; column < 8; column++) begin
      crc = crc ^ column_partial[column];
    end
  end

  // RESTORE CHECK
  qsr_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (clock_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (reset) begin
      check_pending <= 1'b0;
      crc_error <= 1'b0;
    end else begin
      check_pending <= check;
      if (clear_error) begin
        crc_error <= 1'b0;
      end else if (check_pending & (crc != expected_q)) begin
        crc_error <= 1'b1;
      end
    end
  end

  always_ff @(posedge control_clock) begin
    if (check) begin
      expected_q <= expected;
    end
  end

endmodule
