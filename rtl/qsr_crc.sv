// CRC-32C of one 512-bit beat in two pipeline stages.
module qsr_crc (
  input  logic         clk,
  input  logic         reset,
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

  logic [7:0][31:0] chunk_sum;
  logic [7:0][31:0] partial;
  logic             check_pending;
  logic [31:0]      expected_q;

  // STAGE 1: EIGHT 64-BIT CHUNKS
  always_comb begin
    for (int chunk = 0; chunk < 8; chunk++) begin
      chunk_sum[chunk] = '0;
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        chunk_sum[chunk] = chunk_sum[chunk] ^ (COLUMNS[(64*chunk+bit_index)*32 +: 32] & {32{data_in[64*chunk+bit_index]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      partial <= chunk_sum;
    end
  end

  // STAGE 2: FOLD
  always_comb begin
    crc = ZERO_BEAT_CRC;
    for (int chunk = 0; chunk < 8; chunk++) begin
      crc = crc ^ partial[chunk];
    end
  end

  // RESTORE CHECK
  always_ff @(posedge clk) begin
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

  always_ff @(posedge clk) begin
    if (check) begin
      expected_q <= expected;
    end
  end

endmodule
