// AXI4 master for image writes and reads, with the beat CRC on the user signals.
module qsr_axi_master (
  input  logic         clk,
  input  logic         reset,
  input  logic         bus_reset,        // reset of both domains together

  // WRITE ADDRESS
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [3:0]   m_axi_awid,
  output logic [63:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,

  // WRITE DATA
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [511:0] m_axi_wdata,
  output logic         m_axi_wlast,
  output logic [31:0]  m_axi_wuser,

  // WRITE RESPONSE
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp,

  // READ ADDRESS
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [3:0]   m_axi_arid,
  output logic [63:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,

  // READ DATA
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [511:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic [31:0]  m_axi_ruser,

  // COMMANDS
  input  logic         clear_error,
  input  logic         write_start,
  input  logic [63:6]  write_address,
  input  logic [9:0]   write_beats,
  input  logic         write_abort,
  input  logic         read_start,
  input  logic [63:6]  read_address,
  input  logic [9:0]   read_beats,
  input  logic         read_discard,
  output logic         write_busy,
  output logic         read_busy,
  output logic         axi_error,
  output logic         pending,

  // WRITE BEATS FROM STAGING
  input  logic         source_valid,
  input  logic [511:0] source_data,
  output logic         source_accept,
  output logic         crc_load,
  input  logic [31:0]  crc_value,

  // READ BEATS
  input  logic         read_room,
  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic [31:0]  beat_user
);

  // CRC-32C of 64 zero bytes, sent with the zero beats that complete a granted burst
  localparam logic [31:0] ZERO_BEAT_CRC = 32'h03C8_EB67;

  logic [63:6]  aw_next;
  logic [9:0]   aw_left;
  logic [6:0]   aw_room;
  logic [6:0]   aw_length;
  logic         aw_load;
  logic         aw_handshake;
  logic         write_stopped;

  logic [63:6]  ar_next;
  logic [9:0]   ar_left;
  logic [6:0]   ar_room;
  logic [6:0]   ar_length;
  logic         ar_load;
  logic         ar_handshake;
  logic         read_drop;

  logic [9:0]   write_owed;
  logic [4:0]   response_owed;
  logic [9:0]   read_owed;
  logic [5:0]   transfer_position;
  logic [9:0]   transfer_left;
  logic [9:0]   granted_left;
  logic [5:0]   load_position;
  logic [9:0]   load_left;
  logic         drain;

  logic         stage_valid;
  logic [511:0] stage_data;
  logic         output_free;
  logic         move;
  logic         drain_load;
  logic         write_transfer;

  logic         skid_valid;
  logic [511:0] skid_data;
  logic [31:0]  skid_user;
  logic         skid_last;
  logic         move_last;

  logic         response_seen;
  logic         response_ready_seen;
  logic         response_valid;
  logic [1:0]   response_code;
  logic         read_seen;
  logic         read_ready_seen;
  logic         read_valid;
  logic [1:0]   read_code;

  assign m_axi_awid = '0;
  assign m_axi_arid = '0;

  // WRITE ADDRESS
  // A burst ends at the next 4 KB boundary or at the end of the image
  assign aw_room = 7'd64 - {1'b0, aw_next[11:6]};
  assign aw_length = (aw_left < {3'd0, aw_room}) ? aw_left[6:0] : aw_room;
  // Bursts are granted at most two ahead of the data, which keeps the zero beats after a reset few.
  // A burst is loaded only into an empty address register, so that awready steers awvalid alone;
  // the idle cycle between two bursts of up to 64 beats costs no data rate.
  assign aw_load = !reset & !m_axi_awvalid & (aw_left != 10'd0) & !write_stopped & (granted_left < 10'd128);
  assign aw_handshake = m_axi_awvalid & m_axi_awready;

  always_ff @(posedge clk) begin
    if (reset) begin
      aw_left <= '0;
      write_stopped <= 1'b0;
    end else begin
      if (write_start) begin
        aw_next <= write_address[63:6];
        aw_left <= write_beats;
        write_stopped <= 1'b0;
      end else if (aw_load) begin
        aw_next <= aw_next + 58'(aw_length);
        aw_left <= aw_left - 10'(aw_length);
      end
      if (write_abort) begin
        write_stopped <= 1'b1;
      end
    end
  end

  // An offer stays through a reset of the core alone until it is taken, as AXI requires
  always_ff @(posedge clk) begin
    if (bus_reset) begin
      m_axi_awvalid <= 1'b0;
    end else if (aw_load) begin
      m_axi_awvalid <= 1'b1;
    end else if (aw_handshake) begin
      m_axi_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      m_axi_awaddr <= {aw_next, 6'd0};
      m_axi_awlen <= 8'(aw_length - 7'd1);
    end
  end

  // READ ADDRESS
  assign ar_room = 7'd64 - {1'b0, ar_next[11:6]};
  assign ar_length = (ar_left < {3'd0, ar_room}) ? ar_left[6:0] : ar_room;
  assign ar_load = !reset & !m_axi_arvalid & (ar_left != 10'd0) & !read_drop;
  assign ar_handshake = m_axi_arvalid & m_axi_arready;

  always_ff @(posedge clk) begin
    if (reset) begin
      ar_left <= '0;
      read_drop <= 1'b1;
      m_axi_rready <= 1'b0;
      m_axi_bready <= 1'b0;
    end else begin
      if (read_start) begin
        ar_next <= read_address[63:6];
        ar_left <= read_beats;
        read_drop <= 1'b0;
      end else if (ar_load) begin
        ar_next <= ar_next + 58'(ar_length);
        ar_left <= ar_left - 10'(ar_length);
      end
      if (read_discard) begin
        read_drop <= 1'b1;
      end
      m_axi_rready <= read_drop | read_room;
      m_axi_bready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_reset) begin
      m_axi_arvalid <= 1'b0;
    end else if (ar_load) begin
      m_axi_arvalid <= 1'b1;
    end else if (ar_handshake) begin
      m_axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      m_axi_araddr <= {ar_next, 6'd0};
      m_axi_arlen <= 8'(ar_length - 7'd1);
    end
  end

  // BUS BOOKKEEPING
  // These counters and the pending flag survive a reset of the core alone, so that granted bursts still complete
  assign write_transfer = m_axi_wvalid & m_axi_wready;

  always_ff @(posedge clk) begin
    if (bus_reset) begin
      write_owed <= '0;
      response_owed <= '0;
      read_owed <= '0;
      transfer_position <= '0;
      transfer_left <= '0;
      response_ready_seen <= 1'b0;
      read_ready_seen <= 1'b0;
      pending <= 1'b0;
    end else begin
      write_owed <= write_owed + (aw_handshake ? 10'(m_axi_awlen) + 10'd1 : 10'd0) - {9'd0, write_transfer};
      response_owed <= response_owed + {4'd0, aw_handshake} - {4'd0, response_valid};
      read_owed <= read_owed + (ar_handshake ? 10'(m_axi_arlen) + 10'd1 : 10'd0) - {9'd0, read_valid};
      if (write_start) begin
        transfer_position <= write_address[11:6];
        transfer_left <= write_beats;
      end else if (write_transfer) begin
        transfer_position <= transfer_position + 6'd1;
        transfer_left <= transfer_left - 10'd1;
      end
      response_ready_seen <= m_axi_bready;
      read_ready_seen <= m_axi_rready;
      pending <= ((aw_left != 10'd0) & !write_stopped) | m_axi_awvalid | (write_owed != 10'd0) | (response_owed != 5'd0) | m_axi_wvalid
               | ((ar_left != 10'd0) & !read_drop) | m_axi_arvalid | (read_owed != 10'd0) | read_valid | response_valid;
    end
  end

  // RESPONSE AND READ PORT REGISTERS
  // bvalid, rvalid and their codes are captured in every cycle, and the transfer is decided after
  // the capture from the ready that was driven in that cycle.
  always_ff @(posedge clk) begin
    response_seen <= m_axi_bvalid;
    response_code <= m_axi_bresp;
    read_seen <= m_axi_rvalid;
    read_code <= m_axi_rresp;
  end

  assign response_valid = response_seen & response_ready_seen;
  assign read_valid = read_seen & read_ready_seen;

  always_ff @(posedge clk) begin
    // The beat registers load whenever a beat could be passed on, so that
    // m_axi_rvalid drives no enable of 544 flops
    if (m_axi_rready & (!read_drop | read_start)) begin
      beat_data <= m_axi_rdata;
      beat_user <= m_axi_ruser;
    end
  end

  assign beat_valid = read_valid & !read_drop;

  // WRITE DATA
  // A skid register behind the W output takes every moved beat, so that wready steers only the
  // output register, skid_valid and the transfer counts. A beat moves from the stage while the
  // skid is empty, and waits in the skid when the output did not empty in the same cycle.
  assign output_free = !m_axi_wvalid | m_axi_wready;
  assign move = !drain & stage_valid & !skid_valid & (granted_left != 10'd0);
  assign move_last = (load_position == 6'd63) | (load_left == 10'd1);
  assign source_accept = !drain & source_valid & (!stage_valid | move);
  assign crc_load = source_accept;
  assign drain_load = drain & !m_axi_wvalid & (write_owed != 10'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      drain <= 1'b1;
      stage_valid <= 1'b0;
      granted_left <= '0;
    end else begin
      if (write_start) begin
        drain <= 1'b0;
        load_position <= write_address[11:6];
        load_left <= write_beats;
      end else if (move) begin
        load_position <= load_position + 6'd1;
        load_left <= load_left - 10'd1;
      end
      if (write_abort) begin
        drain <= 1'b1;
      end
      if (write_start) begin
        granted_left <= '0;
      end else begin
        granted_left <= granted_left + (aw_handshake ? 10'(m_axi_awlen) + 10'd1 : 10'd0) - {9'd0, move};
      end
      if (drain) begin
        stage_valid <= 1'b0;
      end else if (source_accept) begin
        stage_valid <= 1'b1;
      end else if (move) begin
        stage_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (source_accept) begin
      stage_data <= source_data;
    end
  end

  // SKID REGISTER
  // A beat left in the skid at an abort is dropped, and the drain sends a zero beat in its place
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else if (drain | output_free) begin
      skid_valid <= 1'b0;
    end else if (move) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      skid_data <= stage_data;
      skid_user <= crc_value;
      skid_last <= move_last;
    end
  end

  // W OUTPUT REGISTER
  // A beat offered before a reset of the core alone stays until it is taken, and no beat is
  // offered in the reset. The owed beats after it are zero beats from the drain.
  always_ff @(posedge clk) begin
    if (bus_reset) begin
      m_axi_wvalid <= 1'b0;
    end else if (output_free) begin
      m_axi_wvalid <= !reset & ((skid_valid & !drain) | move | drain_load);
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        m_axi_wdata <= skid_data;
        m_axi_wuser <= skid_user;
      end else if (move) begin
        m_axi_wdata <= stage_data;
        m_axi_wuser <= crc_value;
      end else if (drain_load) begin
        m_axi_wdata <= '0;
        m_axi_wuser <= ZERO_BEAT_CRC;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bus_reset) begin
      m_axi_wlast <= 1'b0;
    end else if (output_free) begin
      if (skid_valid) begin
        m_axi_wlast <= skid_last;
      end else if (move) begin
        m_axi_wlast <= move_last;
      end else if (drain_load) begin
        m_axi_wlast <= (transfer_position == 6'd63) | (transfer_left == 10'd1);
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      axi_error <= 1'b0;
      write_busy <= 1'b0;
      read_busy <= 1'b0;
    end else begin
      if (clear_error) begin
        axi_error <= 1'b0;
      end else if ((response_valid & (response_code != 2'd0)) | (read_valid & (read_code != 2'd0))) begin
        axi_error <= 1'b1;
      end
      write_busy <= write_start | ((aw_left != 10'd0) & !write_stopped) | m_axi_awvalid | (write_owed != 10'd0) | (response_owed != 5'd0) | m_axi_wvalid;
      read_busy <= read_start | ((ar_left != 10'd0) & !read_drop) | m_axi_arvalid | (read_owed != 10'd0) | read_valid;
    end
  end

endmodule
