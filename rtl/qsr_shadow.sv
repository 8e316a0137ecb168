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
  output logic                        lookup_valid,
  output logic [7:0]                  lookup_queue,
  input  logic                        lookup_conflict,
  input  logic [1:0]                  lookup_state,
  input  logic                        lookup_zero,
  input  logic                        lookup_below,
  input  logic                        lookup_replaying,
  input  logic [5:0]                  lookup_count,
  output logic                        record_write,
  output logic [7:0]                  record_write_queue,
  output logic [5:0]                  record_write_count,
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
  output logic [SHADOW_DEPTH:0]       entry_valid,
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
  logic [1:0]  doorbell_waiting;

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

    // The gate opens on exactly the slot's write, so the slot holds in every cycle the value that a
    // load enable would give it. The slot has no reset, so the enable needs no reset term.
    for (genvar place = 0; place < 2; place++) begin : g_place
      logic        slot_clk;
      logic [39:0] stored;

      qsr_clock_gate u_slot_gate (
        .clk         (port_clk),
        .enable      (push & (write_pointer == 1'(place))),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        stored <= input_record[kind];
      end

      assign slot[place] = stored;
    end

    assign head_valid[kind] = (fill != 2'd0);
    assign head_record[kind] = slot[read_pointer];

    // Doorbells of the checked function that wait here are not in the saved image.
    if (kind == 0) begin : g_waiting
      for (genvar position = 0; position < 2; position++) begin : g_slot
        assign doorbell_waiting[position] = ((fill == 2'd2) | ((fill == 2'd1) & (read_pointer == 1'(position))))
                                          & (slot[position][39:34] == command_function);
      end
    end
  end

  // SHADOW ENTRIES
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] saved;
  logic [ENTRIES-1:0] from_image;
  logic [ENTRIES-1:0] replay;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] pending;
  logic [40:0]        entry [0:ENTRIES-1];   // kind, local queue, record

  // COMMAND DECODE
  logic save_command;
  logic stop_command;
  logic resume_command;
  logic reserve_command;
  logic check_command;

  assign save_command = command_valid & (command_op == SEQ_SAVE);
  assign stop_command = command_valid & (command_op == SEQ_STOP);
  assign resume_command = command_valid & (command_op == SEQ_RESUME);
  assign reserve_command = command_valid & (command_op == SEQ_RESERVE);
  assign check_command = command_valid & (command_op == SEQ_CHECK);

  // RECORD DECISION
  localparam logic [2:0] ACTION_WAIT = 3'd0;
  localparam logic [2:0] ACTION_DELIVER = 3'd1;
  localparam logic [2:0] ACTION_SHADOW = 3'd2;
  localparam logic [2:0] ACTION_EJECT = 3'd3;
  localparam logic [2:0] ACTION_DROP = 3'd4;

  function automatic logic [2:0] record_decision(
    input logic       from_replay,
    input logic       kind,
    input logic [1:0] run_state,
    input logic       zero,
    input logic       below_limit,
    input logic       replaying,
    input logic       has_free,
    input logic       same_queue,
    input logic       room
  );
    logic may_deliver;
    may_deliver = (kind == KIND_COMPLETION) ? room : room & below_limit;
    if (from_replay) begin
      record_decision = (room & below_limit) ? ACTION_DELIVER : ACTION_WAIT;
    end else if ((kind == KIND_COMPLETION) & zero) begin
      record_decision = ACTION_DROP;
    end else if ((run_state == RUN_STATE_RUN) & !replaying) begin
      record_decision = may_deliver ? ACTION_DELIVER : ACTION_WAIT;
    end else if (run_state == RUN_STATE_STOPPED) begin
      record_decision = has_free ? ACTION_SHADOW : ACTION_WAIT;
    end else if (has_free) begin
      record_decision = ACTION_SHADOW;
    end else if (!may_deliver) begin
      record_decision = ACTION_WAIT;
    end else begin
      record_decision = same_queue ? ACTION_EJECT : ACTION_DELIVER;
    end
  endfunction

  // LOOKUP STAGE
  // A record is looked up in one cycle and acted on in the next. The lookup skips the
  // source and the function of the record being acted on, whose state that action may change.
  logic [1:0]  source;
  logic [1:0]  source_next;
  logic [3:0]  source_ready;
  logic        source_valid;
  logic        candidate_valid;
  logic [40:0] candidate_record;
  logic [40:0] source_record;
  logic        command_busy;
  logic        command_active;
  logic        lookup_go;
  logic        act_pending;
  logic [1:0]  act_source;
  logic [40:0] act_record;
  logic [1:0]  act_state;
  logic        act_zero;
  logic        act_below;
  logic        act_replaying;
  logic [5:0]  act_count;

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

  // A source skipped for the record in the act stage keeps its turn. Otherwise a waiting
  // doorbell and a completion of the same function would skip each other for ever.
  logic act_skip;

  always_ff @(posedge clk) begin
    if (reset) begin
      source <= SOURCE_DOORBELL;
    end else if (!(source_valid & act_skip)) begin
      source <= source_next;
    end
  end

  assign source_record = (source == SOURCE_REPLAY) ? candidate_record : {source[0], head_record[source[0]]};
  assign command_active = command_valid | command_busy;
  assign act_skip = act_pending & ((act_source == source) | (act_record[39:34] == source_record[39:34]));
  assign lookup_queue = source_record[39:32];
  assign lookup_valid = source_valid & !command_active & !act_skip;
  assign lookup_go = lookup_valid & !lookup_conflict;

  always_ff @(posedge clk) begin
    if (reset) begin
      act_pending <= 1'b0;
    end else begin
      act_pending <= lookup_go;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_go) begin
      act_source <= source;
      act_record <= source_record;
      act_state <= lookup_state;
      act_zero <= lookup_zero;
      act_below <= lookup_below;
      act_replaying <= lookup_replaying;
      act_count <= lookup_count;
    end
  end

  // ACT STAGE
  // The record gives way to a port count change of its queue in the same cycle.
  logic        act_valid;
  logic        act_replay;
  logic        act_kind;
  logic [7:0]  act_queue;
  logic [2:0]  action;
  logic        deliver;
  logic        to_shadow;
  logic        eject;
  logic        consumed;
  logic        replay_deliver;
  logic        push;
  logic        append;
  logic        append_attempt;
  logic        append_replay;
  logic        restore_accept;
  logic        shadow_has_free;
  logic        shadow_same_queue;
  logic        output_room;
  logic [6:0]  occupied;
  logic [6:0]  reserved;

  assign act_replay = (act_source == SOURCE_REPLAY);
  assign act_kind = act_record[40];
  assign act_queue = act_record[39:32];
  assign act_valid = act_pending & !command_active & !restore_append
                   & !(request_valid & ((request_op == OP_WRITE_RETIRE) | (request_op == OP_WRITE_ISSUE))
                       & (request_queue == act_queue));
  assign action = record_decision(act_replay, act_kind, act_state, act_zero, act_below, act_replaying,
                                  shadow_has_free, shadow_same_queue, output_room);

  assign deliver = act_valid & (action == ACTION_DELIVER);
  assign to_shadow = act_valid & (action == ACTION_SHADOW);
  assign eject = act_valid & (action == ACTION_EJECT);
  assign protocol_error = act_valid & (action == ACTION_DROP);
  assign consumed = act_valid & (action != ACTION_WAIT);
  assign replay_deliver = deliver & act_replay;
  assign push = deliver | eject;
  assign input_pop[0] = consumed & (act_source == SOURCE_DOORBELL);
  assign input_pop[1] = consumed & (act_source == SOURCE_COMPLETION);
  assign append_replay = (act_state == RUN_STATE_RUN) & act_replaying;

  // A delivered doorbell or replay adds one to the count, a completion that goes to the
  // shadow removes one, and a completion that passes through or ejects leaves it.
  assign record_write = (deliver & (act_replay | (act_kind == KIND_DOORBELL)))
                      | (eject & (act_kind == KIND_DOORBELL))
                      | (to_shadow & (act_kind == KIND_COMPLETION));
  assign record_write_queue = act_queue;
  assign record_write_count = act_count + (to_shadow ? 6'h3F : 6'h01);

  assign shadow_has_free = (occupied < DEPTH);
  assign restore_accept = restore_append & ((reserved != 7'd0) | shadow_has_free);
  assign append = to_shadow | eject | restore_accept;
  assign append_attempt = restore_append | (act_pending & !act_replay);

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
      queue_match[index] = valid[index] & (entry[index][39:32] == act_queue);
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

  assign eject_mode = act_pending & !act_replay & !shadow_has_free;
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
    end else if (stop_command & (candidate_record[39:34] == command_function)) begin
      candidate_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_load) begin
      candidate_record <= output_record;
    end
  end

  // COMMANDS
  logic               reserve_ok;
  logic               held_release;
  logic               held_device;
  logic               apply_remove;
  logic [ENTRIES-1:0] save_mask;
  logic [ENTRIES-1:0] release_mask;
  logic [ENTRIES-1:0] discard_mask;
  logic [ENTRIES-1:0] count_mask;
  logic               check_refuse;
  logic [ENTRIES-1:0] removal_mask;
  logic [6:0]         mask_count;
  logic [6:0]         free_entries;

  assign free_entries = DEPTH - occupied;
  assign reserve_ok = reserve_command & (free_entries >= {1'b0, command_count});

  assign save_mask = command_device ? valid : function_match;
  assign discard_mask = function_match & saved;
  assign release_mask = valid & from_image & ((command_busy ? held_device : command_device) ? valid : function_match);
  assign resume_has_records = |function_match;

  // A command counts its records in the cycle of command_valid, in which the record processor
  // stands still, so that the count is registered for the second cycle after seq_valid.
  always_comb begin
    case (command_op)
      SEQ_SAVE: count_mask = save_mask;
      SEQ_DISCARD: count_mask = discard_mask;
      default: count_mask = release_mask;
    endcase
  end

  assign check_refuse = (|(function_match & ~saved)) | (|doorbell_waiting);

  always_comb begin
    mask_count = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      mask_count = mask_count + {6'd0, count_mask[index]};
    end
  end

  // DISCARD and RELEASE remove their records in the cycle after the command.
  always_ff @(posedge clk) begin
    if (reset) begin
      command_busy <= 1'b0;
      held_release <= 1'b0;
      held_device <= 1'b0;
      record_count <= 6'd0;
    end else if (command_valid & (command_op == SEQ_DISCARD)) begin
      command_busy <= 1'b1;
      held_release <= 1'b0;
      held_device <= 1'b0;
      record_count <= mask_count[5:0];
    end else if (command_valid & (command_op == SEQ_RELEASE)) begin
      command_busy <= 1'b1;
      held_release <= 1'b1;
      held_device <= command_device;
      record_count <= mask_count[5:0];
    end else if (save_command) begin
      record_count <= mask_count[5:0];
    end else begin
      command_busy <= 1'b0;
    end
  end

  // CHECK answers from the snapshot taken with seq_valid and changes nothing.
  assign apply_remove = command_busy;
  assign removal_mask = held_release ? release_mask : discard_mask;
  assign command_done = stop_command
                      | resume_command
                      | reserve_command
                      | check_command
                      | command_busy;
  assign command_error = (reserve_command & !reserve_ok) | (check_command & check_refuse);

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
    // A gate opens for a moving entry and for the append place only. Opening it for the newest
    // entry as well would reload that entry from the empty one above it.
    for (int index = 0; index < ENTRIES - 1; index++) begin
      data_enable[index] = (shift[index] & valid[index + 1]) | (append_attempt & place[index]);
    end
    data_enable[ENTRIES - 1] = append_attempt & place[ENTRIES - 1];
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
  assign new_record = restore_append ? restore_record : act_record;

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
          replay[index] <= !restore_append & append_replay;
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

  assign entry_valid = valid;
  assign entry_pending = pending;

  // RECORD OUTPUT
  logic [1:0]  out_valid;
  logic [40:0] out_first;
  logic [40:0] out_second;
  logic [40:0] push_record;
  logic        pop;

  assign push_record = eject ? output_record : act_record;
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

  // The second place takes every pushed record, so that ctx_record_ready steers only the first.
  always_ff @(posedge clk) begin
    if (push) begin
      out_second <= push_record;
    end
  end

  assign ctx_record_valid = out_valid[0];
  assign ctx_record_kind = out_first[40];
  assign ctx_record_queue = out_first[39:32];
  assign ctx_record_data = out_first[31:0];

  assign busy = (|head_valid) | candidate_valid | (|replay_match) | compacting | command_busy | out_valid[0];

endmodule
