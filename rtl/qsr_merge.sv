// Save merge and restore broadcast between the slices and the staging buffer, in image slot order.
module qsr_merge
  import qsr_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          clock_enable,
  input  logic          scan_en,

  // CONTROL
  input  logic          start,
  input  logic          restore,
  input  logic          device,
  input  logic [11:0]   record_beats,     // three bits for each slice
  input  logic          broadcast_run,
  input  logic          zero_fill,
  input  logic          discard,
  input  logic          save_run,         // read by the assertions only
  output logic          done,
  output logic          write_release,    // the write channel may start on the staged beats

  // SAVE SOURCES
  input  logic [511:0]  header_data,
  input  logic [3:0]    save_valid,
  output logic [3:0]    save_ready,
  input  logic [3:0]    save_half,
  input  logic [1023:0] save_data,
  input  logic          msix_save_valid,
  input  logic [511:0]  msix_save_data,
  output logic          msix_save_take,

  // READ CHANNEL BEATS
  input  logic          read_beat_valid,
  input  logic [511:0]  read_beat_data,

  // STAGING
  output logic          staging_write_valid,
  output logic [511:0]  staging_write_data,
  input  logic          staging_write_room,
  input  logic          staging_read_valid,
  input  logic [511:0]  staging_read_data,
  output logic          staging_read_accept,

  // RESTORE DESTINATIONS
  output logic [3:0]    restore_valid,
  input  logic [3:0]    restore_ready,
  output logic [3:0]    restore_half,
  output logic [1023:0] restore_data,
  output logic          msix_restore_valid,
  input  logic          msix_restore_ready,
  output logic [511:0]  msix_restore_data
);

  // A device body is one group of slots for each beat of a slice, the first groups with an MSI-X slot
  localparam logic [6:0] MSIX_GROUPS = 7'(MSIX_BEATS);
  localparam logic [6:0] LAST_GROUP = 7'(SLICE_BODY_BEATS - 1);

  // Record beats that cover the slices' latency to their first body beat, with one cycle
  // to spare. That beat is whole 15 cycles after seq_valid, and the header slot opens 4
  // cycles after seq_valid.
  localparam logic [4:0] COVER_BEATS = 5'd11;

  // Save entries above each slice, three when a slice can have more than two record beats
  localparam int RECORD_BEATS_MAX = (SHADOW_DEPTH + RECORDS_PER_BEAT - 1) / RECORDS_PER_BEAT;
  localparam int SAVE_ENTRIES = (RECORD_BEATS_MAX > 2) ? 3 : 2;
  localparam int ENTRY_BITS = $clog2(SAVE_ENTRIES);
  localparam logic [ENTRY_BITS-1:0] LAST_ENTRY = ENTRY_BITS'(SAVE_ENTRIES - 1);

  typedef enum logic [1:0] {
    PHASE_HEADER,
    PHASE_RECORDS,
    PHASE_BODY,
    PHASE_DONE
  } phase_t;

  phase_t       phase;
  logic         active;
  logic         restore_mode;
  logic         device_mode;
  logic [11:0]  beats_of_slice;
  logic [1:0]   record_slice;
  logic [2:0]   record_left;
  logic [2:0]   body_position;
  logic [6:0]   body_group;
  logic [4:0]   record_beat_total;
  logic [1:0]   beats_taken;      // saturates at two

  logic         slot_header;
  logic [3:0]   slot_slice;
  logic         slot_msix;
  logic [2:0]   search_start;
  logic         search_found;
  logic [1:0]   search_slice;
  logic         advance;

  logic [3:0]   held_valid;      // the read entry of the slice holds a whole beat
  logic [2:0]   first_halves;    // halves held for slice 0, before any is taken
  logic         first_ready;
  logic         source_valid;
  logic         take;
  logic [3:0]   held_take;

  logic         broadcast_valid;
  logic         destination_free;
  logic         accept;
  logic [3:0]   restore_load;
  logic [3:0]   restore_full;

  logic         merged_valid;
  logic         control_clock;

  logic [3:0][511:0] slice_read;       // the read entry of each slice in its slot, else zero
  logic [1:0][511:0] pair_merged;      // the two slices of a pair, merged above their channel
  logic [511:0]      column_broadcast; // the restore beat, gated for a zero fill in its column
  logic [1:0][511:0] pair_broadcast;
  logic [511:0]      column_save;      // the pairs' and MSI-X's save beat as the columns receive it
  logic [7:0]        column_restore;   // each column's copy of restore_mode

  // CONTROL CLOCK
  qsr_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (clock_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  // SLOT DECODE
  always_comb begin
    slot_header = active & (phase == PHASE_HEADER) & !restore_mode;
    slot_slice = '0;
    slot_msix = 1'b0;
    for (int slice = 0; slice < 4; slice++) begin
      if (active & (phase == PHASE_RECORDS) & (record_slice == 2'(slice))) begin
        slot_slice[slice] = 1'b1;
      end
      if (active & (phase == PHASE_BODY) & (body_position == 3'(slice))) begin
        slot_slice[slice] = 1'b1;
      end
    end
    if (active & (phase == PHASE_BODY) & (body_position == 3'd4)) begin
      slot_msix = 1'b1;
    end
  end

  // NEXT SLICE WITH RECORD BEATS
  always_comb begin
    search_start = (phase == PHASE_RECORDS) ? {1'b0, record_slice} + 3'd1 : 3'd0;
    search_found = 1'b0;
    search_slice = 2'd0;
    for (int slice = 3; slice >= 0; slice--) begin
      if ((3'(slice) >= search_start) && (beats_of_slice[3*slice +: 3] != 3'd0)) begin
        search_found = 1'b1;
        search_slice = 2'(slice);
      end
    end
  end

  // SLOT SEQUENCE
  // A restore has no header slot, so its header phase passes in one idle cycle
  assign advance = restore_mode ? (active & (phase == PHASE_HEADER)) | accept : take;

  always_ff @(posedge control_clock) begin
    if (reset) begin
      active <= 1'b0;
      phase <= PHASE_DONE;
      restore_mode <= 1'b0;
      device_mode <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      phase <= PHASE_HEADER;
      restore_mode <= restore;
      device_mode <= device;
      beats_of_slice <= record_beats;
    end else if (advance) begin
      case (phase)
        PHASE_HEADER,
        PHASE_RECORDS: begin
          if ((phase == PHASE_RECORDS) && (record_left != 3'd1)) begin
            record_left <= record_left - 3'd1;
          end else if (search_found) begin
            phase <= PHASE_RECORDS;
            record_slice <= search_slice;
            record_left <= beats_of_slice[3*search_slice +: 3];
          end else begin
            phase <= PHASE_BODY;
            body_position <= '0;
            body_group <= '0;
          end
        end
        PHASE_BODY: begin
          if (body_position == 3'd4) begin
            body_position <= '0;
            body_group <= body_group + 7'd1;
            if (!device_mode) begin
              phase <= PHASE_DONE;
            end
          end else if (body_position != 3'd3) begin
            body_position <= body_position + 3'd1;
          end else if (device_mode & (body_group < MSIX_GROUPS)) begin
            body_position <= 3'd4;
          end else if (!device_mode & (body_group == 7'd1)) begin
            body_position <= 3'd4;
          end else if (device_mode & (body_group == LAST_GROUP)) begin
            phase <= PHASE_DONE;
          end else begin
            body_position <= '0;
            body_group <= body_group + 7'd1;
          end
        end
        default: begin
          phase <= PHASE_DONE;
        end
      endcase
    end
  end

  assign done = active & (phase == PHASE_DONE);

  // WRITE START
  // A save with few record beats holds the write channel until its first body beat is merged,
  // so that W streams back to back while the slices fetch their body.
  always_comb begin
    record_beat_total = '0;
    for (int slice = 0; slice < 4; slice++) begin
      record_beat_total = record_beat_total + {2'd0, record_beats[3*slice +: 3]};
    end
  end

  // A save with no record beats waits for its second body beat, because a lone header
  // would leave a gap behind it while the staging buffer turns the first body beat around.
  always_ff @(posedge control_clock) begin
    if (reset) begin
      write_release <= 1'b0;
      beats_taken <= '0;
    end else if (start) begin
      write_release <= restore | (record_beat_total >= COVER_BEATS);
      beats_taken <= '0;
    end else if (take) begin
      if ((phase == PHASE_BODY) & (beats_taken == 2'd2)) begin
        write_release <= 1'b1;
      end
      if (beats_taken != 2'd2) begin
        beats_taken <= beats_taken + 2'd1;
      end
    end
  end

  // SLOT TAKE
  assign source_valid = (slot_header & first_ready) | (|(slot_slice & held_valid)) | (slot_msix & msix_save_valid);
  assign take = !restore_mode & source_valid & (staging_write_room | discard);
  assign held_take = slot_slice & {4{take}};
  assign msix_save_take = slot_msix & take;

  // The header waits until slice 0 holds as many halves as it has record beats. Its lane
  // then stays ahead of the record slots that follow, so that the merge takes every record
  // beat back to back and W can start at once.
  assign first_ready = (first_halves >= {1'b0, beats_of_slice[2:0]});

  always_ff @(posedge control_clock) begin
    if (reset) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= (take & !discard) | read_beat_valid;
    end
  end

  assign staging_write_valid = merged_valid;

  // RESTORE ACCEPT
  // A restore beat leaves its register as two halves, low first. The high half moves down
  // when the low half is taken, so that the lane is driven from flops, and the register
  // takes the next beat in the cycle its high half is taken.
  logic [3:0] restore_shift;
  logic [3:0] restore_drain;

  assign restore_shift = restore_full & restore_ready & ~restore_half;
  assign restore_drain = restore_full & restore_ready & restore_half;
  assign broadcast_valid = zero_fill | staging_read_valid;
  assign destination_free = (|(slot_slice & (~restore_full | restore_drain))) | (slot_msix & (msix_restore_ready | zero_fill));
  assign accept = restore_mode & broadcast_run & broadcast_valid & destination_free & ((phase == PHASE_RECORDS) | (phase == PHASE_BODY));
  assign staging_read_accept = accept & !zero_fill;
  assign restore_load = slot_slice & {4{accept}};
  assign msix_restore_valid = restore_mode & broadcast_run & !zero_fill & staging_read_valid & slot_msix;
  assign msix_restore_data = pair_broadcast[0];

  assign restore_valid = restore_full;

  // COLUMNS
  // Bits 64c to 64c+63 of a beat: the save select between the two pairs into the staging
  // write register, and the restore beat from the staging read side towards the pairs
  for (genvar column = 0; column < 8; column++) begin : g_column
    logic        column_clock;
    logic [63:0] merged_next;
    logic [63:0] merged_data;
    (* keep *) logic [63:0] broadcast;

    qsr_clock_gate u_gate (
      .clk         (clk),
      .enable      (clock_enable | reset),
      .test_enable (scan_en),
      .gated_clk   (column_clock)
    );

    always_comb begin
      merged_next = read_beat_data[64*column +: 64] & {64{read_beat_valid}};
      if (slot_header) begin
        merged_next = merged_next | header_data[64*column +: 64];
      end
      merged_next = merged_next | column_save[64*column +: 64];
    end

    always_ff @(posedge column_clock) begin
      if (take | read_beat_valid) begin
        merged_data <= merged_next;
      end
    end

    assign staging_write_data[64*column +: 64] = merged_data;

    // A copy of restore_mode beside the column drives its share of the crossing selects. One
    // register could not reach them along the whole strip within a cycle. The copies are kept,
    // because synthesis merges equal registers.
    logic restore_copy;
    (* keep *) always_ff @(posedge control_clock) begin
      if (reset) begin
        restore_copy <= 1'b0;
      end else if (start) begin
        restore_copy <= restore;
      end
    end
    assign column_restore[column] = restore_copy;

    // The zero fill is applied once in the column, on a kept net. Folded into each slice's
    // load select it cost about 1,000 more cells at synthesis.
    assign broadcast = staging_read_data[64*column +: 64] & {64{!zero_fill}};
    assign column_broadcast[64*column +: 64] = broadcast;
  end

  // CROSSING THE CENTRE
  // Save and restore never run together, so each direction across the middle of the strip
  // carries one 256-bit bus, which the sending end loads with the far pair's save beat or the
  // near columns' restore beat by restore_mode. The columns drop the bus during a restore,
  // because read beats are merged while the broadcast runs. The buses are kept, since
  // synthesis would otherwise fold each select into its receivers and split it again.
  // MSI-X stands at the west end, so the high half of its beat rides the same buses.
  (* keep *) logic [255:0] eastbound;  // from over slices 0 and 1 to columns 4 to 7 and slices 2 and 3
  (* keep *) logic [255:0] westbound;  // from over slices 2 and 3 to columns 0 to 3, slices 0 and 1 and MSI-X
  logic [255:0] save_east;
  logic [255:0] msix_low;

  assign save_east = pair_merged[0][511:256] | (msix_save_data[511:256] & {256{slot_msix}});
  assign msix_low = msix_save_data[255:0] & {256{slot_msix}};

  // The sending end of a bus quarter takes the copy of its restore column
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_crossing
    localparam int WEST = 64*quarter;
    localparam int EAST = 256 + 64*quarter;

    assign eastbound[WEST +: 64] = column_restore[quarter] ? column_broadcast[WEST +: 64] : save_east[WEST +: 64];
    assign westbound[WEST +: 64] = column_restore[quarter+4] ? column_broadcast[EAST +: 64] : pair_merged[1][WEST +: 64];

    assign column_save[WEST +: 64] = (pair_merged[0][WEST +: 64] | msix_low[WEST +: 64] | westbound[WEST +: 64])
                                     & {64{!column_restore[quarter]}};
    assign column_save[EAST +: 64] = pair_merged[1][EAST +: 64] | (eastbound[WEST +: 64] & {64{!column_restore[quarter+4]}});
  end

  assign pair_broadcast[0] = {westbound, column_broadcast[255:0]};
  assign pair_broadcast[1] = {column_broadcast[511:256], eastbound};

  // PAIRS
  // Slices 0 and 1, and 2 and 3, meet above the channel between them, so that only the
  // pairs' beats run along the strip to the columns. The pair's merged beat is kept as a
  // net, because synthesis would otherwise fold the two pairs and the column select into
  // one tree per bit that mixes slices from both ends of the strip.
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    (* keep *) logic [511:0] merged;

    assign merged = slice_read[2*pair] | slice_read[2*pair+1];
    assign pair_merged[pair] = merged;
  end

  // STAGES ABOVE THE SLICES
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic                    slice_clock;
    logic                    low_write;
    logic                    high_write;
    logic                    low_written;
    logic [ENTRY_BITS-1:0]   write_entry;
    logic [ENTRY_BITS-1:0]   read_entry;
    logic [ENTRY_BITS-1:0]   write_entry_next;
    logic [SAVE_ENTRIES-1:0] entry_valid;
    logic [SAVE_ENTRIES-1:0] entry_valid_next;
    logic [SAVE_ENTRIES-1:0] read_select;
    logic                    broadcast_low_write;
    logic                    broadcast_high_write;
    logic                    lane_ready;
    logic                    restore_held;
    logic                    restore_high;
    logic [511:0]            held_data;        // entry 0
    logic [511:0]            broadcast_data;   // entry 1, and the restore register

    qsr_clock_gate u_gate (
      .clk         (clk),
      .enable      (clock_enable | reset),
      .test_enable (scan_en),
      .gated_clk   (slice_clock)
    );

    // SAVE ENTRIES
    // Each slice has two beat entries, so that its record beats can be taken back to back
    // although a beat crosses its lane in two cycles. Entry 1 is the restore register, which
    // a save leaves free. A half is placed by save_half, and a beat is whole only when its
    // high half follows its low half, so a half left over from an aborted beat is never
    // taken as part of another. With three or four record beats a slice has a third entry,
    // because a freed entry holds a whole beat again only three cycles after its take, and
    // two entries would leave a gap before the third record beat.
    assign low_write = save_valid[slice] & save_ready[slice] & !save_half[slice];
    assign high_write = save_valid[slice] & save_ready[slice] & save_half[slice];

    always_comb begin
      entry_valid_next = entry_valid;
      write_entry_next = write_entry;
      if (high_write & low_written) begin
        entry_valid_next[write_entry] = 1'b1;
        write_entry_next = (write_entry == LAST_ENTRY) ? '0 : write_entry + 1'b1;
      end
      if (held_take[slice]) begin
        entry_valid_next[read_entry] = 1'b0;
      end
    end

    // The ready is registered: the lane may send a half whenever its write entry is free.
    always_ff @(posedge slice_clock) begin
      if (reset) begin
        entry_valid <= '0;
        write_entry <= '0;
        read_entry <= '0;
        low_written <= 1'b0;
        lane_ready <= 1'b0;
      end else begin
        entry_valid <= entry_valid_next;
        write_entry <= write_entry_next;
        lane_ready <= !entry_valid_next[write_entry_next];
        if (held_take[slice]) begin
          read_entry <= (read_entry == LAST_ENTRY) ? '0 : read_entry + 1'b1;
        end
        if (low_write) begin
          low_written <= 1'b1;
        end else if (high_write) begin
          low_written <= 1'b0;
        end
      end
    end

    assign save_ready[slice] = lane_ready;
    assign held_valid[slice] = entry_valid[read_entry];

    for (genvar entry = 0; entry < SAVE_ENTRIES; entry++) begin : g_read
      assign read_select[entry] = slot_slice[slice] & !restore_mode & (read_entry == ENTRY_BITS'(entry));
    end

    assign broadcast_low_write = low_write & (write_entry == ENTRY_BITS'(1));
    assign broadcast_high_write = high_write & (write_entry == ENTRY_BITS'(1));

    always_ff @(posedge slice_clock) begin
      if (low_write & (write_entry == '0)) begin
        held_data[255:0] <= save_data[256*slice +: 256];
      end
      if (high_write & (write_entry == '0)) begin
        held_data[511:256] <= save_data[256*slice +: 256];
      end
    end

    if (SAVE_ENTRIES > 2) begin : g_third
      logic [511:0] third_data;

      always_ff @(posedge slice_clock) begin
        if (low_write & (write_entry == LAST_ENTRY)) begin
          third_data[255:0] <= save_data[256*slice +: 256];
        end
        if (high_write & (write_entry == LAST_ENTRY)) begin
          third_data[511:256] <= save_data[256*slice +: 256];
        end
      end

      assign slice_read[slice] = ({512{read_select[0]}} & held_data)
                               | ({512{read_select[1]}} & broadcast_data)
                               | ({512{read_select[2]}} & third_data);
    end else begin : g_two
      assign slice_read[slice] = ({512{read_select[0]}} & held_data)
                               | ({512{read_select[1]}} & broadcast_data);
    end

    // Until the header is taken no beat of slice 0 has left its entries
    if (slice == 0) begin : g_first
      always_comb begin
        first_halves = {2'd0, low_written};
        for (int entry = 0; entry < SAVE_ENTRIES; entry++) begin
          first_halves = first_halves + {1'b0, entry_valid[entry], 1'b0};
        end
      end
    end

    // RESTORE REGISTER
    always_ff @(posedge slice_clock) begin
      if (reset) begin
        restore_held <= 1'b0;
        restore_high <= 1'b0;
      end else if (restore_load[slice]) begin
        restore_held <= 1'b1;
        restore_high <= 1'b0;
      end else if (restore_shift[slice]) begin
        restore_high <= 1'b1;
      end else if (restore_drain[slice]) begin
        restore_held <= 1'b0;
        restore_high <= 1'b0;
      end
    end

    assign restore_full[slice] = restore_held;
    assign restore_half[slice] = restore_high;

    always_ff @(posedge slice_clock) begin
      if (restore_load[slice]) begin
        broadcast_data[255:0] <= pair_broadcast[slice/2][255:0];
      end else if (restore_shift[slice]) begin
        broadcast_data[255:0] <= broadcast_data[511:256];
      end else if (broadcast_low_write) begin
        broadcast_data[255:0] <= save_data[256*slice +: 256];
      end
      if (restore_load[slice]) begin
        broadcast_data[511:256] <= pair_broadcast[slice/2][511:256];
      end else if (broadcast_high_write) begin
        broadcast_data[511:256] <= save_data[256*slice +: 256];
      end
    end

    assign restore_data[256*slice +: 256] = broadcast_data[255:0];
  end

  // ASSERTIONS
  // Registers start at any value and the reset arrives through its synchroniser,
  // so the checks wait for a reset to write this signature. Only the assertions
  // read it, and synthesis removes it.
  localparam logic [31:0] CHECKS_ARMED = 32'hA5C3_5A3C;
  logic [31:0] checks_armed;
  logic        checks_off;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= CHECKS_ARMED;
    end
  end

  assign checks_off = reset | (checks_armed != CHECKS_ARMED);

  // A beat on the shared buses belongs to the one operation that runs
  assert property (@(posedge clk) disable iff (checks_off) take |-> !broadcast_run);
  assert property (@(posedge clk) disable iff (checks_off) accept |-> !save_run);
  assert property (@(posedge clk) disable iff (checks_off) column_restore == {8{restore_mode}});

endmodule
