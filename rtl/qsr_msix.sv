// MSI-X table of 256 vectors of 128 bits in two single-port memories.
module qsr_msix (
  input  logic         clk,
  input  logic         reset,

  // REGISTER ACCESS
  input  logic         access_read,
  input  logic         access_write,
  input  logic [7:0]   access_index,
  input  logic [127:0] access_write_data,
  output logic [127:0] access_read_data,
  output logic         access_done,

  // STREAM CONTROL
  input  logic         stream_start,
  input  logic         stream_restore,
  input  logic [7:0]   stream_first_vector,
  input  logic [6:0]   stream_beats,
  output logic         stream_busy,

  // SAVE BEATS
  output logic         save_valid,
  output logic [511:0] save_data,
  input  logic         save_take,

  // RESTORE BEATS
  input  logic         restore_valid,
  input  logic [511:0] restore_data,
  output logic         restore_ready
);

  logic [6:0]   beats_left;
  logic         restore_mode;
  logic [7:0]   vector;
  logic         fill_active;
  logic [1:0]   fill_slot;
  logic         capture_valid;
  logic [1:0]   capture_slot;
  logic         write_active;
  logic [1:0]   write_slot;
  logic         access_capture;
  logic [511:0] beat;
  logic         beat_valid;
  logic         fill_start;
  logic         fill_issue;
  logic         beat_load;

  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [127:0] ram_write_data;
  logic [127:0] ram_read_data;

  // SAVE FILL
  // A fill starts in the cycle the merge takes the beat, so one beat is ready every five cycles
  assign fill_start = !restore_mode & (beats_left != 7'd0) & !fill_active & !capture_valid & (!beat_valid | save_take);
  assign fill_issue = fill_start | fill_active;

  // RESTORE WRITE
  assign restore_ready = restore_mode & !write_active;
  assign beat_load = restore_valid & restore_ready;

  // MEMORY PORT
  always_comb begin
    ram_enable = fill_issue | write_active | access_read | access_write;
    ram_write = write_active | access_write;
    ram_address = vector;
    ram_write_data = beat[128*write_slot +: 128];
    if (access_read | access_write) begin
      ram_address = access_index;
      ram_write_data = access_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beats_left <= '0;
      restore_mode <= 1'b0;
      fill_active <= 1'b0;
      fill_slot <= '0;
      capture_valid <= 1'b0;
      write_active <= 1'b0;
      write_slot <= '0;
      beat_valid <= 1'b0;
      access_capture <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_capture <= access_read;
      access_done <= access_write | access_capture;
      capture_valid <= fill_issue;
      capture_slot <= fill_slot;

      if (stream_start) begin
        beats_left <= stream_beats;
        restore_mode <= stream_restore;
        vector <= stream_first_vector;
        beat_valid <= 1'b0;
      end

      if (fill_issue) begin
        vector <= vector + 8'd1;
        fill_slot <= fill_slot + 2'd1;
        fill_active <= (fill_slot != 2'd3);
      end
      if (fill_start) begin
        beats_left <= beats_left - 7'd1;
      end

      if (save_take) begin
        beat_valid <= 1'b0;
      end
      if (capture_valid & (capture_slot == 2'd3)) begin
        beat_valid <= 1'b1;
      end

      if (beat_load) begin
        write_active <= 1'b1;
        write_slot <= '0;
      end
      if (write_active) begin
        vector <= vector + 8'd1;
        write_slot <= write_slot + 2'd1;
        write_active <= (write_slot != 2'd3);
      end
    end
  end

  // BEAT REGISTER
  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat <= restore_data;
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (capture_valid & (capture_slot == 2'(slot))) begin
        beat[128*slot +: 128] <= ram_read_data;
      end
    end
    if (access_capture) begin
      access_read_data <= ram_read_data;
    end
  end

  assign save_valid = beat_valid;
  assign save_data = beat;
  assign stream_busy = fill_active | capture_valid | write_active | beat_valid | ((beats_left != 7'd0) & !restore_mode);

  // MEMORIES
  qsr_ram_256x64 u_ram_low (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[63:0]),
    .read_data  (ram_read_data[63:0])
  );

  qsr_ram_256x64 u_ram_high (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[127:64]),
    .read_data  (ram_read_data[127:64])
  );

endmodule
