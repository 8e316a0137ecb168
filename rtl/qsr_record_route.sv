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

  logic [1:0]             port_valid;
  logic [1:0][9:0]        port_queue;
  logic [1:0][31:0]       port_data;
  logic [1:0][3:0]        port_ready;
  logic [1:0]             accepted;
  logic [1:0][3:0]        ready;
  logic [1:0][3:0]        outgoing_valid;
  logic [1:0][3:0]        outgoing_ready;
  logic [1:0][3:0][39:0]  outgoing_record;
  logic [1:0][3:0]        function_waiting;
  logic                   port_waiting;

  assign outgoing_ready = {slice_completion_ready, slice_doorbell_ready};

  // PORT REGISTERS
  // Valid, queue and data are captured in every cycle on the ungated clock, and the transfer is
  // decided after the capture from the ready bits that were driven in that cycle.
  always_ff @(posedge clk) begin
    port_valid <= {completion_valid, doorbell_valid};
    port_queue <= {completion_queue, doorbell_queue};
    port_data <= {completion_data, doorbell_data};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_ready <= '0;
    end else begin
      port_ready <= ready;
    end
  end

  for (genvar kind = 0; kind < 2; kind++) begin : g_accept
    assign accepted[kind] = port_valid[kind] & port_ready[kind][port_queue[kind][1:0]];
  end

  // THREE-ENTRY BUFFER FOR EACH KIND AND SLICE
  // Ready depends only on the buffer of its own slice, so one blocked slice never holds another.
  // A taken record is still in the port register when ready is next decided, so ready keeps an
  // entry for it whenever ready is high now. With two entries the rate to one slice would drop
  // to two records in three cycles.
  for (genvar kind = 0; kind < 2; kind++) begin : g_kind
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      logic             push;
      logic             pop;
      logic [1:0]       count;
      logic [1:0]       count_next;
      logic [1:0]       write_pointer;
      logic [1:0]       read_pointer;
      logic [2:0]       occupied;
      logic [2:0]       entry_clock;
      logic [2:0][39:0] entry;
      logic [2:0]       entry_match;

      assign push = accepted[kind] & (port_queue[kind][1:0] == 2'(slice));
      assign pop = (count != 2'd0) & outgoing_ready[kind][slice];
      assign count_next = count + {1'b0, push} - {1'b0, pop};

      always_ff @(posedge clk) begin
        if (reset) begin
          count <= '0;
          write_pointer <= '0;
          read_pointer <= '0;
          occupied <= '0;
          ready[kind][slice] <= 1'b0;
        end else begin
          count <= count_next;
          ready[kind][slice] <= (count_next != 2'd3) & ((count_next != 2'd2) | !ready[kind][slice]);
          if (push) begin
            write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
          end
          if (pop) begin
            read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
          end
          for (int index = 0; index < 3; index++) begin
            if (push & (write_pointer == 2'(index))) begin
              occupied[index] <= 1'b1;
            end else if (pop & (read_pointer == 2'(index))) begin
              occupied[index] <= 1'b0;
            end
          end
        end
      end

      // Each entry is clocked only when it is written
      for (genvar index = 0; index < 3; index++) begin : g_entry
        logic [39:0] stored;

        qsr_clock_gate u_entry_gate (
          .clk         (clk),
          .enable      ((push & (write_pointer == 2'(index))) | reset),
          .test_enable (scan_en),
          .gated_clk   (entry_clock[index])
        );

        always_ff @(posedge entry_clock[index]) begin
          stored <= {port_queue[kind][9:2], port_data[kind]};
        end

        assign entry[index] = stored;
        assign entry_match[index] = occupied[index] & (stored[39:34] == check_function);
      end

      // A waiting record of the checked function, in any occupied entry
      assign function_waiting[kind][slice] = |entry_match;

      assign outgoing_valid[kind][slice] = (count != 2'd0);
      assign outgoing_record[kind][slice] = entry[read_pointer];
    end
  end

  // A doorbell taken at the pins and still in the port register waits as well
  assign port_waiting = accepted[0] & (port_queue[0][9:4] == check_function);

  assign doorbell_waiting = (|function_waiting[0]) | port_waiting;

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
