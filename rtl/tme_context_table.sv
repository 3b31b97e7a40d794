// List heads, tails, fill counts and punt state of every context.
module tme_context_table #(
  parameter int CONTEXTS = 32
) (
  input  logic        clk,
  input  logic        core_reset_n,

  // Context step read, with the cascade of the previous frame applied
  input  logic [7:0]  step_context,
  output logic [18:0] step_priority,        // {live, head, tail, fill}
  output logic [18:0] step_overflow,
  output logic [18:0] step_unexpected,
  output logic        step_punted,
  output logic [15:0] step_punt_count,
  output logic        step_in_range,

  // Lookup read for commands
  input  logic [7:0]  lookup_context,
  output logic [18:0] lookup_priority,
  output logic [18:0] lookup_overflow,
  output logic        lookup_unexpected_live,
  output logic        lookup_punted,
  output logic        lookup_in_range,

  // Unlink cascade, phase 2
  input  logic        cascade_valid,
  input  logic [7:0]  cascade_context,
  input  logic [2:0]  cascade_unlink,       // per list: priority, overflow, unexpected
  input  logic [2:0]  cascade_emptied,      // the unlinked run reached the tail the walk knew
  input  logic [23:0] cascade_head,         // new head per list

  // Block added behind the tail in the same slot, which becomes the head of an emptied list
  input  logic        refill_valid,
  input  logic [7:0]  refill_context,
  input  logic [1:0]  refill_list,
  input  logic [7:0]  refill_block,

  // Append commit, phase 1
  input  logic        append_valid,
  input  logic [7:0]  append_context,
  input  logic [1:0]  append_list,
  input  logic [17:0] append_state,         // {head, tail, fill}
  input  logic        append_sets_head,     // the list was empty

  // Unexpected append commit, phase 5
  input  logic        unexpected_valid,
  input  logic [7:0]  unexpected_context,
  input  logic [17:0] unexpected_state,

  // Append undo, phase 4
  input  logic        undo_valid,
  input  logic [7:0]  undo_context,
  input  logic [1:0]  undo_list,
  input  logic [7:0]  undo_tail,
  input  logic [1:0]  undo_fill,
  input  logic        undo_empties,         // the undone block had become the head

  // Punt of the selecting frame's context, phase 3
  input  logic        punt_valid,
  input  logic        punt_count_valid,     // a header punt, not a depth refusal
  input  logic [7:0]  punt_context,

  // Hand-back
  input  logic        handback_valid,
  input  logic [7:0]  handback_context,
  input  logic [2:0]  handback_empty,

  output logic [63:0] punted
);

  // STORAGE
  // Only the live bits, punt flags and counts take the reset. Heads, tails and
  // fill counts are read only while their list is live.
  // Flat vectors, indexed by context and list, keep synthesis from treating
  // the table as a memory.
  logic [3*CONTEXTS-1:0]  live;
  logic [24*CONTEXTS-1:0] head;
  logic [24*CONTEXTS-1:0] tail;
  logic [6*CONTEXTS-1:0]  fill;
  logic [CONTEXTS-1:0]    punt_flag;
  logic [16*CONTEXTS-1:0] punt_count;

  // READ PORTS
  logic [18:0] stored_step [3];
  logic [18:0] stored_lookup [3];

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      stored_step[l]   = '0;
      stored_lookup[l] = '0;
    end
    step_punted     = 1'b0;
    step_punt_count = 16'd0;
    lookup_punted   = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (step_context == 8'(c)) begin
        for (int l = 0; l < 3; l++) begin
          stored_step[l] = {live[3*c + l], head[24*c + 8*l +: 8], tail[24*c + 8*l +: 8], fill[6*c + 2*l +: 2]};
        end
        step_punted     = punt_flag[c];
        step_punt_count = punt_count[16*c +: 16];
      end
      if (lookup_context == 8'(c)) begin
        for (int l = 0; l < 3; l++) begin
          stored_lookup[l] = {live[3*c + l], head[24*c + 8*l +: 8], tail[24*c + 8*l +: 8], fill[6*c + 2*l +: 2]};
        end
        lookup_punted = punt_flag[c];
      end
    end
  end

  assign step_in_range          = (step_context < 8'(CONTEXTS));
  assign lookup_in_range        = (lookup_context < 8'(CONTEXTS));
  assign lookup_priority        = stored_lookup[0];
  assign lookup_overflow        = stored_lookup[1];
  assign lookup_unexpected_live = stored_lookup[2][18];

  // CASCADE RESULT
  // A cascade that empties a list leaves it live when a post of the same slot
  // has already added a block behind the old tail, and that block is the new head.
  logic [2:0] cascade_live;
  logic [2:0] cascade_head_write;
  logic [7:0] cascade_new_head [3];

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      logic refilled;
      refilled              = refill_valid && refill_context == cascade_context && refill_list == 2'(l);
      cascade_live[l]       = !cascade_emptied[l] || refilled;
      cascade_head_write[l] = cascade_unlink[l] && cascade_live[l];
      cascade_new_head[l]   = cascade_emptied[l] ? refill_block : cascade_head[8*l +: 8];
    end
  end

  always_comb begin
    logic forward;
    forward         = cascade_valid && (cascade_context == step_context);
    step_priority   = stored_step[0];
    step_overflow   = stored_step[1];
    step_unexpected = stored_step[2];
    if (forward && cascade_unlink[0]) begin
      step_priority[18]    = cascade_live[0];
      step_priority[17:10] = cascade_new_head[0];
    end
    if (forward && cascade_unlink[1]) begin
      step_overflow[18]    = cascade_live[1];
      step_overflow[17:10] = cascade_new_head[1];
    end
    if (forward && cascade_unlink[2]) begin
      step_unexpected[18]    = cascade_live[2];
      step_unexpected[17:10] = cascade_new_head[2];
    end
  end

  // WRITE PORT
  // The sources fall in different phases, or exclude each other, so one
  // context is written at a time and each entry only decodes its index.
  logic       write_valid;
  logic [7:0] write_context;
  logic [2:0] write_live;
  logic [2:0] live_value;
  logic [2:0] write_head;
  logic [7:0] head_value [3];
  logic [2:0] write_tail;
  logic [7:0] tail_value;
  logic [1:0] fill_value;

  always_comb begin
    write_valid   = 1'b0;
    write_context = append_context;
    write_live    = 3'b000;
    live_value    = 3'b000;
    write_head    = 3'b000;
    write_tail    = 3'b000;
    tail_value    = append_state[9:2];
    fill_value    = append_state[1:0];
    for (int l = 0; l < 3; l++) begin
      head_value[l] = append_state[17:10];
    end
    if (append_valid) begin
      write_valid               = 1'b1;
      write_live[append_list]   = 1'b1;
      live_value[append_list]   = 1'b1;
      write_head[append_list]   = append_sets_head;
      write_tail[append_list]   = 1'b1;
    end else if (cascade_valid) begin
      write_valid   = 1'b1;
      write_context = cascade_context;
      write_live    = cascade_unlink;
      live_value    = cascade_live;
      write_head    = cascade_head_write;
      for (int l = 0; l < 3; l++) begin
        head_value[l] = cascade_new_head[l];
      end
    end else if (unexpected_valid) begin
      write_valid   = 1'b1;
      write_context = unexpected_context;
      write_live    = 3'b100;
      live_value    = 3'b100;
      write_head    = 3'b100;
      write_tail    = 3'b100;
      head_value[2] = unexpected_state[17:10];
      tail_value    = unexpected_state[9:2];
      fill_value    = unexpected_state[1:0];
    end else if (undo_valid) begin
      write_valid           = 1'b1;
      write_context         = undo_context;
      write_live[undo_list] = undo_empties;
      write_tail[undo_list] = 1'b1;
      tail_value            = undo_tail;
      fill_value            = undo_fill;
    end else if (handback_valid) begin
      write_valid   = 1'b1;
      write_context = handback_context;
      write_live    = handback_empty;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int l = 0; l < 3; l++) begin
        if (!core_reset_n) begin
          live[3*c + l] <= 1'b0;
        end else if (write_valid && write_context == 8'(c) && write_live[l]) begin
          live[3*c + l] <= live_value[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int l = 0; l < 3; l++) begin
        if (write_valid && write_context == 8'(c) && write_head[l]) begin
          head[24*c + 8*l +: 8] <= head_value[l];
        end
        if (write_valid && write_context == 8'(c) && write_tail[l]) begin
          tail[24*c + 8*l +: 8] <= tail_value;
          fill[6*c + 2*l +: 2] <= fill_value;
        end
      end
    end
  end

  // PUNT STATE
  // A header punt increments its context's count once, in phase 3, and a depth
  // refusal sets the flag alone. The count is read on a port of its own,
  // addressed by the selecting frame's context register, so that the step
  // port's phase select is not in front of the increment.
  logic [15:0] punt_read;
  logic [15:0] next_count;

  always_comb begin
    punt_read = 16'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (punt_context == 8'(c)) begin
        punt_read = punt_count[16*c +: 16];
      end
    end
  end

  assign next_count = punt_read + 16'd1;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!core_reset_n) begin
        punt_flag[c]  <= 1'b0;
        punt_count[16*c +: 16] <= 16'd0;
      end else if (punt_valid && punt_context == 8'(c)) begin
        punt_flag[c] <= 1'b1;
        if (punt_count_valid) begin
          punt_count[16*c +: 16] <= next_count;
        end
      end else if (handback_valid && handback_context == 8'(c)) begin
        punt_flag[c] <= 1'b0;
      end
    end
  end

  always_comb begin
    punted = 64'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      punted[c] = punt_flag[c];
    end
  end

endmodule
