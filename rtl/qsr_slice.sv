// Slice partition holding a quarter of the queues with their contexts, handles, run states and shadow.
module qsr_slice
  import qsr_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan insertion connects the test mode and the chain inputs.
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  // CONTEXT PORT
  input  logic         ctx_req_valid,
  output logic         ctx_req_ready,
  input  logic [2:0]   ctx_req_op,
  input  logic [7:0]   ctx_req_queue,
  input  logic [127:0] ctx_req_data,
  output logic         ctx_rsp_valid,
  output logic [1:0]   ctx_rsp_status,
  output logic [127:0] ctx_rsp_data,
  output logic         ctx_record_valid,
  input  logic         ctx_record_ready,
  output logic         ctx_record_kind,
  output logic [7:0]   ctx_record_queue,
  output logic [31:0]  ctx_record_data,

  // RECORDS
  input  logic         doorbell_valid,
  output logic         doorbell_ready,
  input  logic [7:0]   doorbell_queue,
  input  logic [31:0]  doorbell_data,
  input  logic         completion_valid,
  output logic         completion_ready,
  input  logic [7:0]   completion_queue,
  input  logic [31:0]  completion_data,

  // STREAMS
  output logic         save_valid,
  input  logic         save_ready,
  output logic         save_half,
  output logic [255:0] save_data,
  input  logic         restore_valid,
  output logic         restore_ready,
  input  logic         restore_half,
  input  logic [255:0] restore_data,

  // SEQUENCER
  input  logic         seq_valid,
  input  logic [2:0]   seq_op,
  input  logic         seq_device,
  input  logic [5:0]   seq_function,
  input  logic [5:0]   seq_count,
  input  logic         seq_clock_enable,
  output logic         seq_done,
  output logic         seq_error,
  output logic         seq_quiesced,
  output logic [5:0]   seq_record_count,
  output logic         seq_shadow_empty,
  output logic         seq_almost_full,
  output logic         seq_protocol_error
);

  assign scan_out = 4'd0;

  // RESET DISTRIBUTION
  logic reset;

  always_ff @(posedge core_clk) begin
    reset <= !core_rst_n;
  end

  // SEQUENCER INPUTS
  logic       command_valid;
  logic [2:0] command_op;
  logic       command_device;
  logic [5:0] command_function;
  logic [5:0] command_count;
  logic       clock_request;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      command_valid <= 1'b0;
      clock_request <= 1'b0;
    end else begin
      command_valid <= seq_valid;
      clock_request <= seq_clock_enable;
    end
  end

  always_ff @(posedge core_clk) begin
    command_op <= seq_op;
    command_device <= seq_device;
    command_function <= seq_function;
    command_count <= seq_count;
  end

  // ROOT CLOCK GATE
  logic slice_clk;
  logic root_enable;
  logic bank_busy;
  logic shadow_busy;
  logic pack_busy;
  logic any_stopping;

  assign root_enable = reset
                     | clock_request
                     | command_valid
                     | bank_busy
                     | shadow_busy
                     | pack_busy
                     | any_stopping
                     | seq_done
                     | seq_protocol_error;

  qsr_clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  // CONTEXT BANK AND DESCRIPTOR STORE
  logic         request_valid;
  logic [2:0]   request_op;
  logic [7:0]   request_queue;
  logic [255:0] request_select;
  logic [1:0]   request_status;
  logic         pipeline_write_valid;
  logic [7:0]   pipeline_write_queue;
  logic         stream_reserve;
  logic         stream_slot_valid;
  logic         stream_context_enable;
  logic         stream_handle_enable;
  logic         stream_write;
  logic [7:0]   stream_queue;
  logic [127:0] stream_context_data;
  logic [63:0]  stream_handle_data;
  logic [127:0] context_read_data;
  logic         handle_active;
  logic         handle_enable;
  logic         handle_write;
  logic [7:0]   handle_address;
  logic [63:0]  handle_write_data;
  logic [63:0]  handle_read_data;

  qsr_ctx_bank u_ctx_bank (
    .port_clk              (core_clk),
    .clk                   (slice_clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .ctx_req_valid         (ctx_req_valid),
    .ctx_req_ready         (ctx_req_ready),
    .ctx_req_op            (ctx_req_op),
    .ctx_req_queue         (ctx_req_queue),
    .ctx_req_data          (ctx_req_data),
    .ctx_rsp_valid         (ctx_rsp_valid),
    .ctx_rsp_status        (ctx_rsp_status),
    .ctx_rsp_data          (ctx_rsp_data),
    .request_valid         (request_valid),
    .request_op            (request_op),
    .request_queue         (request_queue),
    .request_select        (request_select),
    .request_status        (request_status),
    .pipeline_write_valid  (pipeline_write_valid),
    .pipeline_write_queue  (pipeline_write_queue),
    .stream_reserve        (stream_reserve),
    .stream_slot_valid     (stream_slot_valid),
    .stream_context_enable (stream_context_enable),
    .stream_handle_enable  (stream_handle_enable),
    .stream_write          (stream_write),
    .stream_queue          (stream_queue),
    .stream_context_data   (stream_context_data),
    .stream_handle_data    (stream_handle_data),
    .context_read_data     (context_read_data),
    .handle_active         (handle_active),
    .handle_enable         (handle_enable),
    .handle_write          (handle_write),
    .handle_address        (handle_address),
    .handle_write_data     (handle_write_data),
    .handle_read_data      (handle_read_data),
    .busy                  (bank_busy)
  );

  qsr_desc_store u_desc_store (
    .clk             (slice_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .request_active  (handle_active),
    .request_enable  (handle_enable),
    .request_write   (handle_write),
    .request_address (handle_address),
    .request_data    (handle_write_data),
    .read_data       (handle_read_data)
  );

  // QUIESCE TRACKER
  logic          lookup_valid;
  logic [7:0]    lookup_queue;
  logic          lookup_conflict;
  logic [1:0]    lookup_state;
  logic          lookup_zero;
  logic          lookup_below;
  logic          lookup_replaying;
  logic [5:0]    lookup_count;
  logic          record_write;
  logic [7:0]    record_write_queue;
  logic [5:0]    record_write_count;
  logic          resume_has_records;
  logic          replay_done;
  logic [5:0]    replay_done_function;
  logic          function_quiesced;
  logic [2047:0] state_bytes;

  qsr_quiesce u_quiesce (
    .clk                  (slice_clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .request_valid        (request_valid),
    .request_op           (request_op),
    .request_queue        (request_queue),
    .request_select       (request_select),
    .request_status       (request_status),
    .pipeline_write_valid (pipeline_write_valid),
    .pipeline_write_queue (pipeline_write_queue),
    .lookup_valid         (lookup_valid),
    .lookup_queue         (lookup_queue),
    .lookup_conflict      (lookup_conflict),
    .lookup_state         (lookup_state),
    .lookup_zero          (lookup_zero),
    .lookup_below         (lookup_below),
    .lookup_replaying     (lookup_replaying),
    .lookup_count         (lookup_count),
    .record_write         (record_write),
    .record_write_queue   (record_write_queue),
    .record_write_count   (record_write_count),
    .command_valid        (command_valid),
    .command_op           (command_op),
    .command_function     (command_function),
    .resume_has_records   (resume_has_records),
    .replay_done          (replay_done),
    .replay_done_function (replay_done_function),
    .status_function      (command_function),
    .function_quiesced    (function_quiesced),
    .any_stopping         (any_stopping),
    .state_bytes          (state_bytes)
  );

  // SHADOW AND RECORD PATH
  logic                        shadow_done;
  logic                        shadow_error;
  logic                        protocol_error;
  logic                        shadow_empty;
  logic                        almost_full;
  logic                        gather_take;
  logic                        gather_valid;
  logic [40:0]                 gather_record;
  logic [41*SHADOW_DEPTH+40:0] entry_records;
  logic [SHADOW_DEPTH:0]       entry_valid;
  logic [SHADOW_DEPTH:0]       entry_pending;
  logic                        compacted;
  logic                        restore_append;
  logic [40:0]                 restore_record;

  qsr_shadow u_shadow (
    .port_clk              (core_clk),
    .clk                   (slice_clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .doorbell_valid        (doorbell_valid),
    .doorbell_ready        (doorbell_ready),
    .doorbell_queue        (doorbell_queue),
    .doorbell_data         (doorbell_data),
    .completion_valid      (completion_valid),
    .completion_ready      (completion_ready),
    .completion_queue      (completion_queue),
    .completion_data       (completion_data),
    .ctx_record_valid      (ctx_record_valid),
    .ctx_record_ready      (ctx_record_ready),
    .ctx_record_kind       (ctx_record_kind),
    .ctx_record_queue      (ctx_record_queue),
    .ctx_record_data       (ctx_record_data),
    .lookup_valid          (lookup_valid),
    .lookup_queue          (lookup_queue),
    .lookup_conflict       (lookup_conflict),
    .lookup_state          (lookup_state),
    .lookup_zero           (lookup_zero),
    .lookup_below          (lookup_below),
    .lookup_replaying      (lookup_replaying),
    .lookup_count          (lookup_count),
    .record_write          (record_write),
    .record_write_queue    (record_write_queue),
    .record_write_count    (record_write_count),
    .request_valid         (request_valid),
    .request_op            (request_op),
    .request_queue         (request_queue),
    .resume_has_records    (resume_has_records),
    .replay_done           (replay_done),
    .replay_done_function  (replay_done_function),
    .command_valid         (command_valid),
    .command_op            (command_op),
    .command_device        (command_device),
    .command_function      (command_function),
    .command_count         (command_count),
    .command_done          (shadow_done),
    .command_error         (shadow_error),
    .record_count          (seq_record_count),
    .protocol_error        (protocol_error),
    .shadow_empty          (shadow_empty),
    .almost_full           (almost_full),
    .gather_take           (gather_take),
    .gather_valid          (gather_valid),
    .gather_record         (gather_record),
    .entry_records         (entry_records),
    .entry_valid           (entry_valid),
    .entry_pending         (entry_pending),
    .compacted             (compacted),
    .restore_append        (restore_append),
    .restore_record        (restore_record),
    .busy                  (shadow_busy)
  );

  // PACK AND UNPACK
  logic pack_done;

  qsr_pack u_pack (
    .clk                   (slice_clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .command_valid         (command_valid),
    .command_op            (command_op),
    .command_device        (command_device),
    .command_function      (command_function),
    .command_count         (command_count),
    .record_count          (seq_record_count),
    .done                  (pack_done),
    .save_valid            (save_valid),
    .save_ready            (save_ready),
    .save_half             (save_half),
    .save_data             (save_data),
    .restore_valid         (restore_valid),
    .restore_ready         (restore_ready),
    .restore_half          (restore_half),
    .restore_data          (restore_data),
    .stream_reserve        (stream_reserve),
    .stream_slot_valid     (stream_slot_valid),
    .stream_context_enable (stream_context_enable),
    .stream_handle_enable  (stream_handle_enable),
    .stream_write          (stream_write),
    .stream_queue          (stream_queue),
    .stream_context_data   (stream_context_data),
    .stream_handle_data    (stream_handle_data),
    .context_read_data     (context_read_data),
    .handle_read_data      (handle_read_data),
    .gather_take           (gather_take),
    .gather_valid          (gather_valid),
    .gather_record         (gather_record),
    .entry_records         (entry_records),
    .entry_valid           (entry_valid),
    .entry_pending         (entry_pending),
    .compacted             (compacted),
    .restore_append        (restore_append),
    .restore_record        (restore_record),
    .state_bytes           (state_bytes),
    .busy                  (pack_busy)
  );

  // SEQUENCER OUTPUTS
  always_ff @(posedge slice_clk) begin
    if (reset) begin
      seq_done <= 1'b0;
      seq_error <= 1'b0;
      seq_protocol_error <= 1'b0;
    end else begin
      seq_done <= shadow_done | pack_done;
      seq_error <= shadow_error;
      seq_protocol_error <= protocol_error;
    end
  end

  // Levels that follow the command's function are kept on the ungated branch.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      seq_quiesced <= 1'b0;
      seq_shadow_empty <= 1'b0;
      seq_almost_full <= 1'b0;
    end else begin
      seq_quiesced <= function_quiesced;
      seq_shadow_empty <= shadow_empty;
      seq_almost_full <= almost_full;
    end
  end

endmodule
