// Completion event queue, held behind the DMA writes of the message it reports, and the event output stage.
module tme_event #(
  parameter int DEPTH = 16
) (
  input  logic         clk,
  input  logic         core_reset_n,

  // Events from the match core
  input  logic         event_push,
  input  logic [127:0] event_data,
  input  logic         event_wait,
  input  logic [15:0]  event_sequence,
  output logic [4:0]   event_space,

  // Message progress
  input  logic         header_valid,
  input  logic         message_done,
  input  logic [15:0]  message_done_sequence,
  output logic         event_hold,

  // Event stream
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [127:0] evt_data
);

  // Queue, entry 0 at the head
  logic [DEPTH-1:0]      queue_occupied;         // thermometer, entry 0 first
  logic [127:0]          queue_data     [DEPTH];
  logic                  queue_wait     [DEPTH];
  logic [15:0]           queue_sequence [DEPTH];
  logic                  queue_pop;
  logic                  head_released;

  // Messages in flight
  logic [15:0]  next_done;                   // oldest message whose last write has not transferred
  logic [15:0]  in_flight;
  logic         released_head;
  logic         released_next;
  logic         released_push;
  logic         released_after;

  // Output register and skid entries
  logic [2:0]   out_valid;
  logic [127:0] out_data [3];
  logic         out_enter;
  logic         out_leave;
  logic [2:0]   out_write;
  logic [2:0]   out_head;                 // one-hot entry that drives the pins
  logic [2:0]   out_tail;                 // one-hot entry written next

  // MESSAGES IN FLIGHT
  // Sequence numbers from next_done up to the newest accepted header belong to
  // messages that are still being written. Any other number is complete, also
  // one that reports a message landed long ago, so a wait can never stall on
  // an alias of the 16-bit count.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      next_done <= 16'd0;
      in_flight <= 16'd0;
    end else begin
      if (message_done) begin
        next_done <= message_done_sequence + 16'd1;
      end
      in_flight <= in_flight + 16'(header_valid) - 16'(message_done);
    end
  end

  function automatic logic released(
    input logic        wait_for_data,
    input logic [15:0] sequence_number,
    input logic [15:0] oldest,
    input logic [15:0] count
  );
    logic [15:0] distance;
    distance = sequence_number - oldest;
    return !wait_for_data | (distance >= count);
  endfunction

  assign released_head = released(queue_wait[0], queue_sequence[0], next_done, in_flight);
  assign released_next = released(queue_wait[1], queue_sequence[1], next_done, in_flight);
  assign released_push = released(event_wait, event_sequence, next_done, in_flight);

  // The release of the entry at the head in the next cycle is registered. It
  // uses the counts of this cycle, which can only delay a release by a cycle.
  always_comb begin
    if (queue_pop) begin
      if (queue_occupied[1]) begin
        released_after = released_next;
      end else begin
        released_after = event_push & released_push;
      end
    end else if (queue_occupied[0]) begin
      released_after = released_head;
    end else begin
      released_after = event_push & released_push;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      head_released <= 1'b0;
    end else begin
      head_released <= released_after;
    end
  end

  // QUEUE
  assign queue_pop = queue_occupied[0] & head_released & !out_valid[2];

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      queue_occupied <= '0;
      event_space    <= 5'(DEPTH);
    end else begin
      case ({event_push, queue_pop})
        2'b10:   queue_occupied <= {queue_occupied[DEPTH-2:0], 1'b1};
        2'b01:   queue_occupied <= {1'b0, queue_occupied[DEPTH-1:1]};
        default: queue_occupied <= queue_occupied;
      endcase
      event_space <= event_space - 5'(event_push) + 5'(queue_pop);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_queue
    logic         load_input;
    logic         load_next;
    logic         first_free;
    logic         last_used;
    logic [127:0] next_data;
    logic         next_wait;
    logic [15:0]  next_sequence;

    if (e == 0) begin : g_first
      assign first_free = !queue_occupied[e];
    end else begin : g_later
      assign first_free = !queue_occupied[e] & queue_occupied[e-1];
    end

    if (e == DEPTH - 1) begin : g_tail
      assign last_used     = queue_occupied[e];
      assign load_next     = 1'b0;
      assign next_data     = queue_data[e];
      assign next_wait     = queue_wait[e];
      assign next_sequence = queue_sequence[e];
    end else begin : g_body
      assign last_used     = queue_occupied[e] & !queue_occupied[e+1];
      assign load_next     = queue_pop;
      assign next_data     = queue_data[e+1];
      assign next_wait     = queue_wait[e+1];
      assign next_sequence = queue_sequence[e+1];
    end

    // A push lands behind the last entry, which moves up by one on a pop.
    assign load_input = event_push & (queue_pop ? last_used : first_free);

    always_ff @(posedge clk) begin
      if (load_input) begin
        queue_data[e]     <= event_data;
        queue_wait[e]     <= event_wait;
        queue_sequence[e] <= event_sequence;
      end else if (load_next) begin
        queue_data[e]     <= next_data;
        queue_wait[e]     <= next_wait;
        queue_sequence[e] <= next_sequence;
      end
    end
  end

  // OUTPUT ENTRIES
  // The three entries form a ring with one-hot head and tail pointers, as in
  // the aligner, so evt_ready moves the pointers and loads no entry. The hold
  // follows a stall of the front entry, as the east hold does.
  assign out_enter = queue_pop;
  assign out_leave = out_valid[0] & evt_ready;
  assign out_write = out_enter ? out_tail : 3'b000;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      out_valid  <= 3'b000;
      out_head   <= 3'b001;
      out_tail   <= 3'b001;
      event_hold <= 1'b1;
    end else begin
      case ({out_enter, out_leave})
        2'b10:   out_valid <= {out_valid[1:0], 1'b1};
        2'b01:   out_valid <= {1'b0, out_valid[2:1]};
        default: out_valid <= out_valid;
      endcase
      if (out_leave) begin
        out_head <= {out_head[1:0], out_head[2]};
      end
      if (out_enter) begin
        out_tail <= {out_tail[1:0], out_tail[2]};
      end
      event_hold <= (out_valid[0] & !evt_ready) | out_valid[1];
    end
  end

  for (genvar p = 0; p < 3; p++) begin : g_out
    always_ff @(posedge clk) begin
      if (out_write[p]) begin
        out_data[p] <= queue_data[0];
      end
    end
  end

  always_comb begin
    evt_data = '0;
    for (int p = 0; p < 3; p++) begin
      evt_data = evt_data | ({128{out_head[p]}} & out_data[p]);
    end
  end

  assign evt_valid = out_valid[0];

endmodule
