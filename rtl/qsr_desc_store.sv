// Descriptor store of 256 in-flight handles in one macro.
module qsr_desc_store (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // S1 DECISION
  input  logic        request_active,
  input  logic        request_enable,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [63:0] request_data,

  output logic [63:0] read_data
);

  // S1 MACRO CONTROLS
  logic        enable;
  logic        write;
  logic [7:0]  address;
  logic [63:0] write_data;
  logic        control_clk;

  qsr_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (reset | request_active),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      write <= 1'b0;
    end else begin
      enable <= request_enable;
      write <= request_write;
    end
  end

  always_ff @(posedge control_clk) begin
    address <= request_address;
    write_data <= request_data;
  end

  // S2 MACRO
  logic [63:0] macro_data;
  logic        s2_read;

  qsr_ram_256x64 u_ram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (macro_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_read <= 1'b0;
    end else begin
      s2_read <= enable & !write;
    end
  end

  // S3 READ REGISTER
  logic read_clk;

  qsr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reset | s2_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

endmodule
