// APB slave, register map and the request and acknowledge crossing into the core clock.
module qsr_apb_regs
  import qsr_pkg::*;
(
  input  logic         apb_clk,
  input  logic         apb_reset,
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  // APB PINS
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // SEQUENCER
  output logic         command_valid,
  output logic [3:0]   command_code,
  output logic [5:0]   command_function,
  output logic [63:6]  image_address,
  input  logic         busy,
  input  logic         command_done,
  input  logic [15:0]  status,
  input  logic [127:0] function_state,
  input  logic [15:0]  image_beats,

  // SLICE EVENTS
  input  logic [3:0]   protocol_error,
  input  logic [3:0]   almost_full,

  // MSI-X ACCESS
  output logic         msix_read,
  output logic         msix_write,
  output logic [7:0]   msix_index,
  output logic [127:0] msix_write_data,
  input  logic [127:0] msix_read_data,
  input  logic         msix_done,
  output logic         msix_active
);

  // WORD ADDRESSES
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CONFIG = 6'h01;
  localparam logic [5:0] WORD_SCRATCH = 6'h02;
  localparam logic [5:0] WORD_CMD = 6'h04;
  localparam logic [5:0] WORD_STATUS = 6'h05;
  localparam logic [5:0] WORD_IMAGE_ADDR_LO = 6'h06;
  localparam logic [5:0] WORD_IMAGE_ADDR_HI = 6'h07;
  localparam logic [5:0] WORD_IRQ_STATUS = 6'h08;
  localparam logic [5:0] WORD_IRQ_ENABLE = 6'h09;
  localparam logic [5:0] WORD_PROTOCOL_ERRORS = 6'h0A;
  localparam logic [5:0] WORD_IMAGE_BEATS = 6'h0B;
  localparam logic [5:0] WORD_MSIX_INDEX = 6'h20;
  localparam logic [5:0] WORD_MSIX_DATA0 = 6'h21;
  localparam logic [5:0] WORD_MSIX_DATA3 = 6'h24;

  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(FUNCTIONS), 4'd0, 4'(SLICES), 8'(SHADOW_DEPTH)};

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT_CROSSING,
    APB_WAIT_ACKNOWLEDGE
  } apb_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_WAIT_COMMAND,
    CORE_WAIT_MSIX
  } core_state_t;

  // APB DOMAIN
  logic        psel_q;
  logic        penable_q;
  logic        pready_q;
  logic        pwrite_q;
  logic [15:2] paddr_q;
  logic [31:0] pwdata_q;
  logic [31:0] scratch;
  apb_state_t  apb_state;
  logic        request;
  logic [5:0]  cross_word;
  logic        cross_write;
  logic [31:0] cross_data;
  logic        acknowledge_sync;
  logic        core_in_reset;
  logic        irq_sync;
  logic        setup_seen;
  logic        access_waiting;
  logic        access_start;
  logic        write_unseen;
  logic [5:0]  word;
  logic        local_word;
  logic        core_word;
  logic [31:0] local_value;

  // CORE DOMAIN
  core_state_t core_state;
  logic        request_sync;
  logic        armed;
  logic        acknowledge;
  logic [31:0] acknowledge_data;
  logic        acknowledge_error;
  logic        new_request;
  logic        regs_clock;
  logic [63:6] image_address_q;
  logic [7:0]  irq_enable;
  logic [1:0]  irq_status;
  logic [15:0] protocol_errors;
  logic [2:0]  protocol_error_count;
  logic        irq_level;
  logic [7:0]  msix_index_q;
  logic [95:0] msix_hold;
  logic        msix_word;
  logic        msix_vector_write;
  logic        command_write;
  logic [31:0] read_value;
  logic [1:0]  msix_word_index;
  logic [31:0] msix_read_word;

  // APB PORT REGISTERS
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q <= apb_psel;
      penable_q <= apb_penable;
    end
  end

  always_ff @(posedge apb_clk) begin
    pwrite_q <= apb_pwrite;
    paddr_q <= apb_paddr[15:2];
    pwdata_q <= apb_pwdata;
  end

  // ACCESS START
  // A setup phase in the APB reset, or in the cycles before the reset reaches the port registers,
  // is never seen, so an access phase that has had no pready in this or the previous cycle also
  // starts an access. The previous cycle's pready keeps a just-answered access from a second answer.
  // Such a write may be one that the core took before the reset acted, so it is answered with an
  // error and not performed, and a write held through the reset takes effect at most once.
  assign setup_seen = psel_q & !penable_q;
  assign access_waiting = psel_q & penable_q & !apb_pready & !pready_q;
  assign access_start = (apb_state == APB_IDLE) & (setup_seen | access_waiting);
  assign write_unseen = access_waiting & pwrite_q;

  // ADDRESS DECODE
  assign word = paddr_q[7:2];

  always_comb begin
    local_word = (paddr_q[15:8] == 8'd0) & ((word == WORD_ID) | (word == WORD_CONFIG) | (word == WORD_SCRATCH));
    core_word = (paddr_q[15:8] == 8'd0) & (((word >= WORD_CMD) & (word <= WORD_IMAGE_BEATS))
              | ((word >= 6'h10) & (word <= 6'h1F)) | ((word >= WORD_MSIX_INDEX) & (word <= WORD_MSIX_DATA3)));
    case (word)
      WORD_ID: local_value = ID_VALUE;
      WORD_CONFIG: local_value = CONFIG_VALUE;
      default: local_value = scratch;
    endcase
  end

  // APB TRANSFERS
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      apb_state <= APB_IDLE;
      apb_pready <= 1'b0;
      pready_q <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      request <= 1'b0;
      scratch <= '0;
    end else begin
      apb_pready <= 1'b0;
      pready_q <= apb_pready;
      case (apb_state)
        APB_IDLE: begin
          if (access_start & write_unseen) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (access_start & local_word) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b0;
            apb_prdata <= pwrite_q ? 32'd0 : local_value;
            if (pwrite_q & (word == WORD_SCRATCH)) begin
              scratch <= pwdata_q;
            end
          end else if (access_start & (!core_word | core_in_reset)) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (access_start & (request | acknowledge_sync)) begin
            apb_state <= APB_WAIT_CROSSING;
          end else if (access_start) begin
            request <= 1'b1;
            apb_state <= APB_WAIT_ACKNOWLEDGE;
          end
        end
        APB_WAIT_CROSSING: begin
          if (core_in_reset) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
            apb_state <= APB_IDLE;
          end else if (!acknowledge_sync) begin
            request <= 1'b1;
            apb_state <= APB_WAIT_ACKNOWLEDGE;
          end
        end
        APB_WAIT_ACKNOWLEDGE: begin
          if (acknowledge_sync) begin
            apb_pready <= 1'b1;
            apb_pslverr <= acknowledge_error;
            apb_prdata <= acknowledge_data;
            request <= 1'b0;
            apb_state <= APB_IDLE;
          end else if (core_in_reset) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
            request <= 1'b0;
            apb_state <= APB_IDLE;
          end
        end
        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // Held stable from before the request rises until the request falls
  always_ff @(posedge apb_clk) begin
    if (access_start) begin
      cross_word <= word;
      cross_write <= pwrite_q;
      cross_data <= pwdata_q;
    end
  end

  // APB SYNCHRONISERS
  qsr_sync u_acknowledge_sync (
    .clk      (apb_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  qsr_sync u_core_reset_sync (
    .clk      (apb_clk),
    .data_in  (core_reset),
    .data_out (core_in_reset)
  );

  qsr_sync u_irq_sync (
    .clk      (apb_clk),
    .data_in  (irq_level),
    .data_out (irq_sync)
  );

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= irq_sync;
    end
  end

  // CORE SYNCHRONISER
  qsr_sync u_request_sync (
    .clk      (core_clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // CORE REQUESTS
  // After a core reset a request still high from before is ignored until it falls
  assign new_request = request_sync & armed & !acknowledge & (core_state == CORE_IDLE);
  assign msix_word = (cross_word >= WORD_MSIX_DATA0) & (cross_word <= WORD_MSIX_DATA3);
  assign msix_vector_write = cross_write & (cross_word == WORD_MSIX_DATA3);
  assign command_write = cross_write & (cross_word == WORD_CMD);
  assign command_valid = new_request & command_write & !busy;
  assign command_code = cross_data[3:0];
  assign command_function = cross_data[13:8];

  always_comb begin
    read_value = '0;
    case (cross_word)
      WORD_STATUS: read_value = {16'd0, status};
      WORD_IMAGE_ADDR_LO: read_value = {image_address_q[31:6], 6'd0};
      WORD_IMAGE_ADDR_HI: read_value = image_address_q[63:32];
      WORD_IRQ_STATUS: read_value = {24'd0, almost_full, 2'd0, irq_status};
      WORD_IRQ_ENABLE: read_value = {24'd0, irq_enable};
      WORD_PROTOCOL_ERRORS: read_value = {16'd0, protocol_errors};
      WORD_IMAGE_BEATS: read_value = {16'd0, image_beats};
      WORD_MSIX_INDEX: read_value = {24'd0, msix_index_q};
      default: begin
        for (int field = 0; field < 8; field++) begin
          read_value[4*field +: 4] = {2'd0, function_state[2*(8*cross_word[3:0]+field) +: 2]};
        end
      end
    endcase
    if (cross_word < 6'h10) begin
      if ((cross_word == WORD_CMD) | (cross_word > WORD_IMAGE_BEATS)) begin
        read_value = '0;
      end
    end
  end

  assign msix_word_index = 2'(cross_word - WORD_MSIX_DATA0);
  assign msix_read_word = msix_read_data[32*msix_word_index +: 32];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_state <= CORE_IDLE;
      armed <= 1'b0;
      acknowledge <= 1'b0;
      msix_read <= 1'b0;
      msix_write <= 1'b0;
    end else begin
      msix_read <= 1'b0;
      msix_write <= 1'b0;
      if (!request_sync) begin
        armed <= 1'b1;
        acknowledge <= 1'b0;
      end
      case (core_state)
        CORE_IDLE: begin
          if (new_request & msix_word & (!cross_write | msix_vector_write)) begin
            core_state <= CORE_WAIT_COMMAND;
          end else if (new_request) begin
            acknowledge <= 1'b1;
          end
        end
        CORE_WAIT_COMMAND: begin
          if (!request_sync) begin
            core_state <= CORE_IDLE;
          end else if (!busy) begin
            msix_read <= !cross_write;
            msix_write <= cross_write;
            core_state <= CORE_WAIT_MSIX;
          end
        end
        CORE_WAIT_MSIX: begin
          if (msix_done) begin
            acknowledge <= request_sync;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  assign msix_active = (core_state != CORE_IDLE);

  // CORE REGISTERS
  // Clocked only while a request is open in the core
  qsr_clock_gate u_regs_gate (
    .clk         (core_clk),
    .enable      ((request_sync & !acknowledge) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (regs_clock)
  );

  always_ff @(posedge regs_clock) begin
    if (core_reset) begin
      image_address_q <= '0;
      irq_enable <= '0;
      msix_index_q <= '0;
    end else begin
      if (new_request & cross_write) begin
        case (cross_word)
          WORD_IMAGE_ADDR_LO: image_address_q[31:6] <= cross_data[31:6];
          WORD_IMAGE_ADDR_HI: image_address_q[63:32] <= cross_data;
          WORD_IRQ_ENABLE: irq_enable <= {cross_data[7:4], 2'd0, cross_data[1:0]};
          WORD_MSIX_INDEX: msix_index_q <= cross_data[7:0];
          WORD_MSIX_DATA0: msix_hold[31:0] <= cross_data;
          WORD_MSIX_DATA0 + 6'd1: msix_hold[63:32] <= cross_data;
          WORD_MSIX_DATA0 + 6'd2: msix_hold[95:64] <= cross_data;
          default: begin
          end
        endcase
      end
    end
  end

  // ACKNOWLEDGE WORD
  // No reset, because the APB side can still take the word and the error on an acknowledgement
  // that a core reset has just cleared. They change only while a request is open and unanswered.
  always_ff @(posedge regs_clock) begin
    if (new_request) begin
      acknowledge_error <= command_write & busy;
      acknowledge_data <= cross_write ? 32'd0 : read_value;
    end
    if ((core_state == CORE_WAIT_MSIX) & msix_done) begin
      acknowledge_data <= cross_write ? 32'd0 : msix_read_word;
    end
  end

  assign image_address = image_address_q;
  assign msix_index = msix_index_q;
  assign msix_write_data = {cross_data, msix_hold};

  // INTERRUPTS AND COUNTERS
  always_comb begin
    protocol_error_count = '0;
    for (int slice = 0; slice < 4; slice++) begin
      protocol_error_count = protocol_error_count + {2'd0, protocol_error[slice]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      irq_status <= '0;
      protocol_errors <= '0;
      irq_level <= 1'b0;
    end else begin
      if (new_request & cross_write & (cross_word == WORD_IRQ_STATUS)) begin
        irq_status <= irq_status & ~cross_data[1:0];
      end
      if (command_done) begin
        irq_status[0] <= 1'b1;
      end
      if (protocol_error != 4'd0) begin
        irq_status[1] <= 1'b1;
      end
      if ({1'b0, protocol_errors} + {14'd0, protocol_error_count} > 17'hFFFF) begin
        protocol_errors <= 16'hFFFF;
      end else begin
        protocol_errors <= protocol_errors + {13'd0, protocol_error_count};
      end
      irq_level <= |({almost_full, 2'd0, irq_status} & irq_enable);
    end
  end

endmodule
