// Doorbell shadow with the record buffers, the record processor and the record port to the queue engine.
module qsr_shadow
  import qsr_pkg::*;
(
  input  logic                        port_clk,     // ungated branch
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // RECORD INPUTS
  input  logic                        doorbell_valid,
  output logic                        doorbell_ready,
  input  logic [7:0]                  doorbell_queue,
  input  logic [31:0]                 doorbell_data,
  input  logic                        completion_valid,
  output logic                        completion_ready,
  input  logic [7:0]                  completion_queue,
  input  logic [31:0]                 completion_data,

  // RECORD OUTPUT
  output logic                        ctx_record_valid,
  input  logic                        ctx_record_ready,
  output logic                        ctx_record_kind,
  output logic [7:0]                  ctx_record_queue,
  output logic [31:0]                 ctx_record_data,

  // QUIESCE
  output logic                        record_valid,
  output logic [7:0]                  record_queue,
  output logic                        record_kind,
  output logic                        record_replay,
  output logic                        shadow_has_free,
  output logic                        shadow_same_queue,
  output logic                        output_room,
  input  logic                        record_deliver,
  input  logic                        record_to_shadow,
  input  logic                        record_eject,
  input  logic                        record_drop,
  input  logic                        record_append_replay,
  input  logic                        request_valid,
  input  logic [2:0]                  request_op,
  input  logic [7:0]                  request_queue,
  output logic                        resume_has_records,
  output logic                        replay_done,
  output logic [5:0]                  replay_done_function,

  // COMMANDS
  input  logic                        command_valid,
  input  logic [2:0]                  command_op,
  input  logic                        command_device,
  input  logic [5:0]                  command_function,
  input  logic [5:0]                  command_count,
  output logic                        command_done,
  output logic                        command_error,
  output logic [5:0]                  record_count,
  output logic                        protocol_error,
  output logic                        shadow_empty,
  output logic                        almost_full,

  // PACK
  input  logic                        gather_take,
  output logic                        gather_valid,
  output logic [40:0]                 gather_record,
  output logic [41*SHADOW_DEPTH+40:0] entry_records,
  output logic [SHADOW_DEPTH:0]       entry_pending,
  output logic                        compacted,
  input  logic                        restore_append,
  input  logic [40:0]                 restore_record,

  output logic                        busy
);

  // One spare entry lets an eject append in the cycle that frees the oldest record.
  localparam int ENTRIES = SHADOW_DEPTH + 1;
  localparam logic [6:0] DEPTH = 7'(SHADOW_DEPTH);

  localparam logic [1:0] SOURCE_DOORBELL = 2'd0;
  localparam logic [1:0] SOURCE_COMPLETION = 2'd1;
  localparam logic [1:0] SOURCE_REPLAY = 2'd2;

  // RECORD INPUT BUFFERS
  logic [1:0]  input_valid;
  logic [1:0]  input_ready;
  logic [39:0] input_record [0:1];
  logic [1:0]  input_pop;
  logic [1:0]  head_valid;
  logic [39:0] head_record [0:1];

  assign input_valid = {completion_valid, doorbell_valid};
  assign input_record[0] = {doorbell_queue, doorbell_data};
  assign input_record[1] = {completion_queue, completion_data};
  assign doorbell_ready = input_ready[0];
  assign completion_ready = input_ready[1];

  for (genvar kind = 0; kind < 2; kind++) begin : g_input
    logic [39:0] slot [0:1];
    logic        write_pointer;
    logic        read_pointer;
    logic [1:0]  fill;
    logic [1:0]  fill_next;
    logic        push;

    assign push = input_valid[kind] & input_ready[kind];
    assign fill_next = fill + {1'b0, push} - {1'b0, input_pop[kind]};

    always_ff @(posedge port_clk) begin
      if (reset) begin
        fill <= 2'd0;
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
        input_ready[kind] <= 1'b0;
      end else begin
        fill <= fill_next;
        write_pointer <= write_pointer ^ push;
        read_pointer <= read_pointer ^ input_pop[kind];
        input_ready[kind] <= (fill_next != 2'd2);
      end
    end

    always_ff @(posedge port_clk) begin
      if (push) begin
        slot[write_pointer] <= input_record[kind];
      end
    end

    assign head_valid[kind] = (fill != 2'd0);
    assign head_record[kind] = slot[read_pointer];
  end

  // SHADOW ENTRIES
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] saved;
  logic [ENTRIES-1:0] from_image;
  logic [ENTRIES-1:0] replay;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] pending;
  logic [40:0]        entry [0:ENTRIES-1];   // kind, local queue, record

  // RECORD SOURCE
  logic [1:0]  source;
  logic [1:0]  source_next;
  logic [3:0]  source_ready;
  logic        source_valid;
  logic        candidate_valid;
  logic [40:0] candidate_record;
  logic [31:0] record_data;
  logic        stall;
  logic        conflict;
  logic        command_busy;

  assign source_ready = {1'b0, candidate_valid, head_valid};
  assign source_valid = source_ready[source];

  always_comb begin
    logic [1:0] first;
    logic [1:0] second;
    first = (source == SOURCE_REPLAY) ? SOURCE_DOORBELL : source + 2'd1;
    second = (first == SOURCE_REPLAY) ? SOURCE_DOORBELL : first + 2'd1;
    if (source_ready[first]) begin
      source_next = first;
    end else if (source_ready[second]) begin
      source_next = second;
    end else begin
      source_next = source;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      source <= SOURCE_DOORBELL;
    end else begin
      source <= source_next;
    end
  end

  assign record_replay = (source == SOURCE_REPLAY);
  assign record_kind = record_replay ? candidate_record[40] : source[0];
  assign record_queue = record_replay ? candidate_record[39:32] : head_record[source[0]][39:32];
  assign record_data = record_replay ? candidate_record[31:0] : head_record[source[0]][31:0];

  // A record waits one cycle behind a count change of its queue at the port, so that
  // every count sees at most one change a cycle.
  assign conflict = request_valid
                  & ((request_op == OP_WRITE_RETIRE) | (request_op == OP_WRITE_ISSUE))
                  & (request_queue == record_queue);
  assign stall = command_valid | command_busy | restore_append;
  assign record_valid = source_valid & !stall & !conflict;

  // ACTIONS
  logic deliver;
  logic to_shadow;
  logic eject;
  logic replay_deliver;
  logic push;
  logic append;
  logic append_attempt;
  logic restore_accept;
  logic [6:0] occupied;
  logic [6:0] reserved;

  assign deliver = record_valid & record_deliver;
  assign to_shadow = record_valid & record_to_shadow;
  assign eject = record_valid & record_eject;
  assign replay_deliver = deliver & record_replay;
  assign push = deliver | eject;
  assign protocol_error = record_valid & record_drop;
  assign input_pop[0] = record_valid & (source == SOURCE_DOORBELL) & (record_deliver | record_to_shadow | record_eject | record_drop);
  assign input_pop[1] = record_valid & (source == SOURCE_COMPLETION) & (record_deliver | record_to_shadow | record_eject | record_drop);

  assign shadow_has_free = (occupied < DEPTH);
  assign restore_accept = restore_append & ((reserved != 7'd0) | shadow_has_free);
  assign append = to_shadow | eject | restore_accept;
  assign append_attempt = restore_append | (source_valid & !record_replay);

  // SEARCHES
  logic [ENTRIES-1:0] queue_match;
  logic [ENTRIES-1:0] function_match;
  logic [ENTRIES-1:0] candidate_function_match;
  logic [ENTRIES-1:0] replay_match;
  logic [ENTRIES-1:0] gather_match;
  logic [ENTRIES-1:0] eject_pick;
  logic [ENTRIES-1:0] replay_pick;
  logic [ENTRIES-1:0] gather_pick;
  logic [ENTRIES-1:0] output_pick;
  logic [40:0]        output_record;
  logic               eject_mode;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      queue_match[index] = valid[index] & (entry[index][39:32] == record_queue);
      function_match[index] = valid[index] & (entry[index][39:34] == command_function);
      candidate_function_match[index] = valid[index] & (entry[index][39:34] == candidate_record[39:34]);
    end
  end

  assign replay_match = valid & replay;
  assign gather_match = valid & pending;
  assign shadow_same_queue = |queue_match;

  // Oldest first: entry 0 is the oldest.
  always_comb begin
    logic eject_seen;
    logic replay_seen;
    logic gather_seen;
    eject_seen = 1'b0;
    replay_seen = 1'b0;
    gather_seen = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      eject_pick[index] = queue_match[index] & !eject_seen;
      replay_pick[index] = replay_match[index] & !replay_seen;
      gather_pick[index] = gather_match[index] & !gather_seen;
      eject_seen = eject_seen | queue_match[index];
      replay_seen = replay_seen | replay_match[index];
      gather_seen = gather_seen | gather_match[index];
    end
  end

  // The eject, the replay candidate and the save gather share one read of the shadow,
  // in that order, because only a function save can wait.
  logic candidate_wanted;

  assign eject_mode = source_valid & !record_replay & !shadow_has_free;
  assign candidate_wanted = !candidate_valid & (|replay_match) & !command_valid & !command_busy;
  assign output_pick = eject_mode ? eject_pick : candidate_wanted ? replay_pick : gather_pick;

  always_comb begin
    output_record = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      output_record = output_record | ({41{output_pick[index]}} & entry[index]);
    end
  end

  assign gather_valid = (|gather_match) & !eject_mode & !candidate_wanted;
  assign gather_record = output_record;

  // REPLAY CANDIDATE
  logic candidate_load;
  logic replay_last;

  assign candidate_load = candidate_wanted & !eject_mode;
  assign replay_last = !(|(replay_match & ~candidate & candidate_function_match));
  assign replay_done = replay_deliver & replay_last;
  assign replay_done_function = candidate_record[39:34];

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else if (candidate_load) begin
      candidate_valid <= 1'b1;
    end else if (replay_deliver) begin
      candidate_valid <= 1'b0;
    end else if (eject & (|(eject_pick & candidate))) begin
      candidate_valid <= 1'b0;
    end else if (command_valid & (command_op == SEQ_STOP) & (candidate_record[39:34] == command_function)) begin
      candidate_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_load) begin
      candidate_record <= output_record;
    end
  end

  // COMMANDS
  logic               save_command;
  logic               stop_command;
  logic               resume_command;
  logic               reserve_command;
  logic               reserve_ok;
  logic               held_release;
  logic               held_device;
  logic               held_refuse;
  logic               apply_remove;
  logic [ENTRIES-1:0] save_mask;
  logic [ENTRIES-1:0] release_mask;
  logic [ENTRIES-1:0] discard_mask;
  logic [ENTRIES-1:0] count_mask;
  logic [ENTRIES-1:0] removal_mask;
  logic [6:0]         mask_count;
  logic [6:0]         free_entries;

  assign save_command = command_valid & (command_op == SEQ_SAVE);
  assign stop_command = command_valid & (command_op == SEQ_STOP);
  assign resume_command = command_valid & (command_op == SEQ_RESUME);
  assign reserve_command = command_valid & (command_op == SEQ_RESERVE);
  assign free_entries = DEPTH - occupied;
  assign reserve_ok = reserve_command & (free_entries >= {1'b0, command_count});

  assign save_mask = command_device ? valid : function_match;
  assign discard_mask = function_match & saved;
  assign release_mask = valid & from_image & ((command_busy ? held_device : command_device) ? valid : function_match);
  assign resume_has_records = |function_match;

  always_comb begin
    case (command_op)
      SEQ_SAVE: count_mask = save_mask;
      SEQ_DISCARD: count_mask = discard_mask;
      default: count_mask = release_mask;
    endcase
    mask_count = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      mask_count = mask_count + {6'd0, count_mask[index]};
    end
  end

  // DISCARD and RELEASE count their records in the command cycle and remove them in the next.
  always_ff @(posedge clk) begin
    if (reset) begin
      command_busy <= 1'b0;
      held_release <= 1'b0;
      held_device <= 1'b0;
      held_refuse <= 1'b0;
      record_count <= 6'd0;
    end else if (command_valid & (command_op == SEQ_DISCARD)) begin
      command_busy <= 1'b1;
      held_release <= 1'b0;
      held_device <= 1'b0;
      held_refuse <= |(function_match & ~saved);
      record_count <= mask_count[5:0];
    end else if (command_valid & (command_op == SEQ_RELEASE)) begin
      command_busy <= 1'b1;
      held_release <= 1'b1;
      held_device <= command_device;
      held_refuse <= 1'b0;
      record_count <= mask_count[5:0];
    end else if (save_command) begin
      record_count <= mask_count[5:0];
    end else begin
      command_busy <= 1'b0;
    end
  end

  assign apply_remove = command_busy & !held_refuse;
  assign removal_mask = held_release ? release_mask : discard_mask;
  assign command_done = (command_valid & ((command_op == SEQ_STOP) | (command_op == SEQ_RESUME) | (command_op == SEQ_RESERVE)))
                      | command_busy;
  assign command_error = (reserve_command & !reserve_ok) | (command_busy & held_refuse);

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= 7'd0;
      reserved <= 7'd0;
    end else if (apply_remove & held_release) begin
      occupied <= occupied - {1'b0, record_count} - reserved;
      reserved <= 7'd0;
    end else if (apply_remove) begin
      occupied <= occupied - {1'b0, record_count};
    end else if (reserve_ok) begin
      occupied <= occupied + {1'b0, command_count};
      reserved <= reserved + {1'b0, command_count};
    end else if (restore_accept & (reserved != 7'd0)) begin
      reserved <= reserved - 7'd1;
    end else if (restore_accept | to_shadow) begin
      occupied <= occupied + 7'd1;
    end else if (replay_deliver) begin
      occupied <= occupied - 7'd1;
    end
  end

  assign shadow_empty = !(|valid);
  assign almost_full = ((occupied - reserved) >= (DEPTH - 7'd8));

  // COMPACTION
  // Every entry above the lowest hole moves down one place a cycle, and an appended
  // record lands just above the newest one after that move.
  logic [ENTRIES-1:0] shift;
  logic [ENTRIES-1:0] highest;
  logic [ENTRIES-1:0] place;
  logic [ENTRIES-1:0] data_enable;
  logic               compacting;

  always_comb begin
    logic hole;
    logic above;
    hole = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      hole = hole | !valid[index];
      shift[index] = hole;
    end
    above = 1'b0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      highest[index] = valid[index] & !above;
      above = above | valid[index];
    end
    compacting = 1'b0;
    for (int index = 0; index < ENTRIES - 1; index++) begin
      compacting = compacting | (shift[index] & valid[index + 1]);
    end
    for (int index = 0; index < ENTRIES; index++) begin
      if (compacting) begin
        place[index] = highest[index];
      end else if (index == 0) begin
        place[index] = !(|valid);
      end else begin
        place[index] = highest[index - 1];
      end
    end
    for (int index = 0; index < ENTRIES - 1; index++) begin
      data_enable[index] = (shift[index] & valid[index + 1]) | (place[index] & append_attempt);
    end
    data_enable[ENTRIES - 1] = place[ENTRIES - 1] & append_attempt;
  end

  assign compacted = !compacting;

  // ENTRY UPDATE
  logic [ENTRIES-1:0] remove;
  logic [ENTRIES-1:0] kept_valid;
  logic [ENTRIES-1:0] kept_saved;
  logic [ENTRIES-1:0] kept_from_image;
  logic [ENTRIES-1:0] kept_replay;
  logic [ENTRIES-1:0] kept_candidate;
  logic [ENTRIES-1:0] kept_pending;
  logic [ENTRIES-1:0] stop_mark;
  logic [40:0]        new_record;

  assign stop_mark = stop_command ? function_match : '0;
  assign remove = (replay_deliver ? candidate : '0)
                | (eject ? eject_pick : '0)
                | (apply_remove ? removal_mask : '0);
  assign kept_valid = valid & ~remove;
  assign kept_saved = saved | (save_command ? save_mask : '0);
  assign kept_from_image = reserve_ok ? '0 : from_image;
  assign kept_replay = (replay | (resume_command ? function_match : '0)) & ~stop_mark;
  assign kept_candidate = (candidate | (candidate_load ? replay_pick : '0)) & ~stop_mark;
  assign kept_pending = save_command ? save_mask : pending & ~(gather_take ? gather_pick : '0);
  assign new_record = restore_append ? restore_record : {record_kind, record_queue, record_data};

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      saved <= '0;
      from_image <= '0;
      replay <= '0;
      candidate <= '0;
      pending <= '0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (place[index] & append) begin
          valid[index] <= 1'b1;
          saved[index] <= 1'b0;
          from_image[index] <= restore_append;
          replay[index] <= !restore_append & record_append_replay;
          candidate[index] <= 1'b0;
          pending[index] <= 1'b0;
        end else if (shift[index] & (index < ENTRIES - 1)) begin
          valid[index] <= kept_valid[(index + 1) % ENTRIES];
          saved[index] <= kept_saved[(index + 1) % ENTRIES];
          from_image[index] <= kept_from_image[(index + 1) % ENTRIES];
          replay[index] <= kept_replay[(index + 1) % ENTRIES];
          candidate[index] <= kept_candidate[(index + 1) % ENTRIES];
          pending[index] <= kept_pending[(index + 1) % ENTRIES];
        end else if (shift[index]) begin
          valid[index] <= 1'b0;
          saved[index] <= 1'b0;
          from_image[index] <= 1'b0;
          replay[index] <= 1'b0;
          candidate[index] <= 1'b0;
          pending[index] <= 1'b0;
        end else begin
          valid[index] <= kept_valid[index];
          saved[index] <= kept_saved[index];
          from_image[index] <= kept_from_image[index];
          replay[index] <= kept_replay[index];
          candidate[index] <= kept_candidate[index];
          pending[index] <= kept_pending[index];
        end
      end
    end
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic        entry_clk;
    logic [40:0] stored;

    qsr_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | data_enable[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (index < ENTRIES - 1) begin : g_shifting
      always_ff @(posedge entry_clk) begin
        if (place[index] & append_attempt) begin
          stored <= new_record;
        end else begin
          stored <= entry[index + 1];
        end
      end
    end else begin : g_top
      always_ff @(posedge entry_clk) begin
        stored <= new_record;
      end
    end

    assign entry[index] = stored;
    assign entry_records[41*index +: 41] = stored;
  end

  assign entry_pending = pending;

  // RECORD OUTPUT
  logic [1:0]  out_valid;
  logic [40:0] out_first;
  logic [40:0] out_second;
  logic [40:0] push_record;
  logic        pop;

  assign push_record = replay_deliver ? candidate_record
                     : eject ? output_record
                     : {record_kind, record_queue, record_data};
  assign pop = out_valid[0] & ctx_record_ready;
  assign output_room = !out_valid[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 2'b00;
    end else begin
      out_valid[0] <= (out_valid[0] & !pop) | push | (pop & out_valid[1]);
      out_valid[1] <= (out_valid[1] & !pop) | (push & out_valid[0] & !pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_first <= '0;
    end else if (pop & out_valid[1]) begin
      out_first <= out_second;
    end else if (push & (!out_valid[0] | pop)) begin
      out_first <= push_record;
    end
  end

  always_ff @(posedge clk) begin
    if (push & out_valid[0] & !pop) begin
      out_second <= push_record;
    end
  end

  assign ctx_record_valid = out_valid[0];
  assign ctx_record_kind = out_first[40];
  assign ctx_record_queue = out_first[39:32];
  assign ctx_record_data = out_first[31:0];

  assign busy = (|head_valid) | candidate_valid | (|replay_match) | compacting | command_busy | out_valid[0];

endmodule
