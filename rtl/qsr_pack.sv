// Save and restore streams of the slice, between 512-bit beats and the shadow, context bank and descriptor store.
module qsr_pack
  import qsr_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // COMMANDS
  input  logic                        command_valid,
  input  logic [2:0]                  command_op,
  input  logic                        command_device,
  input  logic [5:0]                  command_function,
  input  logic [5:0]                  command_count,
  input  logic [5:0]                  record_count,
  output logic                        done,

  // SAVE AND RESTORE STREAMS
  output logic                        save_valid,
  input  logic                        save_ready,
  output logic                        save_half,
  output logic [255:0]                save_data,
  input  logic                        restore_valid,
  output logic                        restore_ready,
  input  logic                        restore_half,
  input  logic [255:0]                restore_data,

  // BANK SLOTS
  output logic                        stream_reserve,
  output logic                        stream_slot_valid,
  output logic                        stream_context_enable,
  output logic                        stream_handle_enable,
  output logic                        stream_write,
  output logic [7:0]                  stream_queue,
  output logic [127:0]                stream_context_data,
  output logic [63:0]                 stream_handle_data,
  input  logic [127:0]                context_read_data,
  input  logic [63:0]                 handle_read_data,

  // SHADOW
  output logic                        gather_take,
  input  logic                        gather_valid,
  input  logic [40:0]                 gather_record,
  input  logic [41*SHADOW_DEPTH+40:0] entry_records,
  input  logic [SHADOW_DEPTH:0]       entry_valid,
  input  logic [SHADOW_DEPTH:0]       entry_pending,
  input  logic                        compacted,
  output logic                        restore_append,
  output logic [40:0]                 restore_record,

  // QUIESCE
  input  logic [2047:0]               state_bytes,

  output logic                        busy
);

  localparam int ENTRIES = SHADOW_DEPTH + 1;
  localparam int BEAT_ENTRIES = 4;          // paired context and handle reads keep three beats open
  localparam int RECORD_BEATS_MAX = (SHADOW_DEPTH + RECORDS_PER_BEAT - 1) / RECORDS_PER_BEAT;
  localparam logic [6:0] STATE_BEAT_FIRST = 7'(SLICE_BODY_BEATS - 4);

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_SAVE_START = 2'd1;
  localparam logic [1:0] MODE_SAVE = 2'd2;
  localparam logic [1:0] MODE_RESTORE = 2'd3;

  localparam logic [1:0] PHASE_RECORDS = 2'd0;
  localparam logic [1:0] PHASE_BODY = 2'd1;
  localparam logic [1:0] PHASE_END = 2'd2;

  localparam logic [1:0] BEAT_FIRST_CONTEXTS = 2'd0;
  localparam logic [1:0] BEAT_HANDLES = 2'd2;

  function automatic logic [2:0] record_beats_of(input logic [5:0] records);
    record_beats_of = 3'd0;
    for (int beat = 0; beat < 6; beat++) begin
      if (records > 6'(RECORDS_PER_BEAT * beat)) begin
        record_beats_of = record_beats_of + 3'd1;
      end
    end
  endfunction

  // COMMAND STATE
  logic [1:0] mode;
  logic       device;
  logic [5:0] function_index;
  logic [2:0] record_beats;
  logic [6:0] total_beats;
  logic [5:0] records_left;
  logic       start_save;
  logic       start_restore;
  logic       abort;

  assign abort = command_valid & (mode != MODE_IDLE);
  assign start_save = command_valid & (command_op == SEQ_SAVE);
  assign start_restore = command_valid & (command_op == SEQ_RESTORE);

  // ENTRY POOL
  logic [511:0]            entry_data [0:BEAT_ENTRIES-1];
  logic [BEAT_ENTRIES-1:0] entry_busy;
  logic [BEAT_ENTRIES-1:0] entry_complete;
  logic [2:0]              entry_tag [0:BEAT_ENTRIES-1];
  logic [BEAT_ENTRIES-1:0] allocate;
  logic [1:0]   first_free;
  logic [1:0]   second_free;
  logic [2:0]   free_count;

  always_comb begin
    logic found_first;
    logic found_second;
    found_first = 1'b0;
    found_second = 1'b0;
    first_free = 2'd0;
    second_free = 2'd0;
    free_count = 3'd0;
    for (int index = 0; index < BEAT_ENTRIES; index++) begin
      if (!entry_busy[index]) begin
        free_count = free_count + 3'd1;
        if (found_first & !found_second) begin
          second_free = 2'(index);
          found_second = 1'b1;
        end
        if (!found_first) begin
          first_free = 2'(index);
          found_first = 1'b1;
        end
      end
    end
  end

  // SAVE GENERATOR
  logic [1:0] phase;
  logic [6:0] record_beat_index;
  logic       record_active;
  logic [3:0] record_position;
  logic [4:0] group;
  logic [2:0] slot;
  logic [1:0] entry_first;
  logic [1:0] entry_second;
  logic [1:0] entry_handles;
  logic [6:0] body_base;

  logic       save_reserve;
  logic       record_allocate;
  logic       record_shift;
  logic       record_last;
  logic       body_allocate_first;
  logic       body_allocate_second;
  logic [1:0] save_context_entry;
  logic [1:0] save_handle_entry;
  logic [7:0] save_queue;
  logic       save_context_last;
  logic       save_handle_last;

  always_comb begin
    save_reserve = 1'b0;
    record_allocate = 1'b0;
    gather_take = 1'b0;
    body_allocate_first = 1'b0;
    body_allocate_second = 1'b0;
    save_context_entry = entry_first;
    save_handle_entry = entry_handles;
    save_queue = device ? {group, slot} : {function_index, slot[1:0]};
    save_context_last = (slot[1:0] == 2'd3);
    save_handle_last = device ? (slot == 3'd7) : (slot == 3'd3);
    record_shift = 1'b0;
    if ((mode == MODE_SAVE) & (phase == PHASE_RECORDS)) begin
      record_allocate = !record_active & !entry_busy[0];
      gather_take = record_active & (records_left != 6'd0) & gather_valid;
      record_shift = gather_take | (record_active & (records_left == 6'd0));
    end
    if ((mode == MODE_SAVE) & (phase == PHASE_BODY) & device) begin
      if (slot == 3'd0) begin
        save_reserve = (free_count >= 3'd2);
        body_allocate_first = save_reserve;
        save_context_entry = first_free;
        save_handle_entry = second_free;
      end else if (slot == 3'd4) begin
        save_reserve = (free_count >= 3'd1);
        body_allocate_second = save_reserve;
        save_context_entry = first_free;
      end else begin
        save_reserve = 1'b1;
        save_context_entry = slot[2] ? entry_second : entry_first;
      end
    end
    if ((mode == MODE_SAVE) & (phase == PHASE_BODY) & !device) begin
      save_reserve = (slot != 3'd0) | (!entry_busy[0] & !entry_busy[1]);
      body_allocate_first = (slot == 3'd0) & save_reserve;
      save_context_entry = 2'd0;
      save_handle_entry = 2'd1;
    end
  end

  assign record_last = (record_position == 4'(RECORDS_PER_BEAT - 1));

  always_ff @(posedge clk) begin
    if (reset | abort | (mode == MODE_SAVE_START)) begin
      phase <= (device | (record_count == 6'd0)) ? PHASE_BODY : PHASE_RECORDS;
      record_beat_index <= 7'd0;
      record_active <= 1'b0;
      record_position <= 4'd0;
      group <= 5'd0;
      slot <= 3'd0;
      body_base <= {4'd0, record_beats_of(record_count)};
    end else if (phase == PHASE_RECORDS) begin
      if (record_allocate) begin
        record_active <= 1'b1;
        record_position <= 4'd0;
      end
      // A short last beat is filled with zero records, so that a beat always takes twelve shifts.
      if (record_shift) begin
        record_position <= record_position + 4'd1;
        if (record_last) begin
          record_active <= 1'b0;
          record_beat_index <= record_beat_index + 7'd1;
        end
        if (record_last & ((records_left == 6'd0) | ((records_left == 6'd1) & gather_take))) begin
          phase <= PHASE_BODY;
        end
      end
    end else if ((phase == PHASE_BODY) & save_reserve) begin
      slot <= slot + 3'd1;
      if (body_allocate_first) begin
        entry_first <= save_context_entry;
        entry_handles <= save_handle_entry;
      end
      if (body_allocate_second) begin
        entry_second <= save_context_entry;
      end
      if (!device & (slot == 3'd3)) begin
        phase <= PHASE_END;
      end
      if (device & (slot == 3'd7)) begin
        slot <= 3'd0;
        group <= group + 5'd1;
        body_base <= body_base + 7'd3;
        if (group == 5'd31) begin
          phase <= PHASE_END;
        end
      end
    end
  end

  // RESTORE INPUT
  logic         input_valid;
  logic [511:0] input_data;
  logic         input_load;
  logic         low_load;
  logic         high_load;
  logic         input_low;
  logic [255:0] input_low_data;
  logic [255:0] input_high_data;
  logic         input_release;
  logic [6:0]   input_index;
  logic [6:0]   loaded_beats;
  logic [3:0]   restore_position;
  logic [3:0]   restore_slot;
  logic         restore_reserved_all;
  logic [1:0]   restore_beat;
  logic [4:0]   restore_group;
  logic         restore_reserve;
  logic         restore_piece_last;
  logic [7:0]   restore_queue;
  logic         restore_in_records;
  logic         restore_in_state;
  logic [6:0]   body_index;
  logic         input_low_clk;
  logic         input_high_clk;
  logic         r2_release;

  // A beat is complete when its high half follows its low half. A high half with no
  // low half before it, left over from an aborted transfer, is taken and dropped.
  assign low_load = restore_valid & restore_ready & !restore_half;
  assign high_load = restore_valid & restore_ready & restore_half;
  assign input_load = high_load & input_low;
  assign restore_in_records = (input_index < {4'd0, record_beats});
  assign body_index = input_index - {4'd0, record_beats};
  assign restore_in_state = device & (body_index >= STATE_BEAT_FIRST);

  always_comb begin
    restore_append = 1'b0;
    restore_reserve = 1'b0;
    input_release = 1'b0;
    restore_piece_last = (restore_beat == BEAT_HANDLES) & device ? (restore_slot == 4'd7) : (restore_slot == 4'd3);
    if (!device) begin
      restore_queue = {function_index, restore_slot[1:0]};
    end else if (restore_beat == BEAT_HANDLES) begin
      restore_queue = {restore_group, restore_slot[2:0]};
    end else begin
      restore_queue = {restore_group, restore_beat[0], restore_slot[1:0]};
    end
    if ((mode == MODE_RESTORE) & input_valid & !command_valid) begin
      if (restore_in_records) begin
        restore_append = 1'b1;
        input_release = (restore_position == 4'(RECORDS_PER_BEAT - 1)) | (records_left == 6'd1);
      end else if (restore_in_state) begin
        input_release = 1'b1;
      end else begin
        restore_reserve = !restore_reserved_all;
        input_release = r2_release;
      end
    end
  end

  always_comb begin
    restore_record = '0;
    for (int position = 0; position < RECORDS_PER_BEAT; position++) begin
      if (restore_position == 4'(position)) begin
        restore_record = input_data[41*position +: 41];
      end
    end

    // A function restore moves each record to the command's function
    if (!device) begin
      restore_record[39:34] = function_index;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | abort) begin
      input_valid <= 1'b0;
      input_low <= 1'b0;
    end else begin
      if (input_load) begin
        input_valid <= 1'b1;
      end else if (input_release) begin
        input_valid <= 1'b0;
      end
      if (low_load) begin
        input_low <= 1'b1;
      end else if (high_load) begin
        input_low <= 1'b0;
      end
    end
  end

  qsr_clock_gate u_input_low_gate (
    .clk         (clk),
    .enable      (reset | low_load),
    .test_enable (scan_en),
    .gated_clk   (input_low_clk)
  );

  qsr_clock_gate u_input_high_gate (
    .clk         (clk),
    .enable      (reset | high_load),
    .test_enable (scan_en),
    .gated_clk   (input_high_clk)
  );

  always_ff @(posedge input_low_clk) begin
    input_low_data <= restore_data;
  end

  always_ff @(posedge input_high_clk) begin
    input_high_data <= restore_data;
  end

  assign input_data = {input_high_data, input_low_data};

  always_ff @(posedge clk) begin
    if (reset | abort | start_restore) begin
      input_index <= 7'd0;
      loaded_beats <= 7'd0;
      restore_position <= 4'd0;
      restore_slot <= 4'd0;
      restore_reserved_all <= 1'b0;
      restore_beat <= BEAT_FIRST_CONTEXTS;
      restore_group <= 5'd0;
    end else begin
      if (input_load) begin
        loaded_beats <= loaded_beats + 7'd1;
      end
      if (restore_append) begin
        restore_position <= input_release ? 4'd0 : restore_position + 4'd1;
      end
      if (restore_reserve) begin
        restore_slot <= restore_piece_last ? 4'd0 : restore_slot + 4'd1;
        restore_reserved_all <= restore_piece_last;
      end
      if (input_release) begin
        input_index <= input_index + 7'd1;
        restore_reserved_all <= 1'b0;
        if (!restore_in_records & !restore_in_state) begin
          if (restore_beat == BEAT_HANDLES) begin
            restore_beat <= BEAT_FIRST_CONTEXTS;
            restore_group <= restore_group + 5'd1;
          end else if (!device) begin
            restore_beat <= BEAT_HANDLES;
          end else begin
            restore_beat <= restore_beat + 2'd1;
          end
        end
      end
    end
  end

  // The ready is registered, so it is raised only when the input register is sure to be empty.
  // After a low half it stays high for the high half, which the top sends next.
  always_ff @(posedge clk) begin
    if (reset | abort) begin
      restore_ready <= 1'b0;
    end else begin
      restore_ready <= (mode == MODE_RESTORE)
                     & !(input_valid & !input_release)
                     & !input_load
                     & ((loaded_beats + {6'd0, input_load}) != total_beats);
    end
  end

  // RESERVATION PIPELINE
  // A slot decided in cycle c lowers the port ready at c+1 and reaches the macro pins at c+4.
  logic       r1_valid;
  logic       r1_context;
  logic       r1_handle;
  logic       r1_write;
  logic       r1_release;
  logic [7:0] r1_queue;
  logic [1:0] r1_context_entry;
  logic [1:0] r1_context_piece;
  logic       r1_context_last;
  logic [1:0] r1_handle_entry;
  logic [2:0] r1_handle_lane;
  logic       r1_handle_last;
  logic       r2_valid;
  logic       r2_context;
  logic       r2_handle;
  logic       r2_write;
  logic       r2_last_piece;
  logic [7:0] r2_queue;
  logic [1:0] r2_context_entry;
  logic [1:0] r2_context_piece;
  logic       r2_context_last;
  logic [1:0] r2_handle_entry;
  logic [2:0] r2_handle_lane;
  logic       r2_handle_last;

  assign stream_reserve = save_reserve | restore_reserve;

  always_ff @(posedge clk) begin
    if (reset | abort) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
    end else begin
      r1_valid <= stream_reserve;
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (restore_reserve) begin
      r1_context <= (restore_beat != BEAT_HANDLES);
      r1_handle <= (restore_beat == BEAT_HANDLES);
      r1_write <= 1'b1;
      r1_release <= restore_piece_last;
      r1_queue <= restore_queue;
      r1_context_piece <= restore_slot[1:0];
      r1_handle_lane <= restore_slot[2:0];
    end else begin
      r1_context <= 1'b1;
      r1_handle <= 1'b1;
      r1_write <= 1'b0;
      r1_release <= 1'b0;
      r1_queue <= save_queue;
      r1_context_piece <= slot[1:0];
      r1_handle_lane <= slot;
    end
    r1_context_entry <= save_context_entry;
    r1_context_last <= save_context_last;
    r1_handle_entry <= save_handle_entry;
    r1_handle_last <= save_handle_last;
    r2_context <= r1_context;
    r2_handle <= r1_handle;
    r2_write <= r1_write;
    r2_last_piece <= r1_release;
    r2_queue <= r1_queue;
    r2_context_entry <= r1_context_entry;
    r2_context_piece <= r1_context_piece;
    r2_context_last <= r1_context_last;
    r2_handle_entry <= r1_handle_entry;
    r2_handle_lane <= r1_handle_lane;
    r2_handle_last <= r1_handle_last;
  end

  assign stream_slot_valid = r2_valid;
  assign stream_context_enable = r2_context;
  assign stream_handle_enable = r2_handle;
  assign stream_write = r2_write;
  assign stream_queue = r2_queue;
  assign stream_context_data = input_data[128*r2_context_piece +: 128];
  assign stream_handle_data = input_data[64*r2_handle_lane +: 64];

  // READ TAGS
  // The read registers of the bank hold the data of a slot two cycles after its macro edge.
  logic       t1_valid;
  logic       t1_read;
  logic       t2_valid;
  logic       t2_read;
  logic       t3_read;
  logic [1:0] t1_context_entry;
  logic [1:0] t1_context_piece;
  logic       t1_context_last;
  logic [1:0] t1_handle_entry;
  logic [2:0] t1_handle_lane;
  logic       t1_handle_last;
  logic [1:0] t2_context_entry;
  logic [1:0] t2_context_piece;
  logic       t2_context_last;
  logic [1:0] t2_handle_entry;
  logic [2:0] t2_handle_lane;
  logic       t2_handle_last;
  logic [1:0] t3_context_entry;
  logic [1:0] t3_context_piece;
  logic       t3_context_last;
  logic [1:0] t3_handle_entry;
  logic [2:0] t3_handle_lane;
  logic       t3_handle_last;

  always_ff @(posedge clk) begin
    if (reset | abort) begin
      t1_valid <= 1'b0;
      t1_read <= 1'b0;
      t2_valid <= 1'b0;
      t2_read <= 1'b0;
      t3_read <= 1'b0;
    end else begin
      t1_valid <= r2_valid;
      t1_read <= r2_valid & !r2_write;
      t2_valid <= t1_valid;
      t2_read <= t1_read;
      t3_read <= t2_read;
    end
  end

  always_ff @(posedge clk) begin
    t1_context_entry <= r2_context_entry;
    t1_context_piece <= r2_context_piece;
    t1_context_last <= r2_context_last;
    t1_handle_entry <= r2_handle_entry;
    t1_handle_lane <= r2_handle_lane;
    t1_handle_last <= r2_handle_last;
    t2_context_entry <= t1_context_entry;
    t2_context_piece <= t1_context_piece;
    t2_context_last <= t1_context_last;
    t2_handle_entry <= t1_handle_entry;
    t2_handle_lane <= t1_handle_lane;
    t2_handle_last <= t1_handle_last;
    t3_context_entry <= t2_context_entry;
    t3_context_piece <= t2_context_piece;
    t3_context_last <= t2_context_last;
    t3_handle_entry <= t2_handle_entry;
    t3_handle_lane <= t2_handle_lane;
    t3_handle_last <= t2_handle_last;
  end

  // OUTPUT ORDER
  // The source of the next beat is selected one cycle ahead from the next state, so that
  // the beat is one AND-OR of registers and a beat can follow a take at once.
  logic [6:0]              out_index;
  logic                    take;
  logic                    beat_valid;
  logic                    beat_ready;
  logic [511:0]            beat_data;
  logic                    half_load;
  logic                    second_half;                   // the next half to load is bits 511:256
  logic [2:0]              record_beats_next;
  logic [6:0]              total_beats_next;
  logic [BEAT_ENTRIES-1:0] entry_busy_base;               // next value if no beat is taken
  logic [BEAT_ENTRIES-1:0] entry_complete_base;
  logic [BEAT_ENTRIES-1:0] entry_busy_next [0:1];         // indexed by take
  logic [BEAT_ENTRIES-1:0] entry_complete_next [0:1];
  logic [2:0]              entry_tag_next [0:BEAT_ENTRIES-1];
  logic [6:0]              out_index_next [0:1];
  logic [BEAT_ENTRIES-1:0] select_entry_next [0:1];
  logic [1:0]              select_records_next;
  logic [1:0]              select_state_next;
  logic [1:0]              select_beat_next [0:1];
  logic [BEAT_ENTRIES-1:0] select_entry;
  logic                    select_records;
  logic                    select_state;
  logic [1:0]              select_beat;
  logic [511:0]            record_beat [0:RECORD_BEATS_MAX-1];
  logic [511:0]            record_beat_data;
  logic [511:0]            state_beat;
  logic [3:0]              state_beat_select;
  logic                    first_half;
  logic [ENTRIES-1:0]      record_mask;

  // A beat leaves as two halves, low first, and is taken with its high half.
  assign beat_ready = !save_valid | save_ready;
  assign half_load = beat_valid & beat_ready;
  assign take = half_load & second_half;
  assign record_beats_next = (mode == MODE_SAVE_START) ? record_beats_of(record_count) : record_beats;
  assign total_beats_next = {4'd0, record_beats_next} + (device ? 7'(SLICE_BODY_BEATS) : 7'd2);

  // take follows save_ready at the slice pin, so every next value is formed from registers
  // for both outcomes of take, and take only selects between the two at the registers.
  for (genvar taken = 0; taken < 2; taken++) begin : g_take
    logic                    saving_next;
    logic                    records_next;
    logic                    state_next;
    logic                    before_end;
    logic [6:0]              body_index_next;

    // A taken beat frees its entry, below reset, abort and allocation in priority.
    assign entry_busy_next[taken] = entry_busy_base & ~({BEAT_ENTRIES{1'(taken)}} & select_entry & ~allocate);
    assign entry_complete_next[taken] = entry_complete_base & ~({BEAT_ENTRIES{1'(taken)}} & select_entry);

    assign out_index_next[taken] = start_save ? 7'd0 : out_index + 7'(taken);
    assign saving_next = !reset & !command_valid
                       & ((mode == MODE_SAVE_START) | ((mode == MODE_SAVE) & (out_index_next[taken] != total_beats)));
    assign records_next = device & (out_index_next[taken] < {4'd0, record_beats_next});
    assign body_index_next = out_index_next[taken] - {4'd0, record_beats_next};
    assign state_next = device & !records_next & (body_index_next >= STATE_BEAT_FIRST);
    assign before_end = (out_index_next[taken] != total_beats_next);

    for (genvar index = 0; index < BEAT_ENTRIES; index++) begin : g_select
      assign select_entry_next[taken][index] = saving_next & !records_next & !state_next & before_end
                                             & entry_busy_next[taken][index] & entry_complete_next[taken][index]
                                             & (entry_tag_next[index] == out_index_next[taken][2:0]);
    end

    assign select_records_next[taken] = saving_next & records_next;
    assign select_state_next[taken] = saving_next & state_next & before_end;
    assign select_beat_next[taken] = records_next ? out_index_next[taken][1:0] : body_index_next[1:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_index <= 7'd0;
      select_entry <= '0;
      select_records <= 1'b0;
      select_state <= 1'b0;
      select_beat <= 2'd0;
    end else begin
      out_index <= out_index_next[take];
      select_entry <= select_entry_next[take];
      select_records <= select_records_next[take] | first_half;
      select_state <= select_state_next[take];
      select_beat <= first_half ? 2'd0 : select_beat_next[take];
    end
  end

  // A device save takes every record of the slice, which sit compacted at the bottom of the shadow.
  // In the command cycle the valid entries stand for the ones that the shadow marks pending.
  assign record_mask = entry_pending | (entry_valid & {ENTRIES{first_half}});

  always_comb begin
    for (int beat = 0; beat < RECORD_BEATS_MAX; beat++) begin
      record_beat[beat] = '0;
      for (int position = 0; position < RECORDS_PER_BEAT; position++) begin
        if (RECORDS_PER_BEAT * beat + position < ENTRIES) begin
          if (record_mask[RECORDS_PER_BEAT * beat + position]) begin
            record_beat[beat][41*position +: 41] = entry_records[41*(RECORDS_PER_BEAT * beat + position) +: 41];
          end
        end
      end
    end
  end

  always_comb begin
    record_beat_data = '0;
    for (int beat = 0; beat < RECORD_BEATS_MAX; beat++) begin
      if (select_beat == 2'(beat)) begin
        record_beat_data = record_beat[beat];
      end
    end
  end

  // A function save needs the state word of its queues from the same select.
  assign state_beat_select = 4'd1 << (device ? select_beat : function_index[5:4]);

  always_comb begin
    state_beat = '0;
    for (int index = 0; index < 4; index++) begin
      state_beat = state_beat | ({512{state_beat_select[index]}} & state_bytes[512*index +: 512]);
    end
  end

  // FIRST RECORD HALF
  // A device save loads the low half of its first record beat in the command cycle. The
  // record halves then reach the top two cycles earlier, which slice 0 needs to keep up
  // with its record slots.
  assign first_half = start_save & command_device & (mode == MODE_IDLE) & (|entry_valid) & compacted;

  // NEXT BEAT
  always_comb begin
    beat_data = ({512{select_records}} & record_beat_data) | ({512{select_state}} & state_beat);
    for (int index = 0; index < BEAT_ENTRIES; index++) begin
      beat_data = beat_data | ({512{select_entry[index]}} & entry_data[index]);
    end
    beat_data[255:0] = beat_data[255:0] | ({256{first_half}} & record_beat[0][255:0]);
  end

  assign beat_valid = (|select_entry) | (select_records & compacted) | select_state | first_half;

  // SAVE PORT REGISTER
  logic save_clk;

  qsr_clock_gate u_save_gate (
    .clk         (clk),
    .enable      (reset | half_load),
    .test_enable (scan_en),
    .gated_clk   (save_clk)
  );

  always_ff @(posedge clk) begin
    if (reset | abort) begin
      save_valid <= 1'b0;
      save_half <= 1'b0;
      second_half <= 1'b0;
    end else if (beat_ready) begin
      save_valid <= beat_valid;
      if (beat_valid) begin
        save_half <= second_half;
        second_half <= !second_half;
      end
    end
  end

  always_ff @(posedge save_clk) begin
    save_data <= second_half ? beat_data[511:256] : beat_data[255:0];
  end

  // ENTRY WRITES
  logic [BEAT_ENTRIES-1:0] context_write;
  logic [BEAT_ENTRIES-1:0] handle_write;
  logic [2:0]              allocate_tag [0:BEAT_ENTRIES-1];
  logic        handle_clear;
  logic [31:0] state_word;

  assign state_word = state_beat[32*function_index[3:0] +: 32];
  assign handle_clear = body_allocate_first & !device;

  always_comb begin
    allocate = '0;
    for (int index = 0; index < BEAT_ENTRIES; index++) begin
      allocate_tag[index] = 3'd0;
      context_write[index] = t3_read & (t3_context_entry == 2'(index));
      handle_write[index] = t3_read & (t3_handle_entry == 2'(index));
    end
    if (record_allocate) begin
      allocate[0] = 1'b1;
      allocate_tag[0] = record_beat_index[2:0];
    end
    for (int index = 0; index < BEAT_ENTRIES; index++) begin
      if (body_allocate_first & device & (save_context_entry == 2'(index))) begin
        allocate[index] = 1'b1;
        allocate_tag[index] = body_base[2:0];
      end
      if (body_allocate_first & device & (save_handle_entry == 2'(index))) begin
        allocate[index] = 1'b1;
        allocate_tag[index] = body_base[2:0] + 3'd2;
      end
      if (body_allocate_second & (save_context_entry == 2'(index))) begin
        allocate[index] = 1'b1;
        allocate_tag[index] = body_base[2:0] + 3'd1;
      end
    end
    if (handle_clear) begin
      allocate[0] = 1'b1;
      allocate_tag[0] = body_base[2:0];
      allocate[1] = 1'b1;
      allocate_tag[1] = body_base[2:0] + 3'd1;
    end
  end

  // Entry 0 also shifts in the records of a function beat, the oldest ending at the bottom,
  // and entry 1 takes the state word and zeros of a function handle beat at allocation.
  logic [511:0] record_shifted;

  assign record_shifted = {20'd0, (records_left != 6'd0) ? gather_record : 41'd0, entry_data[0][491:41]};

  for (genvar index = 0; index < BEAT_ENTRIES; index++) begin : g_entry
    logic         record_lanes;
    logic         clear_lanes;
    logic [511:0] stored;

    assign record_lanes = (index == 0) & record_shift;
    assign clear_lanes = (index == 1) & handle_clear;

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      logic        lane_clk;
      logic        lane_context;
      logic        lane_handle;
      logic        lane_clear;
      logic [63:0] lane_next;
      logic [63:0] lane_data;

      assign lane_context = context_write[index] & (t3_context_piece == 2'(lane / 2));
      assign lane_handle = handle_write[index] & (t3_handle_lane == 3'(lane));
      assign lane_clear = clear_lanes & (lane >= 4);

      always_comb begin
        if (record_lanes) begin
          lane_next = record_shifted[64*lane +: 64];
        end else if (lane_clear) begin
          lane_next = (lane == 4) ? {32'd0, state_word} : 64'd0;
        end else if (lane_context) begin
          lane_next = context_read_data[64*(lane % 2) +: 64];
        end else begin
          lane_next = handle_read_data;
        end
      end

      qsr_clock_gate u_gate (
        .clk         (clk),
        .enable      (reset | record_lanes | lane_clear | lane_context | lane_handle),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane_data <= lane_next;
      end

      assign stored[64*lane +: 64] = lane_data;
    end

    assign entry_data[index] = stored;

    always_comb begin
      entry_busy_base[index] = entry_busy[index];
      entry_complete_base[index] = entry_complete[index];
      entry_tag_next[index] = entry_tag[index];
      if (reset | abort) begin
        entry_busy_base[index] = 1'b0;
        entry_complete_base[index] = 1'b0;
        entry_tag_next[index] = 3'd0;
      end else if (allocate[index]) begin
        entry_busy_base[index] = 1'b1;
        entry_complete_base[index] = 1'b0;
        entry_tag_next[index] = allocate_tag[index];
      end else if ((context_write[index] & t3_context_last)
                 | (handle_write[index] & t3_handle_last)
                 | (record_lanes & record_last)) begin
        entry_complete_base[index] = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      entry_busy[index] <= entry_busy_next[take][index];
      entry_complete[index] <= entry_complete_next[take][index];
      entry_tag[index] <= entry_tag_next[index];
    end
  end

  // COMMAND SEQUENCE
  logic save_finished;
  logic restore_finished;

  assign save_finished = (mode == MODE_SAVE) & (out_index == total_beats) & !save_valid;
  assign restore_finished = (mode == MODE_RESTORE) & (input_index == total_beats) & !r1_valid & !r2_valid & !t1_valid;
  assign done = !command_valid & (save_finished | restore_finished);

  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= MODE_IDLE;
      device <= 1'b0;
      function_index <= 6'd0;
      record_beats <= 3'd0;
      total_beats <= 7'd0;
      records_left <= 6'd0;
    end else if (start_save) begin
      mode <= MODE_SAVE_START;
      device <= command_device;
      function_index <= command_function;
    end else if (start_restore) begin
      mode <= MODE_RESTORE;
      device <= command_device;
      function_index <= command_function;
      record_beats <= record_beats_of(command_count);
      total_beats <= {4'd0, record_beats_of(command_count)} + (command_device ? 7'(SLICE_BODY_BEATS) : 7'd2);
      records_left <= command_count;
    end else if (command_valid | done) begin
      mode <= MODE_IDLE;
    end else if (mode == MODE_SAVE_START) begin
      mode <= MODE_SAVE;
      record_beats <= record_beats_of(record_count);
      total_beats <= {4'd0, record_beats_of(record_count)} + (device ? 7'(SLICE_BODY_BEATS) : 7'd2);
      records_left <= record_count;
    end else if (gather_take | restore_append) begin
      records_left <= records_left - 6'd1;
    end
  end

  assign r2_release = r2_valid & r2_write & r2_last_piece;
  assign busy = (mode != MODE_IDLE) | r1_valid | r2_valid | t1_valid | t2_valid | t3_read | input_valid | save_valid;

endmodule
