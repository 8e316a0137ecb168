// Context bank of 256 queues with its request pipeline and the slots reserved by the stream.
module qsr_ctx_bank
  import qsr_pkg::*;
(
  input  logic         port_clk,                 // ungated branch
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // CONTEXT PORT
  input  logic         ctx_req_valid,
  output logic         ctx_req_ready,
  input  logic [2:0]   ctx_req_op,
  input  logic [7:0]   ctx_req_queue,
  input  logic [127:0] ctx_req_data,
  output logic         ctx_rsp_valid,
  output logic [1:0]   ctx_rsp_status,
  output logic [127:0] ctx_rsp_data,

  // QUIESCE
  output logic         request_valid,
  output logic [2:0]   request_op,
  output logic [7:0]   request_queue,
  output logic [255:0] request_select,
  input  logic [1:0]   request_status,
  output logic         pipeline_write_valid,
  output logic [7:0]   pipeline_write_queue,

  // STREAM
  input  logic         stream_reserve,
  input  logic         stream_slot_valid,
  input  logic         stream_context_enable,
  input  logic         stream_handle_enable,
  input  logic         stream_write,
  input  logic [7:0]   stream_queue,
  input  logic [127:0] stream_context_data,
  input  logic [63:0]  stream_handle_data,
  output logic [127:0] context_read_data,

  // DESCRIPTOR STORE
  output logic         handle_active,
  output logic         handle_enable,
  output logic         handle_write,
  output logic [7:0]   handle_address,
  output logic [63:0]  handle_write_data,
  input  logic [63:0]  handle_read_data,

  output logic         busy
);

  // E0 PORT REGISTER
  logic         e0_valid;
  logic [2:0]   e0_op;
  logic [7:0]   e0_queue;
  logic [127:0] e0_data;
  logic [255:0] e0_select;                      // one-hot queue, so that S1 looks up without a decoder
  logic         request_clk;

  always_ff @(posedge port_clk) begin
    if (reset) begin
      e0_valid <= 1'b0;
    end else begin
      e0_valid <= ctx_req_valid & ctx_req_ready;
    end
  end

  // Every use of these registers, here and in the quiesce tracker and the shadow, is qualified by
  // e0_valid or by a valid or enable that follows from it. e0_valid is set only at an edge where
  // ctx_req_valid has opened this gate, so the registers hold the request whenever they are used.
  qsr_clock_gate u_request_gate (
    .clk         (port_clk),
    .enable      (reset | ctx_req_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    e0_op <= ctx_req_op;
    e0_queue <= ctx_req_queue;
    e0_data <= ctx_req_data;
    e0_select <= 256'd1 << ctx_req_queue;
  end

  // The stream decides a slot one cycle before this register, three cycles before the macro edge.
  always_ff @(posedge port_clk) begin
    if (reset) begin
      ctx_req_ready <= 1'b0;
    end else begin
      ctx_req_ready <= !stream_reserve;
    end
  end

  assign request_valid = e0_valid;
  assign request_op = e0_op;
  assign request_queue = e0_queue;
  assign request_select = e0_select;

  // S1 DECISION
  logic port_context_read;
  logic port_context_write;
  logic port_handle_read;
  logic port_handle_write;
  logic status_ok;
  logic context_enable_next;
  logic context_write_next;
  logic [7:0] context_queue_next;

  assign status_ok = (request_status == STATUS_OK);
  assign port_context_read = e0_valid & (e0_op == OP_READ_CONTEXT);
  assign port_context_write = e0_valid & ((e0_op == OP_WRITE_CONTEXT) | (e0_op == OP_WRITE_RETIRE)) & status_ok;
  assign port_handle_read = e0_valid & (e0_op == OP_READ_HANDLE);
  assign port_handle_write = e0_valid & (e0_op == OP_WRITE_ISSUE) & status_ok;

  // The ready rule keeps the port out of every reserved slot, so the stream simply wins here.
  assign context_enable_next = stream_slot_valid ? stream_context_enable : port_context_read | port_context_write;
  assign context_write_next = stream_slot_valid ? stream_write : port_context_write;
  assign context_queue_next = stream_slot_valid ? stream_queue : e0_queue;

  assign handle_active = e0_valid | stream_slot_valid;
  assign handle_enable = stream_slot_valid ? stream_handle_enable : port_handle_read | port_handle_write;
  assign handle_write = stream_slot_valid ? stream_write : port_handle_write;
  assign handle_address = stream_slot_valid ? stream_queue : e0_queue;
  assign handle_write_data = stream_slot_valid ? stream_handle_data : e0_data[63:0];

  // S1 MACRO CONTROLS
  logic [1:0]   context_enable;
  logic         context_write;
  logic [6:0]   context_address;
  logic [127:0] context_data;
  logic         control_clk;

  qsr_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (reset | e0_valid | stream_slot_valid),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      context_enable <= 2'b00;
      context_write <= 1'b0;
    end else begin
      context_enable[0] <= context_enable_next & !context_queue_next[7];
      context_enable[1] <= context_enable_next & context_queue_next[7];
      context_write <= context_write_next;
    end
  end

  always_ff @(posedge control_clk) begin
    context_address <= context_queue_next[6:0];
    context_data <= stream_slot_valid ? stream_context_data : e0_data;
  end

  // S1 PIPELINE TAGS
  logic       s1_valid;
  logic [2:0] s1_op;
  logic [1:0] s1_status;
  logic       s1_context_read;
  logic       s1_deep;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_context_read <= 1'b0;
      pipeline_write_valid <= 1'b0;
    end else begin
      s1_valid <= e0_valid;
      s1_context_read <= context_enable_next & !context_write_next;
      pipeline_write_valid <= !stream_slot_valid & (port_context_write | port_handle_write);
    end
  end

  always_ff @(posedge clk) begin
    s1_op <= e0_op;
    s1_status <= request_status;
    s1_deep <= context_queue_next[7];
    pipeline_write_queue <= e0_queue;
  end

  // S2 MACROS
  logic [63:0] macro_data [0:1][0:1];

  for (genvar deep = 0; deep < 2; deep++) begin : g_deep
    for (genvar wide = 0; wide < 2; wide++) begin : g_wide
      qsr_ram_128x64 u_ram (
        .clk        (clk),
        .enable     (context_enable[deep]),
        .write      (context_write),
        .address    (context_address),
        .write_data (context_data[64*wide +: 64]),
        .read_data  (macro_data[deep][wide])
      );
    end
  end

  logic       s2_valid;
  logic [2:0] s2_op;
  logic [1:0] s2_status;
  logic       s2_context_read;
  logic       s2_deep;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_context_read <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_context_read <= s1_context_read;
    end
  end

  always_ff @(posedge clk) begin
    s2_op <= s1_op;
    s2_status <= s1_status;
    s2_deep <= s1_deep;
  end

  // S3 DEEP SELECT AND READ REGISTER
  logic       read_clk;
  logic       s3_valid;
  logic [2:0] s3_op;
  logic [1:0] s3_status;

  qsr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reset | s2_context_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    context_read_data <= s2_deep ? {macro_data[1][1], macro_data[1][0]} : {macro_data[0][1], macro_data[0][0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_op <= s2_op;
    s3_status <= s2_status;
  end

  // S4 RESPONSE REGISTER
  logic         response_clk;
  logic [127:0] response_data;

  always_comb begin
    response_data = '0;
    if (s3_op == OP_READ_CONTEXT) begin
      response_data = context_read_data;
    end
    if (s3_op == OP_READ_HANDLE) begin
      response_data[63:0] = handle_read_data;
    end
  end

  qsr_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (reset | s3_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      ctx_rsp_valid <= 1'b0;
    end else begin
      ctx_rsp_valid <= s3_valid;
    end
  end

  always_ff @(posedge response_clk) begin
    if (reset) begin
      ctx_rsp_status <= STATUS_OK;
      ctx_rsp_data <= '0;
    end else begin
      ctx_rsp_status <= s3_status;
      ctx_rsp_data <= response_data;
    end
  end

  assign busy = e0_valid | s1_valid | s2_valid | s3_valid | ctx_rsp_valid;

endmodule
