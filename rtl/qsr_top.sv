// Top level of the queue-context save and restore engine.
module qsr_top
  import qsr_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // CONTEXT PORT 0
  input  logic         ctx0_req_valid,
  output logic         ctx0_req_ready,
  input  logic [2:0]   ctx0_req_op,
  input  logic [7:0]   ctx0_req_queue,
  input  logic [127:0] ctx0_req_data,
  output logic         ctx0_rsp_valid,
  output logic [1:0]   ctx0_rsp_status,
  output logic [127:0] ctx0_rsp_data,
  output logic         ctx0_record_valid,
  input  logic         ctx0_record_ready,
  output logic         ctx0_record_kind,
  output logic [7:0]   ctx0_record_queue,
  output logic [31:0]  ctx0_record_data,

  // CONTEXT PORT 1
  input  logic         ctx1_req_valid,
  output logic         ctx1_req_ready,
  input  logic [2:0]   ctx1_req_op,
  input  logic [7:0]   ctx1_req_queue,
  input  logic [127:0] ctx1_req_data,
  output logic         ctx1_rsp_valid,
  output logic [1:0]   ctx1_rsp_status,
  output logic [127:0] ctx1_rsp_data,
  output logic         ctx1_record_valid,
  input  logic         ctx1_record_ready,
  output logic         ctx1_record_kind,
  output logic [7:0]   ctx1_record_queue,
  output logic [31:0]  ctx1_record_data,

  // CONTEXT PORT 2
  input  logic         ctx2_req_valid,
  output logic         ctx2_req_ready,
  input  logic [2:0]   ctx2_req_op,
  input  logic [7:0]   ctx2_req_queue,
  input  logic [127:0] ctx2_req_data,
  output logic         ctx2_rsp_valid,
  output logic [1:0]   ctx2_rsp_status,
  output logic [127:0] ctx2_rsp_data,
  output logic         ctx2_record_valid,
  input  logic         ctx2_record_ready,
  output logic         ctx2_record_kind,
  output logic [7:0]   ctx2_record_queue,
  output logic [31:0]  ctx2_record_data,

  // CONTEXT PORT 3
  input  logic         ctx3_req_valid,
  output logic         ctx3_req_ready,
  input  logic [2:0]   ctx3_req_op,
  input  logic [7:0]   ctx3_req_queue,
  input  logic [127:0] ctx3_req_data,
  output logic         ctx3_rsp_valid,
  output logic [1:0]   ctx3_rsp_status,
  output logic [127:0] ctx3_rsp_data,
  output logic         ctx3_record_valid,
  input  logic         ctx3_record_ready,
  output logic         ctx3_record_kind,
  output logic [7:0]   ctx3_record_queue,
  output logic [31:0]  ctx3_record_data,

  // DOORBELLS
  input  logic         doorbell_valid,
  output logic [3:0]   doorbell_ready,
  input  logic [9:0]   doorbell_queue,
  input  logic [31:0]  doorbell_data,

  // COMPLETIONS
  input  logic         completion_valid,
  output logic [3:0]   completion_ready,
  input  logic [9:0]   completion_queue,
  input  logic [31:0]  completion_data,

  // HOST BUS
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [3:0]   m_axi_awid,
  output logic [63:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [511:0] m_axi_wdata,
  output logic         m_axi_wlast,
  output logic [31:0]  m_axi_wuser,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [3:0]   m_axi_arid,
  output logic [63:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [3:0]   m_axi_rid,
  input  logic [511:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic [31:0]  m_axi_ruser,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  // RESETS
  logic          core_reset_sync_n;
  logic          core_reset_n;
  logic          core_reset;
  logic          apb_reset_sync_n;
  logic          apb_reset_n;
  logic          apb_reset;
  logic          apb_reset_core_n;
  logic          core_reset_source_n;
  logic          apb_reset_source_n;
  logic          apb_reset_core_source_n;
  logic          bus_reset;

  // GATED CLOCKS
  logic          seq_clock;
  logic          stream_clock;
  logic          axi_clock;
  logic          msix_clock;

  // SEQUENCER
  logic          command_valid;
  logic [3:0]    command_code;
  logic [5:0]    command_function;
  logic [63:6]   image_address;
  logic          busy;
  logic          command_done;
  logic [15:0]   status;
  logic [127:0]  function_state;
  logic [15:0]   image_beats;

  // SLICE COMMANDS
  logic [3:0]    seq_valid;
  logic [2:0]    seq_op;
  logic          seq_device;
  logic [5:0]    seq_function;
  logic          doorbell_waiting;
  logic [23:0]   seq_count;
  logic [3:0]    seq_clock_enable;
  logic [3:0]    seq_done;
  logic [3:0]    seq_error;
  logic [3:0]    seq_quiesced;
  logic [23:0]   seq_record_count;
  logic [3:0]    seq_shadow_empty;
  logic [3:0]    seq_almost_full;
  logic [3:0]    seq_protocol_error;

  // RECORDS
  logic [3:0]    slice_doorbell_valid;
  logic [3:0]    slice_doorbell_ready;
  logic [31:0]   slice_doorbell_queue;
  logic [127:0]  slice_doorbell_data;
  logic [3:0]    slice_completion_valid;
  logic [3:0]    slice_completion_ready;
  logic [31:0]   slice_completion_queue;
  logic [127:0]  slice_completion_data;

  // STREAMS
  logic [3:0]    save_valid;
  logic [3:0]    save_ready;
  logic [3:0]    save_half;
  logic [1023:0] save_data;
  logic [3:0]    restore_valid;
  logic [3:0]    restore_ready;
  logic [3:0]    restore_half;
  logic [1023:0] restore_data;

  // HOST BUS CONTROL
  logic          clear_error;
  logic          write_start;
  logic [9:0]    write_beats;
  logic          write_abort;
  logic          read_start;
  logic [63:6]   read_address;
  logic [9:0]    read_beats;
  logic          read_discard;
  logic [63:6]   transfer_address;
  logic          write_busy;
  logic          read_busy;
  logic          axi_error;
  logic          axi_pending;
  logic          beat_valid;
  logic [511:0]  beat_data;
  logic [31:0]   beat_user;
  logic          header_phase;
  logic          source_accept;
  logic          crc_load;
  logic [31:0]   crc_value;
  logic          crc_error;

  // MERGE AND STAGING
  logic          merge_start;
  logic          merge_restore;
  logic          merge_device;
  logic [11:0]   merge_record_beats;
  logic [511:0]  header_data;
  logic          broadcast_run;
  logic          zero_fill;
  logic          save_discard;
  logic          save_run;
  logic          merge_done;
  logic          write_release;
  logic          staging_flush;
  logic          staging_write_valid;
  logic [511:0]  staging_write_data;
  logic          staging_write_room;
  logic          staging_read_valid;
  logic [511:0]  staging_read_data;
  logic          staging_read_accept;
  logic          broadcast_accept;

  // MSI-X
  logic          msix_start;
  logic          msix_restore;
  logic [7:0]    msix_first_vector;
  logic [6:0]    msix_beats;
  logic          msix_busy;
  logic          msix_save_valid;
  logic [511:0]  msix_save_data;
  logic          msix_save_take;
  logic          msix_restore_valid;
  logic [511:0]  msix_restore_data;
  logic          msix_restore_ready;
  logic          msix_read;
  logic          msix_write;
  logic [7:0]    msix_index;
  logic [127:0]  msix_write_data;
  logic [127:0]  msix_read_data;
  logic          msix_done;
  logic          msix_active;

  // RESET SYNCHRONISERS
  // Each reset acts three edges after its pin. The slices take the synchroniser output,
  // because each slice holds its own distribution register.
  qsr_sync u_core_reset_sync (
    .clk      (core_clk),
    .data_in  (core_rst_n),
    .data_out (core_reset_sync_n)
  );

  qsr_sync u_apb_reset_sync (
    .clk      (apb_clk),
    .data_in  (apb_rst_n),
    .data_out (apb_reset_sync_n)
  );

  // The bus bookkeeping is cleared only when both domains are in reset, as at power-up
  qsr_sync u_apb_reset_core_sync (
    .clk      (core_clk),
    .data_in  (apb_rst_n),
    .data_out (apb_reset_core_n)
  );

  // In test mode the reset pins bypass the synchronisers, so that a capture
  // cycle cannot reset the logic from the chains' shifted values
  assign core_reset_source_n = test_mode ? core_rst_n : core_reset_sync_n;
  assign apb_reset_source_n = test_mode ? apb_rst_n : apb_reset_sync_n;
  assign apb_reset_core_source_n = test_mode ? core_rst_n : apb_reset_core_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_reset_source_n;
    bus_reset <= !core_reset_source_n & !apb_reset_core_source_n;
  end

  always_ff @(posedge apb_clk) begin
    apb_reset_n <= apb_reset_source_n;
  end

  assign core_reset = !core_reset_n;
  assign apb_reset = !apb_reset_n;

  // CLOCK GATES
  qsr_clock_gate u_seq_gate (
    .clk         (core_clk),
    .enable      (busy | command_valid | command_done | core_reset),
    .test_enable (scan_en),
    .gated_clk   (seq_clock)
  );

  // The merge and the CRC gate their own columns and slice stages on the same enable
  qsr_clock_gate u_stream_gate (
    .clk         (core_clk),
    .enable      (busy | core_reset),
    .test_enable (scan_en),
    .gated_clk   (stream_clock)
  );

  qsr_clock_gate u_axi_gate (
    .clk         (core_clk),
    .enable      (busy | axi_pending | core_reset),
    .test_enable (scan_en),
    .gated_clk   (axi_clock)
  );

  qsr_clock_gate u_msix_gate (
    .clk         (core_clk),
    .enable      (busy | msix_active | core_reset),
    .test_enable (scan_en),
    .gated_clk   (msix_clock)
  );

  // REGISTERS AND CROSSING
  qsr_apb_regs u_apb_regs (
    .apb_clk          (apb_clk),
    .apb_reset        (apb_reset),
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .command_valid    (command_valid),
    .command_code     (command_code),
    .command_function (command_function),
    .image_address    (image_address),
    .busy             (busy),
    .command_done     (command_done),
    .status           (status),
    .function_state   (function_state),
    .image_beats      (image_beats),
    .protocol_error   (seq_protocol_error),
    .almost_full      (seq_almost_full),
    .msix_read        (msix_read),
    .msix_write       (msix_write),
    .msix_index       (msix_index),
    .msix_write_data  (msix_write_data),
    .msix_read_data   (msix_read_data),
    .msix_done        (msix_done),
    .msix_active      (msix_active)
  );

  // SEQUENCER
  qsr_seq u_seq (
    .clk                (seq_clock),
    .reset              (core_reset),
    .command_valid      (command_valid),
    .command_code       (command_code),
    .command_function   (command_function),
    .image_address      (image_address),
    .busy               (busy),
    .command_done       (command_done),
    .status             (status),
    .function_state     (function_state),
    .image_beats        (image_beats),
    .seq_valid          (seq_valid),
    .seq_op             (seq_op),
    .seq_device         (seq_device),
    .seq_function       (seq_function),
    .seq_count          (seq_count),
    .seq_clock_enable   (seq_clock_enable),
    .seq_done           (seq_done),
    .seq_error          (seq_error),
    .seq_quiesced       (seq_quiesced),
    .seq_record_count   (seq_record_count),
    .seq_shadow_empty   (seq_shadow_empty),
    .doorbell_waiting   (doorbell_waiting),
    .clear_error        (clear_error),
    .write_start        (write_start),
    .write_beats        (write_beats),
    .write_abort        (write_abort),
    .read_start         (read_start),
    .read_address       (read_address),
    .read_beats         (read_beats),
    .read_discard       (read_discard),
    .transfer_address   (transfer_address),
    .write_busy         (write_busy),
    .read_busy          (read_busy),
    .axi_error          (axi_error),
    .axi_pending        (axi_pending),
    .crc_error          (crc_error),
    .beat_valid         (beat_valid),
    .header_beat        (beat_data),
    .header_phase       (header_phase),
    .merge_start        (merge_start),
    .merge_restore      (merge_restore),
    .merge_device       (merge_device),
    .merge_record_beats (merge_record_beats),
    .header_data        (header_data),
    .broadcast_run      (broadcast_run),
    .zero_fill          (zero_fill),
    .save_discard       (save_discard),
    .save_run           (save_run),
    .merge_done         (merge_done),
    .staging_flush      (staging_flush),
    .msix_start         (msix_start),
    .msix_restore       (msix_restore),
    .msix_first_vector  (msix_first_vector),
    .msix_beats         (msix_beats),
    .msix_busy          (msix_busy)
  );

  // RECORD ROUTING
  qsr_record_route u_record_route (
    .clk                    (core_clk),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .doorbell_valid         (doorbell_valid),
    .doorbell_ready         (doorbell_ready),
    .doorbell_queue         (doorbell_queue),
    .doorbell_data          (doorbell_data),
    .completion_valid       (completion_valid),
    .completion_ready       (completion_ready),
    .completion_queue       (completion_queue),
    .completion_data        (completion_data),
    .slice_doorbell_valid   (slice_doorbell_valid),
    .slice_doorbell_ready   (slice_doorbell_ready),
    .slice_doorbell_queue   (slice_doorbell_queue),
    .slice_doorbell_data    (slice_doorbell_data),
    .slice_completion_valid (slice_completion_valid),
    .slice_completion_ready (slice_completion_ready),
    .slice_completion_queue (slice_completion_queue),
    .slice_completion_data  (slice_completion_data),
    .check_function         (seq_function),
    .doorbell_waiting       (doorbell_waiting)
  );

  // MERGE AND BROADCAST
  qsr_merge u_merge (
    .clk                 (core_clk),
    .reset               (core_reset),
    .clock_enable        (busy),
    .scan_en             (scan_en),
    .start               (merge_start),
    .restore             (merge_restore),
    .device              (merge_device),
    .record_beats        (merge_record_beats),
    .broadcast_run       (broadcast_run),
    .zero_fill           (zero_fill),
    .discard             (save_discard),
    .save_run            (save_run),
    .done                (merge_done),
    .write_release       (write_release),
    .header_data         (header_data),
    .save_valid          (save_valid),
    .save_ready          (save_ready),
    .save_half           (save_half),
    .save_data           (save_data),
    .msix_save_valid     (msix_save_valid),
    .msix_save_data      (msix_save_data),
    .msix_save_take      (msix_save_take),
    .read_beat_valid     (beat_valid & !header_phase),
    .read_beat_data      (beat_data),
    .staging_write_valid (staging_write_valid),
    .staging_write_data  (staging_write_data),
    .staging_write_room  (staging_write_room),
    .staging_read_valid  (staging_read_valid),
    .staging_read_data   (staging_read_data),
    .staging_read_accept (broadcast_accept),
    .restore_valid       (restore_valid),
    .restore_ready       (restore_ready),
    .restore_half        (restore_half),
    .restore_data        (restore_data),
    .msix_restore_valid  (msix_restore_valid),
    .msix_restore_ready  (msix_restore_ready),
    .msix_restore_data   (msix_restore_data)
  );

  // STAGING BUFFER
  // A save reads it towards the write channel, a restore towards the broadcast
  assign staging_read_accept = save_run ? source_accept : broadcast_accept;

  qsr_staging u_staging (
    .clk         (stream_clock),
    .reset       (core_reset),
    .flush       (staging_flush),
    .write_valid (staging_write_valid),
    .write_data  (staging_write_data),
    .write_room  (staging_write_room),
    .read_run    (save_run | (broadcast_run & !zero_fill)),
    .read_accept (staging_read_accept),
    .read_valid  (staging_read_valid),
    .read_data   (staging_read_data)
  );

  // BEAT CRC
  qsr_crc u_crc (
    .clk          (core_clk),
    .reset        (core_reset),
    .clock_enable (busy),
    .scan_en      (scan_en),
    .load         (crc_load | beat_valid),
    .data_in      (beat_valid ? beat_data : staging_read_data),
    .crc          (crc_value),
    .check        (beat_valid),
    .expected     (beat_user),
    .clear_error  (clear_error),
    .crc_error    (crc_error)
  );

  // HOST BUS MASTER
  qsr_axi_master u_axi_master (
    .clk           (axi_clock),
    .reset         (core_reset),
    .bus_reset     (bus_reset),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wuser   (m_axi_wuser),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_ruser   (m_axi_ruser),
    .clear_error   (clear_error),
    .write_start   (write_start),
    .write_address (transfer_address),
    .write_beats   (write_beats),
    .write_abort   (write_abort),
    .read_start    (read_start),
    .read_address  (read_address),
    .read_beats    (read_beats),
    .read_discard  (read_discard),
    .write_busy    (write_busy),
    .read_busy     (read_busy),
    .axi_error     (axi_error),
    .pending       (axi_pending),
    .source_valid  (staging_read_valid & save_run & write_release),
    .source_data   (staging_read_data),
    .source_accept (source_accept),
    .crc_load      (crc_load),
    .crc_value     (crc_value),
    .read_room     (staging_write_room),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_user     (beat_user)
  );

  // MSI-X TABLE
  qsr_msix u_msix (
    .clk                 (msix_clock),
    .reset               (core_reset),
    .access_read         (msix_read),
    .access_write        (msix_write),
    .access_index        (msix_index),
    .access_write_data   (msix_write_data),
    .access_read_data    (msix_read_data),
    .access_done         (msix_done),
    .stream_start        (msix_start),
    .stream_restore      (msix_restore),
    .stream_first_vector (msix_first_vector),
    .stream_beats        (msix_beats),
    .stream_busy         (msix_busy),
    .save_valid          (msix_save_valid),
    .save_data           (msix_save_data),
    .save_take           (msix_save_take),
    .restore_valid       (msix_restore_valid),
    .restore_data        (msix_restore_data),
    .restore_ready       (msix_restore_ready)
  );

  // SLICES
  qsr_slice u_slice0 (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_source_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0]),
    .ctx_req_valid      (ctx0_req_valid),
    .ctx_req_ready      (ctx0_req_ready),
    .ctx_req_op         (ctx0_req_op),
    .ctx_req_queue      (ctx0_req_queue),
    .ctx_req_data       (ctx0_req_data),
    .ctx_rsp_valid      (ctx0_rsp_valid),
    .ctx_rsp_status     (ctx0_rsp_status),
    .ctx_rsp_data       (ctx0_rsp_data),
    .ctx_record_valid   (ctx0_record_valid),
    .ctx_record_ready   (ctx0_record_ready),
    .ctx_record_kind    (ctx0_record_kind),
    .ctx_record_queue   (ctx0_record_queue),
    .ctx_record_data    (ctx0_record_data),
    .doorbell_valid     (slice_doorbell_valid[0]),
    .doorbell_ready     (slice_doorbell_ready[0]),
    .doorbell_queue     (slice_doorbell_queue[7:0]),
    .doorbell_data      (slice_doorbell_data[31:0]),
    .completion_valid   (slice_completion_valid[0]),
    .completion_ready   (slice_completion_ready[0]),
    .completion_queue   (slice_completion_queue[7:0]),
    .completion_data    (slice_completion_data[31:0]),
    .save_valid         (save_valid[0]),
    .save_ready         (save_ready[0]),
    .save_half          (save_half[0]),
    .save_data          (save_data[255:0]),
    .restore_valid      (restore_valid[0]),
    .restore_ready      (restore_ready[0]),
    .restore_half       (restore_half[0]),
    .restore_data       (restore_data[255:0]),
    .seq_valid          (seq_valid[0]),
    .seq_op             (seq_op),
    .seq_device         (seq_device),
    .seq_function       (seq_function),
    .seq_count          (seq_count[5:0]),
    .seq_clock_enable   (seq_clock_enable[0]),
    .seq_done           (seq_done[0]),
    .seq_error          (seq_error[0]),
    .seq_quiesced       (seq_quiesced[0]),
    .seq_record_count   (seq_record_count[5:0]),
    .seq_shadow_empty   (seq_shadow_empty[0]),
    .seq_almost_full    (seq_almost_full[0]),
    .seq_protocol_error (seq_protocol_error[0])
  );

  qsr_slice u_slice1 (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_source_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4]),
    .ctx_req_valid      (ctx1_req_valid),
    .ctx_req_ready      (ctx1_req_ready),
    .ctx_req_op         (ctx1_req_op),
    .ctx_req_queue      (ctx1_req_queue),
    .ctx_req_data       (ctx1_req_data),
    .ctx_rsp_valid      (ctx1_rsp_valid),
    .ctx_rsp_status     (ctx1_rsp_status),
    .ctx_rsp_data       (ctx1_rsp_data),
    .ctx_record_valid   (ctx1_record_valid),
    .ctx_record_ready   (ctx1_record_ready),
    .ctx_record_kind    (ctx1_record_kind),
    .ctx_record_queue   (ctx1_record_queue),
    .ctx_record_data    (ctx1_record_data),
    .doorbell_valid     (slice_doorbell_valid[1]),
    .doorbell_ready     (slice_doorbell_ready[1]),
    .doorbell_queue     (slice_doorbell_queue[15:8]),
    .doorbell_data      (slice_doorbell_data[63:32]),
    .completion_valid   (slice_completion_valid[1]),
    .completion_ready   (slice_completion_ready[1]),
    .completion_queue   (slice_completion_queue[15:8]),
    .completion_data    (slice_completion_data[63:32]),
    .save_valid         (save_valid[1]),
    .save_ready         (save_ready[1]),
    .save_half          (save_half[1]),
    .save_data          (save_data[511:256]),
    .restore_valid      (restore_valid[1]),
    .restore_ready      (restore_ready[1]),
    .restore_half       (restore_half[1]),
    .restore_data       (restore_data[511:256]),
    .seq_valid          (seq_valid[1]),
    .seq_op             (seq_op),
    .seq_device         (seq_device),
    .seq_function       (seq_function),
    .seq_count          (seq_count[11:6]),
    .seq_clock_enable   (seq_clock_enable[1]),
    .seq_done           (seq_done[1]),
    .seq_error          (seq_error[1]),
    .seq_quiesced       (seq_quiesced[1]),
    .seq_record_count   (seq_record_count[11:6]),
    .seq_shadow_empty   (seq_shadow_empty[1]),
    .seq_almost_full    (seq_almost_full[1]),
    .seq_protocol_error (seq_protocol_error[1])
  );

  qsr_slice u_slice2 (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_source_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8]),
    .ctx_req_valid      (ctx2_req_valid),
    .ctx_req_ready      (ctx2_req_ready),
    .ctx_req_op         (ctx2_req_op),
    .ctx_req_queue      (ctx2_req_queue),
    .ctx_req_data       (ctx2_req_data),
    .ctx_rsp_valid      (ctx2_rsp_valid),
    .ctx_rsp_status     (ctx2_rsp_status),
    .ctx_rsp_data       (ctx2_rsp_data),
    .ctx_record_valid   (ctx2_record_valid),
    .ctx_record_ready   (ctx2_record_ready),
    .ctx_record_kind    (ctx2_record_kind),
    .ctx_record_queue   (ctx2_record_queue),
    .ctx_record_data    (ctx2_record_data),
    .doorbell_valid     (slice_doorbell_valid[2]),
    .doorbell_ready     (slice_doorbell_ready[2]),
    .doorbell_queue     (slice_doorbell_queue[23:16]),
    .doorbell_data      (slice_doorbell_data[95:64]),
    .completion_valid   (slice_completion_valid[2]),
    .completion_ready   (slice_completion_ready[2]),
    .completion_queue   (slice_completion_queue[23:16]),
    .completion_data    (slice_completion_data[95:64]),
    .save_valid         (save_valid[2]),
    .save_ready         (save_ready[2]),
    .save_half          (save_half[2]),
    .save_data          (save_data[767:512]),
    .restore_valid      (restore_valid[2]),
    .restore_ready      (restore_ready[2]),
    .restore_half       (restore_half[2]),
    .restore_data       (restore_data[767:512]),
    .seq_valid          (seq_valid[2]),
    .seq_op             (seq_op),
    .seq_device         (seq_device),
    .seq_function       (seq_function),
    .seq_count          (seq_count[17:12]),
    .seq_clock_enable   (seq_clock_enable[2]),
    .seq_done           (seq_done[2]),
    .seq_error          (seq_error[2]),
    .seq_quiesced       (seq_quiesced[2]),
    .seq_record_count   (seq_record_count[17:12]),
    .seq_shadow_empty   (seq_shadow_empty[2]),
    .seq_almost_full    (seq_almost_full[2]),
    .seq_protocol_error (seq_protocol_error[2])
  );

  qsr_slice u_slice3 (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_source_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12]),
    .ctx_req_valid      (ctx3_req_valid),
    .ctx_req_ready      (ctx3_req_ready),
    .ctx_req_op         (ctx3_req_op),
    .ctx_req_queue      (ctx3_req_queue),
    .ctx_req_data       (ctx3_req_data),
    .ctx_rsp_valid      (ctx3_rsp_valid),
    .ctx_rsp_status     (ctx3_rsp_status),
    .ctx_rsp_data       (ctx3_rsp_data),
    .ctx_record_valid   (ctx3_record_valid),
    .ctx_record_ready   (ctx3_record_ready),
    .ctx_record_kind    (ctx3_record_kind),
    .ctx_record_queue   (ctx3_record_queue),
    .ctx_record_data    (ctx3_record_data),
    .doorbell_valid     (slice_doorbell_valid[3]),
    .doorbell_ready     (slice_doorbell_ready[3]),
    .doorbell_queue     (slice_doorbell_queue[31:24]),
    .doorbell_data      (slice_doorbell_data[127:96]),
    .completion_valid   (slice_completion_valid[3]),
    .completion_ready   (slice_completion_ready[3]),
    .completion_queue   (slice_completion_queue[31:24]),
    .completion_data    (slice_completion_data[127:96]),
    .save_valid         (save_valid[3]),
    .save_ready         (save_ready[3]),
    .save_half          (save_half[3]),
    .save_data          (save_data[1023:768]),
    .restore_valid      (restore_valid[3]),
    .restore_ready      (restore_ready[3]),
    .restore_half       (restore_half[3]),
    .restore_data       (restore_data[1023:768]),
    .seq_valid          (seq_valid[3]),
    .seq_op             (seq_op),
    .seq_device         (seq_device),
    .seq_function       (seq_function),
    .seq_count          (seq_count[23:18]),
    .seq_clock_enable   (seq_clock_enable[3]),
    .seq_done           (seq_done[3]),
    .seq_error          (seq_error[3]),
    .seq_quiesced       (seq_quiesced[3]),
    .seq_record_count   (seq_record_count[23:18]),
    .seq_shadow_empty   (seq_shadow_empty[3]),
    .seq_almost_full    (seq_almost_full[3]),
    .seq_protocol_error (seq_protocol_error[3])
  );

  // TOP SCAN CHAINS
  // The flow stitches the top's own chains, so they are tied off here
  assign scan_out[20:16] = '0;

endmodule
