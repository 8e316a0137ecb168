// Doorbell and completion routing to the slice that owns the queue.
module qsr_record_route (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // DOORBELL PINS
  input  logic         doorbell_valid,
  output logic [3:0]   doorbell_ready,
  input  logic [9:0]   doorbell_queue,
  input  logic [31:0]  doorbell_data,

  // COMPLETION PINS
  input  logic         completion_valid,
  output logic [3:0]   completion_ready,
  input  logic [9:0]   completion_queue,
  input  logic [31:0]  completion_data,

  // SLICE SIDE
  output logic [3:0]   slice_doorbell_valid,
  input  logic [3:0]   slice_doorbell_ready,
  output logic [31:0]  slice_doorbell_queue,
  output logic [127:0] slice_doorbell_data,
  output logic [3:0]   slice_completion_valid,
  input  logic [3:0]   slice_completion_ready,
  output logic [31:0]  slice_completion_queue,
  output logic [127:0] slice_completion_data,

  // DISCARD CHECK
  input  logic [5:0]   check_function,
  output logic         doorbell_waiting
);

  logic [1:0]             incoming_valid;
  logic [1:0][9:0]        incoming_queue;
  logic [1:0][31:0]       incoming_data;
  logic [1:0][3:0]        ready;
  logic [1:0][3:0]        outgoing_valid;
  logic [1:0][3:0]        outgoing_ready;
  logic [1:0][3:0][39:0]  outgoing_record;
  logic [1:0][3:0]        function_waiting;

  assign incoming_valid = {completion_valid, doorbell_valid};
  assign incoming_queue = {completion_queue, doorbell_queue};
  assign incoming_data = {completion_data, doorbell_data};
  assign outgoing_ready = {slice_completion_ready, slice_doorbell_ready};

  // TWO-ENTRY BUFFER FOR EACH KIND AND SLICE
  // Ready depends only on the buffer of its own slice, so one blocked slice never holds another
  for (genvar kind = 0; kind < 2; kind++) begin : g_kind
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      logic             push;
      logic             pop;
      logic [1:0]       count;
      logic [1:0]       count_next;
      logic             write_pointer;
      logic             read_pointer;
      logic             room;
      logic [1:0]       entry_clock;
      logic [1:0][39:0] entry;

      assign push = incoming_valid[kind] & room & (incoming_queue[kind][1:0] == 2'(slice));
      assign pop = (count != 2'd0) & outgoing_ready[kind][slice];
      assign count_next = count + {1'b0, push} - {1'b0, pop};

      always_ff @(posedge clk) begin
        if (reset) begin
          count <= '0;
          write_pointer <= 1'b0;
          read_pointer <= 1'b0;
          room <= 1'b0;
        end else begin
          count <= count_next;
          room <= (count_next != 2'd2);
          if (push) begin
            write_pointer <= !write_pointer;
          end
          if (pop) begin
            read_pointer <= !read_pointer;
          end
        end
      end

      // Each entry is clocked only when it is written
      for (genvar index = 0; index < 2; index++) begin : g_entry
        logic [39:0] stored;

        qsr_clock_gate u_entry_gate (
          .clk         (clk),
          .enable      ((push & (write_pointer == 1'(index))) | reset),
          .test_enable (scan_en),
          .gated_clk   (entry_clock[index])
        );

        always_ff @(posedge entry_clock[index]) begin
          stored <= {incoming_queue[kind][9:2], incoming_data[kind]};
        end

        assign entry[index] = stored;
      end

      // A waiting record of the checked function, in either occupied entry
      assign function_waiting[kind][slice] =
          ((count != 2'd0) & (entry[read_pointer][39:34] == check_function)) |
          ((count == 2'd2) & (entry[!read_pointer][39:34] == check_function));

      assign ready[kind][slice] = room;
      assign outgoing_valid[kind][slice] = (count != 2'd0);
      assign outgoing_record[kind][slice] = entry[read_pointer];
    end
  end

  assign doorbell_waiting = |function_waiting[0];

  // SLICE OUTPUTS
  assign doorbell_ready = ready[0];
  assign completion_ready = ready[1];
  assign slice_doorbell_valid = outgoing_valid[0];
  assign slice_completion_valid = outgoing_valid[1];

  for (genvar slice = 0; slice < 4; slice++) begin : g_out
    assign slice_doorbell_queue[8*slice +: 8] = outgoing_record[0][slice][39:32];
    assign slice_doorbell_data[32*slice +: 32] = outgoing_record[0][slice][31:0];
    assign slice_completion_queue[8*slice +: 8] = outgoing_record[1][slice][39:32];
    assign slice_completion_data[32*slice +: 32] = outgoing_record[1][slice][31:0];
  end

endmodule
