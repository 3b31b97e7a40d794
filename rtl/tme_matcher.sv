// Masked compares of each block as it is read, unlink cascade and hit select.
module tme_matcher (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic [2:0]   phase,

  // Header capture
  input  logic         header_valid,
  input  logic [63:0]  header_word,
  input  logic [15:0]  header_length,
  input  logic [15:0]  header_sequence,
  output logic [63:0]  frame_word,
  output logic [15:0]  frame_length,
  output logic [15:0]  frame_sequence,

  // Command search
  input  logic [63:0]  command_key,
  input  logic [63:0]  command_mask,

  // Frame state from the walker, valid to cycle 8
  input  logic         step_command,          // command frame in its context step
  input  logic         frame_header,
  input  logic         frame_command,
  input  logic [7:0]   frame_context,
  input  logic         frame_in_range,
  input  logic         frame_punted,
  input  logic [2:0]   walk_tail_full,
  input  logic         walk_continues,

  // Blocks as read
  input  logic         compare_valid,
  input  logic [2:0]   compare_index,
  input  logic [7:0]   compare_block,
  input  logic [1:0]   compare_list,
  input  logic         compare_active,
  input  logic         compare_tail,
  input  logic [3:0]   compare_slot_valid,
  input  logic [511:0] key_read_data,

  // Release decided by the previous frame after its snapshot
  input  logic         release_valid,
  input  logic [9:0]   release_slot,

  // Cascade, cycle 8
  output logic         cascade_valid,
  output logic [7:0]   cascade_context,
  output logic [2:0]   cascade_unlink,
  output logic [2:0]   cascade_emptied,
  output logic [23:0]  cascade_head,
  output logic [3:0]   cascade_free,          // blocks 0 to 3 of the walk returned to the pool
  output logic [31:0]  cascade_free_block,

  // Select, cycle 9
  input  logic         unexpected_blocked,    // an unexpected append would find the pool empty
  output logic [7:0]   select_context,
  output logic         consume_valid,
  output logic [9:0]   consume_slot,
  output logic         overflow_land,         // overflow hit that appends to the unexpected list
  output logic         punt_valid,            // any punted header
  output logic         punt_table,            // punted header or depth refusal of a context in range
  output logic         punt_counted,          // punted header of a context in range

  // Outcome, cycles 10 to 13
  output logic         outcome_header,
  output logic         outcome_command,
  output logic [1:0]   outcome_kind,          // 0 punt or miss, 1 priority hit, 2 overflow hit, 3 unexpected hit
  output logic [2:0]   outcome_reason,
  output logic [7:0]   outcome_block,
  output logic [1:0]   outcome_slot
);

  localparam logic [1:0] ListPriority   = 2'd0;
  localparam logic [1:0] ListOverflow   = 2'd1;

  localparam logic [1:0] KindNone       = 2'd0;
  localparam logic [1:0] KindPriority   = 2'd1;
  localparam logic [1:0] KindOverflow   = 2'd2;
  localparam logic [1:0] KindUnexpected = 2'd3;

  // HEADER CAPTURE
  always_ff @(posedge clk) begin
    if (phase == 3'd1 && header_valid) begin
      frame_word     <= header_word;
      frame_length   <= header_length;
      frame_sequence <= header_sequence;
    end
  end

  logic [63:0] search_value;
  logic [63:0] search_mask;
  logic        search_command;

  always_ff @(posedge clk) begin
    if (phase == 3'd2) begin
      search_value   <= step_command ? command_key : frame_word;
      search_mask    <= command_mask;
      search_command <= step_command;
    end
  end

  // COMPARES
  logic [3:0] compare_match;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [63:0] stored_key;
      logic [63:0] ignore;
      stored_key = key_read_data[128*i +: 64];
      ignore     = search_command ? search_mask : key_read_data[128*i + 64 +: 64];
      compare_match[i] = compare_active && compare_slot_valid[i] && (((search_value ^ stored_key) & ~ignore) == 64'd0);
    end
  end

  logic [4:0][3:0] block_match;
  logic [4:0][3:0] block_valid;
  logic [4:0][7:0] block_number;
  logic [4:0][1:0] block_list;
  logic [4:0]      block_active;
  logic [4:0]      block_tail;

  // Matches are cleared after each select, so a command frame that does not
  // walk finds no hit left over from the frame before it.
  always_ff @(posedge clk) begin
    if (phase == 3'd3) begin
      for (int k = 0; k < 5; k++) begin
        block_match[k] <= 4'b0000;
      end
    end else if (compare_valid) begin
      for (int k = 0; k < 5; k++) begin
        if (compare_index == 3'(k)) begin
          block_match[k]  <= compare_match;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      for (int k = 0; k < 5; k++) begin
        if (compare_index == 3'(k)) begin
          block_valid[k]  <= compare_active ? compare_slot_valid : 4'b0000;
          block_number[k] <= compare_block;
          block_list[k]   <= compare_list;
          block_active[k] <= compare_active;
          block_tail[k]   <= compare_tail;
        end
      end
    end
  end

  // PREVIOUS FRAME
  // A punt of the previous frame is decided after this frame's context step,
  // so its context is checked again before anything of this frame takes effect.
  logic       previous_punt;
  logic [7:0] previous_context;
  logic       previous_punt_here;

  assign previous_punt_here = previous_punt && (previous_context == frame_context);

  // RELEASE MASKS
  // The release slot is compared with each block number as both registers
  // load, so the select starts from a registered mask and not from the
  // compares, which were on route-10's worst paths into the context table.
  // The descriptor loads the release slot from the outcome in phase 4.
  logic [9:0] release_slot_next;
  logic [7:0] block_number_next [5];
  logic [3:0] release_hit_next [5];          // slot of the release, when it lies in block k
  logic [3:0] release_mask [5];

  assign release_slot_next = (phase == 3'd4) ? {outcome_block, outcome_slot} : release_slot;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      block_number_next[k] = (compare_valid && compare_index == 3'(k)) ? compare_block : block_number[k];
      release_hit_next[k]  = 4'b0000;
      if (release_slot_next[9:2] == block_number_next[k]) begin
        release_hit_next[k][release_slot_next[1:0]] = 1'b1;
      end
    end
  end

  // The mask takes release_valid a cycle late, which keeps release_valid's
  // fanout off the cascade and the select (route-13's worst group by count).
  // release_valid changes only at the ends of phases 4 and 5, and the mask is
  // read only in phase 2 (cascade) and phase 3 (select), where the late copy
  // equals release_valid.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      release_mask[k] <= release_valid ? release_hit_next[k] : 4'b0000;
    end
  end

  // UNLINK CASCADE
  logic        cascade_effective;
  logic [3:0]  first_hit;                 // one-hot over blocks 0 to 3
  logic [3:0]  consume_mask [4];
  logic [3:0]  dead_full;

  assign cascade_effective = compare_valid && compare_index == 3'd4 && frame_in_range && !frame_punted &&
                             !previous_punt_here && (frame_header || frame_command);

  always_comb begin
    logic found;
    found = 1'b0;
    for (int k = 0; k < 4; k++) begin
      logic [3:0] live_match;
      live_match      = block_match[k] & ~release_mask[k];
      first_hit[k]    = !found && (live_match != 4'b0000);
      consume_mask[k] = 4'b0000;
      if (first_hit[k] && block_list[k] != ListOverflow) begin
        for (int i = 3; i >= 0; i--) begin
          if (live_match[i]) begin
            consume_mask[k] = 4'b0001 << i;
          end
        end
      end
      found = found || first_hit[k];
    end
    for (int k = 0; k < 4; k++) begin
      dead_full[k] = block_active[k] && (!block_tail[k] || walk_tail_full[block_list[k]]) &&
                     ((block_valid[k] & ~release_mask[k] & ~consume_mask[k]) == 4'b0000);
    end
  end

  logic [7:0] blocks_read [5];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      blocks_read[k] = block_number[k];
    end
    blocks_read[4] = compare_block;
  end

  always_comb begin
    cascade_unlink     = 3'b000;
    cascade_emptied    = 3'b000;
    cascade_head       = 24'd0;
    cascade_free       = 4'b0000;
    for (int l = 0; l < 3; l++) begin
      logic started;
      logic running;
      logic done;
      started = 1'b0;
      running = 1'b0;
      done    = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (!done && block_active[k] && block_list[k] == 2'(l)) begin
          if (!started) begin
            started = 1'b1;
            running = dead_full[k];
          end else if (running) begin
            running = dead_full[k];
          end
          if (running) begin
            cascade_unlink[l]       = 1'b1;
            cascade_free[k]         = cascade_effective;
            cascade_emptied[l]      = block_tail[k];
            cascade_head[8*l +: 8]  = blocks_read[k + 1];
          end else begin
            done = 1'b1;
          end
        end
      end
    end
  end

  assign cascade_valid   = cascade_effective && (cascade_unlink != 3'b000);
  assign cascade_context = frame_context;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      cascade_free_block[8*k +: 8] = block_number[k];
    end
  end

  // SELECT STAGE STATE
  logic       select_header;
  logic       select_command;
  logic       select_in_range;
  logic       select_punted;
  logic       select_continues;
  logic       select_depth;                   // a search walked past the fifth block with no punt

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      select_header  <= 1'b0;
      select_command <= 1'b0;
    end else if (phase == 3'd2) begin
      select_header  <= frame_header;
      select_command <= frame_command;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd2) begin
      select_context   <= frame_context;
      select_in_range  <= frame_in_range;
      select_punted    <= frame_punted || previous_punt_here;
      select_continues <= walk_continues;
      select_depth     <= frame_command && frame_in_range && !frame_punted && !previous_punt_here && walk_continues;
    end
  end

  // The block matches of the fifth read land at the end of cycle 8 with the others.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      previous_punt <= 1'b0;
    end else if (phase == 3'd3) begin
      previous_punt <= punt_table;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd3) begin
      previous_context <= select_context;
    end
  end

  // HIT SELECT
  logic       hit_found;
  logic [2:0] hit_block_index;
  logic [1:0] hit_slot;
  logic [1:0] hit_list;
  logic [7:0] hit_block;

  always_comb begin
    hit_found       = 1'b0;
    hit_block_index = 3'd0;
    hit_slot        = 2'd0;
    for (int k = 4; k >= 0; k--) begin
      logic [3:0] live_match;
      live_match = block_match[k] & ~release_mask[k];
      if (live_match != 4'b0000) begin
        hit_found       = 1'b1;
        hit_block_index = 3'(k);
        for (int i = 3; i >= 0; i--) begin
          if (live_match[i]) begin
            hit_slot = 2'(i);
          end
        end
      end
    end
    hit_list  = block_list[hit_block_index];
    hit_block = block_number[hit_block_index];
  end

  logic       select_effective;
  logic [1:0] select_kind;
  logic [2:0] select_reason;

  assign select_effective = select_in_range && !select_punted;

  always_comb begin
    select_kind   = KindNone;
    select_reason = 3'd0;
    if (select_header) begin
      if (!select_in_range) begin
        select_reason = 3'd4;
      end else if (select_punted) begin
        select_reason = 3'd2;
      end else if (hit_found && hit_list == ListPriority) begin
        select_kind = KindPriority;
      end else if (hit_found && unexpected_blocked) begin
        select_reason = 3'd3;
      end else if (hit_found) begin
        select_kind = KindOverflow;
      end else begin
        select_reason = select_continues ? 3'd1 : 3'd5;
      end
    end else if (select_command && select_effective && hit_found) begin
      select_kind = KindUnexpected;
    end else if (select_depth) begin
      select_reason = 3'd7;
    end
  end

  assign consume_valid = (phase == 3'd3) && (select_kind == KindPriority || select_kind == KindUnexpected);
  assign consume_slot  = {hit_block, hit_slot};
  assign overflow_land = (phase == 3'd3) && (select_kind == KindOverflow);
  assign punt_valid    = (phase == 3'd3) && select_header && (select_reason != 3'd0);
  assign punt_counted  = punt_valid && select_in_range;

  // A depth refusal punts its context through the same flag write and
  // forwarding as a header, but stays out of punt_valid, so the count, the
  // ring and the PUNT event are left alone.
  logic depth_refusal;

  assign depth_refusal = (phase == 3'd3) && select_depth && !hit_found;
  assign punt_table    = punt_counted || depth_refusal;

  // OUTCOME
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      outcome_header  <= 1'b0;
      outcome_command <= 1'b0;
    end else if (phase == 3'd3) begin
      outcome_header  <= select_header;
      outcome_command <= select_command;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd3) begin
      outcome_kind   <= select_kind;
      outcome_reason <= select_reason;
      outcome_block  <= hit_block;
      outcome_slot   <= hit_slot;
    end
  end

endmodule
