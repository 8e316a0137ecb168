// Migration sequencer of the 64 virtual functions, one command at a time.
module qsr_seq
  import qsr_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // SOFTWARE COMMAND
  input  logic         command_valid,
  input  logic [3:0]   command_code,
  input  logic [5:0]   command_function,
  input  logic [63:6]  image_address,
  output logic         busy,
  output logic         command_done,
  output logic [15:0]  status,
  output logic [127:0] function_state,
  output logic [15:0]  image_beats,

  // SLICE COMMANDS
  output logic [3:0]   seq_valid,
  output logic [2:0]   seq_op,
  output logic         seq_device,
  output logic [5:0]   seq_function,
  output logic [23:0]  seq_count,
  output logic [3:0]   seq_clock_enable,
  input  logic [3:0]   seq_done,
  input  logic [3:0]   seq_error,
  input  logic [3:0]   seq_quiesced,
  input  logic [23:0]  seq_record_count,
  input  logic [3:0]   seq_shadow_empty,
  input  logic         doorbell_waiting,

  // HOST BUS
  output logic         clear_error,
  output logic         write_start,
  output logic [9:0]   write_beats,
  output logic         write_abort,
  output logic         read_start,
  output logic [63:6]  read_address,
  output logic [9:0]   read_beats,
  output logic         read_discard,
  output logic [63:6]  transfer_address,
  input  logic         write_busy,
  input  logic         read_busy,
  input  logic         axi_error,
  input  logic         axi_pending,
  input  logic         crc_error,
  input  logic         beat_valid,
  input  logic [511:0] header_beat,
  output logic         header_phase,

  // MERGE AND STAGING
  output logic         merge_start,
  output logic         merge_restore,
  output logic         merge_device,
  output logic [11:0]  merge_record_beats,
  output logic [511:0] header_data,
  output logic         broadcast_run,
  output logic         zero_fill,
  output logic         save_discard,
  output logic         save_run,
  input  logic         merge_done,
  output logic         staging_flush,

  // MSI-X STREAM
  output logic         msix_start,
  output logic         msix_restore,
  output logic [7:0]   msix_first_vector,
  output logic [6:0]   msix_beats,
  input  logic         msix_busy
);

  localparam logic [9:0] FUNCTION_BODY_BEATS = 10'(2 + 2 * SLICES);
  localparam logic [9:0] DEVICE_BODY_BEATS = 10'(1 + SLICES * SLICE_BODY_BEATS + MSIX_BEATS);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_WAIT_BUS,
    STATE_SLICE_WAIT,
    STATE_STOP_QUIESCE,
    STATE_SAVE_COUNT,
    STATE_SAVE_STREAM,
    STATE_READ_WAIT,
    STATE_READ_CHECK,
    STATE_RESERVE,
    STATE_RELEASE,
    STATE_RESTORE_STREAM
  } state_t;

  state_t       state;
  logic [3:0]   code;
  logic [5:0]   function_index;
  logic         device;
  logic [1:0]   settle;
  logic [3:0]   slice_pending;
  logic [3:0]   slice_refused;
  logic         check_sample;
  logic         check_waiting;  // a doorbell of the function in a record buffer at CHECK
  logic [127:0] states;         // two bits for each function

  logic         done_flag;
  logic         error_flag;
  logic [3:0]   error_code;
  logic [3:0]   pending_error;
  logic         aborting;

  logic [23:0]  counts;
  logic [9:0]   beats;
  logic [31:0]  header_magic;
  logic [3:0]   header_kind;
  logic [11:0]  header_reserved;
  logic         header_upper;   // any of bits 511:112
  logic [31:0]  header_counts;
  logic [15:0]  header_beats;

  logic         launch;
  logic [3:0]   launch_code;
  logic [5:0]   launch_function;
  logic         all_saved_or_stopped;
  logic         all_stopped;
  logic         allowed;
  logic [11:0]  save_record_beats;
  logic [9:0]   save_beats;
  logic [11:0]  header_record_beats;
  logic [9:0]   header_expected_beats;
  logic         header_counts_fit;
  logic         header_good;

  localparam logic [7:0] RECORDS_MAX = 8'd48;  // largest SHADOW_DEPTH that an image may come from

  function automatic logic [2:0] record_beats_of(input logic [5:0] records);
    logic [2:0] record_beats;
    record_beats = 3'd0;
    for (int step = 0; step < 6; step++) begin
      if (records > 6'(RECORDS_PER_BEAT * step)) begin
        record_beats = 3'(step + 1);
      end
    end
    return record_beats;
  endfunction

  // FUNCTION STATES
  always_comb begin
    all_saved_or_stopped = 1'b1;
    all_stopped = 1'b1;
    for (int index = 0; index < FUNCTIONS; index++) begin
      all_saved_or_stopped = all_saved_or_stopped & states[2*index+1];
      all_stopped = all_stopped & (states[2*index +: 2] == FUNCTION_STOPPED);
    end
  end

  always_comb begin
    case (command_code)
      CMD_STOP: allowed = (states[2*command_function +: 2] == FUNCTION_IDLE);
      CMD_SAVE: allowed = states[2*command_function+1];
      CMD_DISCARD: allowed = (states[2*command_function +: 2] == FUNCTION_SAVED);
      CMD_RESUME: allowed = states[2*command_function+1];
      CMD_RESTORE: allowed = (states[2*command_function +: 2] == FUNCTION_STOPPED);
      CMD_DEVICE_SAVE: allowed = all_saved_or_stopped;
      CMD_DEVICE_RESTORE: allowed = all_stopped & (&seq_shadow_empty);
      default: allowed = 1'b0;
    endcase
  end

  // SAVE IMAGE SIZE
  always_comb begin
    save_beats = device ? DEVICE_BODY_BEATS : FUNCTION_BODY_BEATS;
    for (int slice = 0; slice < 4; slice++) begin
      save_record_beats[3*slice +: 3] = record_beats_of(seq_record_count[6*slice +: 6]);
      save_beats = save_beats + 10'(save_record_beats[3*slice +: 3]);
    end
  end

  // RESTORE HEADER CHECK
  always_comb begin
    header_expected_beats = device ? DEVICE_BODY_BEATS : FUNCTION_BODY_BEATS;
    header_counts_fit = 1'b1;
    for (int slice = 0; slice < 4; slice++) begin
      header_record_beats[3*slice +: 3] = record_beats_of(header_counts[8*slice +: 6]);
      header_expected_beats = header_expected_beats + 10'(header_record_beats[3*slice +: 3]);
      header_counts_fit = header_counts_fit & (header_counts[8*slice +: 8] <= RECORDS_MAX);
    end
    header_good = (header_magic == IMAGE_MAGIC)
                & (header_reserved == 12'd0)
                & !header_upper
                & (header_kind == (device ? IMAGE_KIND_DEVICE : IMAGE_KIND_FUNCTION))
                & header_counts_fit
                & (header_beats == {6'd0, header_expected_beats});
  end

  // LAUNCH OF THE COMMANDS THAT USE THE HOST BUS
  assign launch_code = (state == STATE_IDLE) ? command_code : code;
  assign launch_function = (state == STATE_IDLE) ? command_function : function_index;
  assign launch = !axi_pending & (((state == STATE_IDLE) & command_valid & allowed
                  & ((command_code == CMD_SAVE) | (command_code == CMD_RESTORE)
                   | (command_code == CMD_DEVICE_SAVE) | (command_code == CMD_DEVICE_RESTORE)))
                  | (state == STATE_WAIT_BUS));

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      busy <= 1'b0;
      done_flag <= 1'b0;
      error_flag <= 1'b0;
      error_code <= ERROR_NONE;
      code <= '0;
      states <= '0;
      seq_valid <= '0;
      slice_pending <= '0;
      check_sample <= 1'b0;
      command_done <= 1'b0;
      clear_error <= 1'b0;
      write_start <= 1'b0;
      write_abort <= 1'b0;
      read_start <= 1'b0;
      read_discard <= 1'b0;
      merge_start <= 1'b0;
      msix_start <= 1'b0;
      staging_flush <= 1'b0;
      header_phase <= 1'b0;
      broadcast_run <= 1'b0;
      zero_fill <= 1'b0;
      save_discard <= 1'b0;
      save_run <= 1'b0;
      aborting <= 1'b0;
      image_beats <= '0;
    end else begin
      seq_valid <= '0;
      command_done <= 1'b0;
      clear_error <= 1'b0;
      write_start <= 1'b0;
      write_abort <= 1'b0;
      read_start <= 1'b0;
      read_discard <= 1'b0;
      merge_start <= 1'b0;
      msix_start <= 1'b0;
      staging_flush <= 1'b0;
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      slice_pending <= slice_pending & ~seq_done;
      slice_refused <= slice_refused | (seq_done & seq_error);

      // Sample the record buffers in the cycle the slices take their CHECK snapshot, one cycle
      // after seq_valid, so that a doorbell moving into a slice is seen on exactly one side
      check_sample <= (seq_valid != 4'd0) & (seq_op == SEQ_CHECK);
      if (check_sample) begin
        check_waiting <= doorbell_waiting;
      end

      // Accept a command
      if ((state == STATE_IDLE) & command_valid) begin
        code <= command_code;
        function_index <= command_function;
        device <= (command_code == CMD_DEVICE_SAVE) | (command_code == CMD_DEVICE_RESTORE);
        done_flag <= !allowed;
        error_flag <= !allowed;
        error_code <= allowed ? ERROR_NONE : ERROR_BAD_STATE;
        busy <= allowed;
        command_done <= !allowed;
        clear_error <= 1'b1;
        staging_flush <= 1'b1;
        slice_refused <= '0;
        aborting <= 1'b0;
        zero_fill <= 1'b0;
        save_discard <= 1'b0;
        broadcast_run <= 1'b0;
        header_phase <= 1'b0;
        seq_function <= command_function;
        seq_device <= 1'b0;
        seq_count <= '0;
        if (allowed) begin
          case (command_code)
            CMD_STOP: begin
              for (int index = 0; index < FUNCTIONS; index++) begin
                if (6'(index) == command_function) begin
                  states[2*index +: 2] <= FUNCTION_STOPPING;
                end
              end
              seq_valid <= 4'hF;
              slice_pending <= 4'hF;
              seq_op <= SEQ_STOP;
              state <= STATE_SLICE_WAIT;
            end
            CMD_RESUME: begin
              seq_valid <= 4'hF;
              slice_pending <= 4'hF;
              seq_op <= SEQ_RESUME;
              state <= STATE_SLICE_WAIT;
            end
            // DISCARD checks every slice first, so a refusal changes nothing anywhere
            CMD_DISCARD: begin
              seq_valid <= 4'hF;
              slice_pending <= 4'hF;
              seq_op <= SEQ_CHECK;
              state <= STATE_SLICE_WAIT;
            end
            default: begin
              state <= STATE_WAIT_BUS;
            end
          endcase
        end
      end

      // Launch a save or a restore once the bus has no transfer left from before
      if (launch) begin
        transfer_address <= image_address;
        if ((launch_code == CMD_SAVE) | (launch_code == CMD_DEVICE_SAVE)) begin
          seq_valid <= 4'hF;
          slice_pending <= 4'hF;
          seq_op <= SEQ_SAVE;
          seq_device <= (launch_code == CMD_DEVICE_SAVE);
          seq_function <= (launch_code == CMD_DEVICE_SAVE) ? 6'd0 : launch_function;
          settle <= 2'd2;
          state <= STATE_SAVE_COUNT;
        end else begin
          read_start <= 1'b1;
          read_address <= image_address;
          read_beats <= 10'd1;
          header_phase <= 1'b1;
          settle <= 2'd2;
          state <= STATE_READ_WAIT;
        end
      end

      case (state)
        STATE_SLICE_WAIT: begin
          if (slice_pending == 4'd0) begin
            if (code == CMD_STOP) begin
              settle <= 2'd2;
              state <= STATE_STOP_QUIESCE;
            end else if ((code == CMD_DISCARD) & (seq_op == SEQ_CHECK) & ((slice_refused != 4'd0) | check_waiting)) begin
              busy <= 1'b0;
              done_flag <= 1'b1;
              error_flag <= 1'b1;
              error_code <= ERROR_RECORD_AFTER_SAVE;
              command_done <= 1'b1;
              state <= STATE_IDLE;
            end else if ((code == CMD_DISCARD) & (seq_op == SEQ_CHECK)) begin
              seq_valid <= 4'hF;
              slice_pending <= 4'hF;
              seq_op <= SEQ_DISCARD;
            end else begin
              for (int index = 0; index < FUNCTIONS; index++) begin
                if (6'(index) == function_index) begin
                  states[2*index +: 2] <= (code == CMD_RESUME) ? FUNCTION_IDLE : FUNCTION_STOPPED;
                end
              end
              busy <= 1'b0;
              done_flag <= 1'b1;
              command_done <= 1'b1;
              state <= STATE_IDLE;
            end
          end
        end

        STATE_STOP_QUIESCE: begin
          if ((settle == 2'd0) & (&seq_quiesced)) begin
            for (int index = 0; index < FUNCTIONS; index++) begin
              if (6'(index) == function_index) begin
                states[2*index +: 2] <= FUNCTION_STOPPED;
              end
            end
            busy <= 1'b0;
            done_flag <= 1'b1;
            command_done <= 1'b1;
            state <= STATE_IDLE;
          end
        end

        // The record counts are valid from the second cycle after the SAVE pulse
        STATE_SAVE_COUNT: begin
          if (settle == 2'd0) begin
            counts <= seq_record_count;
            beats <= save_beats;
            merge_record_beats <= save_record_beats;
            merge_start <= 1'b1;
            merge_restore <= 1'b0;
            merge_device <= device;
            write_start <= 1'b1;
            write_beats <= save_beats;
            msix_start <= 1'b1;
            msix_restore <= 1'b0;
            msix_first_vector <= device ? 8'd0 : {function_index, 2'd0};
            msix_beats <= device ? 7'(MSIX_BEATS) : 7'd1;
            save_run <= 1'b1;
            settle <= 2'd2;
            state <= STATE_SAVE_STREAM;
          end
        end

        STATE_SAVE_STREAM: begin
          if (axi_error & !save_discard) begin
            write_abort <= 1'b1;
            save_discard <= 1'b1;
          end
          if ((settle == 2'd0) & (slice_pending == 4'd0) & merge_done & !write_busy & !msix_busy) begin
            // A save that ends with an error leaves its functions STOPPED, so that DISCARD waits
            // for a save whose image holds every record that the shadow has marked saved.
            for (int index = 0; index < FUNCTIONS; index++) begin
              if (device | (6'(index) == function_index)) begin
                states[2*index +: 2] <= (save_discard | axi_error) ? FUNCTION_STOPPED : FUNCTION_SAVED;
              end
            end
            if (!save_discard & !axi_error) begin
              image_beats <= {6'd0, beats};
            end
            save_run <= 1'b0;
            busy <= 1'b0;
            done_flag <= 1'b1;
            error_flag <= save_discard | axi_error;
            error_code <= (save_discard | axi_error) ? ERROR_AXI : ERROR_NONE;
            command_done <= 1'b1;
            state <= STATE_IDLE;
          end
        end

        STATE_READ_WAIT: begin
          if ((settle == 2'd0) & !read_busy) begin
            settle <= 2'd1;
            state <= STATE_READ_CHECK;
          end
        end

        // The CRC check of the last beat lands two cycles after the beat
        STATE_READ_CHECK: begin
          if (settle == 2'd0) begin
            if (axi_error | crc_error | (header_phase & !header_good)) begin
              busy <= 1'b0;
              done_flag <= 1'b1;
              error_flag <= 1'b1;
              error_code <= axi_error ? ERROR_AXI : crc_error ? ERROR_CRC : ERROR_HEADER;
              command_done <= 1'b1;
              header_phase <= 1'b0;
              state <= STATE_IDLE;
            end else if (header_phase & !device) begin
              header_phase <= 1'b0;
              beats <= header_expected_beats;
              read_start <= 1'b1;
              read_address <= transfer_address + 58'd1;
              read_beats <= header_expected_beats - 10'd1;
              settle <= 2'd2;
              state <= STATE_READ_WAIT;
            end else begin
              header_phase <= 1'b0;
              beats <= header_expected_beats;
              seq_valid <= 4'hF;
              slice_pending <= 4'hF;
              slice_refused <= '0;
              seq_op <= SEQ_RESERVE;
              for (int slice = 0; slice < 4; slice++) begin
                seq_count[6*slice +: 6] <= header_counts[8*slice +: 6];
              end
              state <= STATE_RESERVE;
            end
          end
        end

        STATE_RESERVE: begin
          if (slice_pending == 4'd0) begin
            if ((slice_refused != 4'd0) & (slice_refused != 4'hF)) begin
              seq_valid <= ~slice_refused;
              slice_pending <= ~slice_refused;
              seq_op <= SEQ_RELEASE;
              seq_device <= device;
              pending_error <= ERROR_NO_ROOM;
              state <= STATE_RELEASE;
            end else if (slice_refused != 4'd0) begin
              busy <= 1'b0;
              done_flag <= 1'b1;
              error_flag <= 1'b1;
              error_code <= ERROR_NO_ROOM;
              command_done <= 1'b1;
              state <= STATE_IDLE;
            end else begin
              seq_valid <= 4'hF;
              slice_pending <= 4'hF;
              seq_op <= SEQ_RESTORE;
              seq_device <= device;
              merge_start <= 1'b1;
              merge_restore <= 1'b1;
              merge_device <= device;
              merge_record_beats <= header_record_beats;
              broadcast_run <= 1'b1;
              msix_start <= 1'b1;
              msix_restore <= 1'b1;
              msix_first_vector <= device ? 8'd0 : {function_index, 2'd0};
              msix_beats <= '0;
              if (device) begin
                read_start <= 1'b1;
                read_address <= transfer_address + 58'd1;
                read_beats <= beats - 10'd1;
              end
              settle <= 2'd2;
              state <= STATE_RESTORE_STREAM;
            end
          end
        end

        // A device restore that fails keeps feeding zero beats until every slice ends its RESTORE
        STATE_RESTORE_STREAM: begin
          if ((axi_error | crc_error) & !aborting) begin
            aborting <= 1'b1;
            read_discard <= 1'b1;
            zero_fill <= 1'b1;
            pending_error <= axi_error ? ERROR_AXI : ERROR_CRC;
          end
          if ((settle == 2'd0) & (slice_pending == 4'd0) & merge_done & !msix_busy & !read_busy) begin
            broadcast_run <= 1'b0;
            if (aborting) begin
              seq_valid <= 4'hF;
              slice_pending <= 4'hF;
              seq_op <= SEQ_RELEASE;
              seq_device <= 1'b1;
              state <= STATE_RELEASE;
            end else begin
              image_beats <= {6'd0, beats};
              busy <= 1'b0;
              done_flag <= 1'b1;
              command_done <= 1'b1;
              state <= STATE_IDLE;
            end
          end
        end

        STATE_RELEASE: begin
          if (slice_pending == 4'd0) begin
            busy <= 1'b0;
            done_flag <= 1'b1;
            error_flag <= 1'b1;
            error_code <= pending_error;
            command_done <= 1'b1;
            state <= STATE_IDLE;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // HEADER CAPTURE
  always_ff @(posedge clk) begin
    if (header_phase & beat_valid) begin
      header_magic <= header_beat[31:0];
      header_kind <= header_beat[35:32];
      header_upper <= |header_beat[511:112];
      header_reserved <= {header_beat[63:56], header_beat[39:36]};
      header_counts <= header_beat[95:64];
      header_beats <= header_beat[111:96];
    end
  end

  // SAVE HEADER
  always_comb begin
    header_data = '0;
    header_data[31:0] = IMAGE_MAGIC;
    header_data[35:32] = device ? IMAGE_KIND_DEVICE : IMAGE_KIND_FUNCTION;
    header_data[47:40] = device ? 8'd0 : {2'd0, function_index};
    header_data[55:48] = 8'(SHADOW_DEPTH);
    for (int slice = 0; slice < 4; slice++) begin
      header_data[64+8*slice +: 8] = {2'd0, counts[6*slice +: 6]};
    end
    header_data[111:96] = {6'd0, beats};
  end

  // OUTPUTS
  assign status = {4'd0, code, error_code, 1'b0, error_flag, done_flag, busy};
  assign function_state = states;
  assign seq_clock_enable = {4{busy}};

endmodule
