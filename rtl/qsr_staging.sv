// Staging buffer of 64 beats, used as a first-in first-out queue.
module qsr_staging (
  input  logic         clk,
  input  logic         reset,
  input  logic         flush,

  // WRITE SIDE
  input  logic         write_valid,
  input  logic [511:0] write_data,
  output logic         write_room,

  // READ SIDE
  input  logic         read_run,
  input  logic         read_accept,
  output logic         read_valid,
  output logic [511:0] read_data
);

  // Room is kept for the beats that the merge and the read channel have in flight
  localparam logic [6:0] ROOM_LIMIT = 7'd58;

  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] count;
  logic [6:0] count_next;
  logic       read_pending;
  logic       accepted;
  logic       issue;
  logic [5:0] read_address;

  // READ ISSUE
  // The word under read is only consumed when the reader accepts it, otherwise it is read again
  assign accepted = read_pending & read_accept;
  assign issue = read_run & ((count > 7'd1) | ((count == 7'd1) & !accepted));
  assign read_address = accepted ? read_pointer + 6'd1 : read_pointer;
  assign count_next = count + {6'd0, write_valid} - {6'd0, accepted};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      read_pending <= 1'b0;
      write_room <= 1'b0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      read_pending <= 1'b0;
      write_room <= 1'b1;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (accepted) begin
        read_pointer <= read_pointer + 6'd1;
      end
      count <= count_next;
      read_pending <= issue;
      write_room <= (count_next <= ROOM_LIMIT);
    end
  end

  assign read_valid = read_pending;

  // MACROS
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    qsr_regfile_64x64 u_regfile (
      .clk           (clk),
      .write_enable  (write_valid),
      .write_address (write_pointer),
      .write_data    (write_data[64*lane +: 64]),
      .read_enable   (issue),
      .read_address  (read_address),
      .read_data     (read_data[64*lane +: 64])
    );
  end

endmodule
