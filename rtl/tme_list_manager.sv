// Appends, block pool and the key and link writes that go with them.
module tme_list_manager (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic [2:0]   phase,

  // Post append, planned in phase 4 and committed in phase 1
  input  logic         append_request,
  input  logic [7:0]   append_context,
  input  logic         append_list,           // 0 priority, 1 overflow
  input  logic [63:0]  append_key,
  input  logic [63:0]  append_mask,
  input  logic [127:0] append_descriptor,
  input  logic [18:0]  lookup_priority,
  input  logic [18:0]  lookup_overflow,
  input  logic [18:0]  step_unexpected,       // unexpected list of the selecting frame, phase 3
  input  logic         unexpected_skip,       // phase 4, the post takes the pending append's key bank

  // Header outcome, phase 3
  input  logic         overflow_land,
  input  logic [7:0]   select_context,
  input  logic [63:0]  select_word,
  input  logic         punt_table,
  output logic         unexpected_blocked,
  output logic         undo_valid,

  // Returned blocks
  input  logic         cascade_valid,
  input  logic [7:0]   cascade_context,
  input  logic [2:0]   cascade_unlink,
  input  logic [2:0]   cascade_emptied,
  input  logic [3:0]   cascade_free,
  input  logic [31:0]  cascade_free_block,
  input  logic         flush_block_valid,
  input  logic [7:0]   flush_block,
  output logic [8:0]   pool_count,            // blocks in the free map
  output logic [8:0]   free_count,            // FREE_BLOCKS, a carried post's block counted until the post stands

  // Pending unexpected append for command classification
  output logic         unexpected_pending,
  output logic [7:0]   unexpected_pending_context,
  output logic         unexpected_pending_block,
  output logic [1:0]   unexpected_pending_slot,
  output logic [9:0]   unexpected_slot,       // {block, slot} of the last unexpected append
  output logic         unexpected_write,      // its descriptor is written in the next phase 1

  // Context table writes
  output logic         table_append_valid,
  output logic [7:0]   table_append_context,
  output logic [1:0]   table_append_list,
  output logic [17:0]  table_append_state,    // {head, tail, fill}
  output logic         table_append_head,     // the list was empty, so the head is written
  output logic         table_unexpected_valid,
  output logic [7:0]   table_unexpected_context,
  output logic [17:0]  table_unexpected_state,
  output logic [7:0]   undo_context,
  output logic [1:0]   undo_list,
  output logic [7:0]   undo_tail,
  output logic [1:0]   undo_fill,
  output logic         undo_empties,
  output logic         refill_valid,
  output logic [7:0]   refill_context,
  output logic [1:0]   refill_list,
  output logic [7:0]   refill_block,

  // Slot valid bits
  output logic         allocate_valid,        // clears the new block's four bits
  output logic [7:0]   allocate_block,
  output logic         set_valid,
  output logic [9:0]   set_slot,
  output logic [9:0]   undo_slot,

  // Macro writes
  output logic [3:0]   key_write_enable,
  output logic [31:0]  key_write_block,
  output logic [511:0] key_write_data,
  output logic         link_write_enable,
  output logic [7:0]   link_write_block,
  output logic [7:0]   link_write_next,
  output logic         descriptor_write_enable,
  output logic [9:0]   descriptor_write_slot,
  output logic [127:0] descriptor_write_data
);

  // MEMORY WORDS
  // Key bank: [63:0] key, [127:64] ignore mask with bits 127:120 zero.
  // Unexpected entry in a key bank: [63:0] header match word, [127:64] zero.
  // Link macro: [7:0] next block of the chain, [31:8] zero. There is no valid
  // bit: the walk knows every tail from the context table and never follows a
  // tail's link word, so a new block's link word needs no clearing.

  logic         plan_new_block;
  logic [7:0]   append_block;

  // BLOCK POOL
  // Free blocks are kept as a map in flops. It starts full at reset, so the
  // macros need no initialisation, and a flush returns a chain block by block.
  logic [255:0] free_map;
  logic [7:0]   candidate;
  logic         allocate;
  logic [255:0] returned;
  logic [2:0]   cascade_count;
  logic         undo_return;

  // First free block, found as a tree of four-way priority picks.
  function automatic logic [1:0] first_of_four(input logic [3:0] bits);
    if (bits[0]) begin
      return 2'd0;
    end else if (bits[1]) begin
      return 2'd1;
    end else if (bits[2]) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  logic [63:0] quad_any;
  logic [15:0] group_any;
  logic [3:0]  section_any;
  logic [1:0]  section;
  logic [1:0]  group;
  logic [1:0]  quad;
  logic [1:0]  bit_index;
  logic [3:0]  group_quads;
  logic [3:0]  quad_bits;

  always_comb begin
    for (int q = 0; q < 64; q++) begin
      quad_any[q] = |free_map[4*q +: 4];
    end
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |quad_any[4*g +: 4];
    end
    for (int s = 0; s < 4; s++) begin
      section_any[s] = |group_any[4*s +: 4];
    end
    section        = first_of_four(section_any);
    group          = first_of_four(group_any[4*section +: 4]);
    group_quads    = quad_any[16*section + 4*group +: 4];
    quad           = first_of_four(group_quads);
    quad_bits      = free_map[64*section + 16*group + 4*quad +: 4];
    bit_index      = first_of_four(quad_bits);
    candidate      = {section, group, quad, bit_index};
  end

  logic [7:0] candidate_block;

  always_ff @(posedge clk) begin
    candidate_block <= candidate;
  end

  assign undo_return = undo_valid && plan_new_block;

  always_comb begin
    returned      = 256'd0;
    cascade_count = 3'd0;
    for (int k = 0; k < 4; k++) begin
      if (cascade_free[k]) begin
        returned[cascade_free_block[8*k +: 8]] = 1'b1;
        cascade_count = cascade_count + 3'd1;
      end
    end
    if (flush_block_valid) begin
      returned[flush_block] = 1'b1;
    end
    if (undo_return) begin
      returned[append_block] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      free_map   <= {256{1'b1}};
      pool_count <= 9'd256;
    end else begin
      for (int b = 0; b < 256; b++) begin
        if (returned[b]) begin
          free_map[b] <= 1'b1;
        end else if (allocate && candidate_block == 8'(b)) begin
          free_map[b] <= 1'b0;
        end
      end
      pool_count <= pool_count + 9'(cascade_count) + 9'(flush_block_valid) + 9'(undo_return) - 9'(allocate);
    end
  end

  // POST APPEND PLAN
  logic         plan_valid;
  logic [7:0]   plan_context;
  logic         plan_list;
  logic [18:0]  plan_state;
  logic [1:0]   plan_slot;
  logic [127:0] plan_key;
  logic [127:0] plan_descriptor;
  logic [18:0]  request_state;

  assign request_state = append_list ? lookup_overflow : lookup_priority;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      plan_valid <= 1'b0;
    end else if (phase == 3'd4) begin
      plan_valid <= append_request;
    end else if (phase == 3'd1) begin
      plan_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd4 && append_request) begin
      plan_context    <= append_context;
      plan_list       <= append_list;
      plan_state      <= request_state;
      plan_new_block  <= !request_state[18] || request_state[1:0] == 2'd3;
      plan_slot       <= (!request_state[18] || request_state[1:0] == 2'd3) ? 2'd0 : request_state[1:0] + 2'd1;
      plan_key        <= {append_mask, append_key};
      plan_descriptor <= append_descriptor;
    end
  end

  // POST APPEND COMMIT
  logic       commit;
  logic [7:0] commit_block;

  assign commit       = plan_valid && (phase == 3'd1);
  assign commit_block = plan_new_block ? candidate_block : plan_state[9:2];

  assign table_append_valid   = commit;
  assign table_append_context = plan_context;
  assign table_append_list    = {1'b0, plan_list};
  assign table_append_head    = !plan_state[18];
  assign table_append_state   = {plan_state[18] ? plan_state[17:10] : commit_block, commit_block, plan_slot};

  logic         append_write;
  logic         append_link;
  logic [7:0]   append_link_block;
  logic         committed;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      append_write <= 1'b0;
      committed    <= 1'b0;
    end else begin
      append_write <= commit;
      if (commit) begin
        committed <= 1'b1;
      end else if (phase == 3'd5) begin
        committed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      append_block      <= commit_block;
      append_link       <= plan_new_block && plan_state[18];
      append_link_block <= plan_state[9:2];
    end
  end

  // APPEND UNDO
  // A post carried behind a header of its own context is taken back when that
  // header punts, because the post comes second and must find the context punted.
  logic       punt_seen;
  logic [7:0] punt_context;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      punt_seen <= 1'b0;
    end else begin
      punt_seen <= punt_table;
    end
  end

  always_ff @(posedge clk) begin
    if (punt_table) begin
      punt_context <= select_context;
    end
  end

  // The appended block is the list's head when the list was empty, or when the
  // header's cascade of the same slot emptied it.
  logic append_head;

  always_ff @(posedge clk) begin
    if (commit) begin
      append_head <= !plan_state[18];
    end else if (refill_valid && cascade_valid && cascade_context == plan_context &&
                 cascade_unlink[{1'b0, plan_list}] && cascade_emptied[{1'b0, plan_list}]) begin
      append_head <= 1'b1;
    end
  end

  assign refill_valid   = committed && plan_new_block;
  assign refill_context = plan_context;
  assign refill_list    = {1'b0, plan_list};
  assign refill_block   = append_block;

  assign undo_valid   = (phase == 3'd4) && committed && punt_seen && punt_context == plan_context;
  assign undo_context = plan_context;
  assign undo_list    = {1'b0, plan_list};
  assign undo_tail    = plan_state[9:2];
  assign undo_fill    = plan_state[1:0];
  assign undo_empties = append_head;
  assign undo_slot    = {append_block, plan_slot};

  // UNEXPECTED APPEND
  logic        unexpected_new_block;
  logic [1:0]  unexpected_next_slot;
  logic [17:2] unexpected_state;               // head and tail of the list
  logic [63:0] unexpected_word;
  logic        unexpected_live;
  logic        unexpected_commit;
  logic        unexpected_commit_block;
  logic [7:0]  unexpected_block;

  assign unexpected_new_block = !step_unexpected[18] || step_unexpected[1:0] == 2'd3;
  assign unexpected_blocked   = unexpected_new_block && (pool_count == 9'd0);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      unexpected_pending <= 1'b0;
    end else if (phase == 3'd3) begin
      unexpected_pending <= overflow_land;
    end else if (phase == 3'd5) begin
      unexpected_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (overflow_land) begin
      unexpected_pending_context <= select_context;
      unexpected_pending_slot    <= unexpected_new_block ? 2'd0 : step_unexpected[1:0] + 2'd1;
      unexpected_pending_block   <= unexpected_new_block;
      unexpected_state           <= step_unexpected[17:2];
      unexpected_live            <= step_unexpected[18];
      unexpected_word            <= select_word;
    end
  end

  // A skip from the fourth position wraps to the first of a new block.
  // The post is classified in phase 4, so the append commits in phase 5 with
  // the skip from a register. A skip from the fourth position wraps to the
  // first of a new block.
  logic skip_taken;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      skip_taken <= 1'b0;
    end else if (phase == 3'd4) begin
      skip_taken <= unexpected_skip;
    end
  end

  assign unexpected_next_slot    = unexpected_pending_slot + 2'(skip_taken);
  assign unexpected_commit_block = unexpected_pending_block || (skip_taken && unexpected_pending_slot == 2'd3);
  assign unexpected_commit       = unexpected_pending && (phase == 3'd5);
  assign unexpected_block        = unexpected_commit_block ? candidate_block : unexpected_state[9:2];

  assign table_unexpected_valid   = unexpected_commit;
  assign table_unexpected_context = unexpected_pending_context;
  assign table_unexpected_state   = {unexpected_live ? unexpected_state[17:10] : unexpected_block,
                                     unexpected_block, unexpected_next_slot};

  assign allocate = (commit && plan_new_block) || (unexpected_commit && unexpected_commit_block);

  logic        unexpected_key_write;
  logic        unexpected_link_write;
  logic [7:0]  unexpected_link_block;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      unexpected_key_write  <= 1'b0;
      unexpected_link_write <= 1'b0;
    end else if (unexpected_commit) begin
      unexpected_key_write  <= 1'b1;
      unexpected_link_write <= unexpected_commit_block && unexpected_live;
    end else begin
      if (phase == 3'd2) begin
        unexpected_key_write <= 1'b0;
      end
      if (phase == 3'd1) begin
        unexpected_link_write <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unexpected_commit) begin
      unexpected_slot       <= {unexpected_block, unexpected_next_slot};
      unexpected_link_block <= unexpected_state[9:2];
    end
  end

  assign unexpected_write = unexpected_key_write;
  assign allocate_valid   = allocate;
  assign allocate_block   = candidate_block;

  // FREE_BLOCKS
  // A frame's cascade, its unexpected append and the block of the post carried
  // behind it show together in phase 5, once the post is known to stand, so a
  // read never sees a block that an undo gives back.
  logic [2:0] cascade_shown;
  logic       post_shown;
  logic       unexpected_shown;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      post_shown <= 1'b0;
    end else if (phase == 3'd4) begin
      post_shown <= committed && plan_new_block && !undo_valid;
    end
  end

  assign unexpected_shown = unexpected_commit && unexpected_commit_block;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      cascade_shown <= 3'd0;
    end else if (phase == 3'd2) begin
      cascade_shown <= cascade_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      free_count <= 9'd256;
    end else if (phase == 3'd5) begin
      free_count <= free_count + 9'(cascade_shown) + 9'(flush_block_valid) - 9'(post_shown) - 9'(unexpected_shown);
    end else begin
      free_count <= free_count + 9'(flush_block_valid);
    end
  end

  // SLOT VALID BITS
  assign set_valid = (append_write && phase == 3'd2) || unexpected_commit;
  assign set_slot  = unexpected_commit ? {unexpected_block, unexpected_next_slot} : {append_block, plan_slot};

  // KEY WRITES
  // Every key bank takes one write in phase 2. The carried post and the
  // previous header's unexpected append never share a bank, because
  // tme_command moves the append one position on when they would.
  logic        unexpected_key_due;
  logic        post_key_due;

  assign unexpected_key_due = (phase == 3'd2) && unexpected_key_write;
  assign post_key_due       = (phase == 3'd2) && append_write;

  // MACRO WRITES
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      key_write_enable[i]          = 1'b0;
      key_write_block[8*i +: 8]    = append_block;
      key_write_data[128*i +: 128] = plan_key;
      if (post_key_due && plan_slot == 2'(i)) begin
        key_write_enable[i] = 1'b1;
      end else if (unexpected_key_due && unexpected_slot[1:0] == 2'(i)) begin
        key_write_enable[i]          = 1'b1;
        key_write_block[8*i +: 8]    = unexpected_slot[9:2];
        key_write_data[128*i +: 128] = {64'd0, unexpected_word};
      end
    end
  end

  always_comb begin
    link_write_enable = 1'b0;
    link_write_block  = append_link_block;
    link_write_next   = append_block;
    if (phase == 3'd1 && unexpected_link_write) begin
      link_write_enable = 1'b1;
      link_write_block  = unexpected_link_block;
      link_write_next   = unexpected_slot[9:2];
    end else if (phase == 3'd2 && append_write && append_link) begin
      link_write_enable = 1'b1;
    end
  end

  assign descriptor_write_enable = (phase == 3'd2) && append_write;
  assign descriptor_write_slot   = {append_block, plan_slot};
  assign descriptor_write_data   = plan_descriptor;

endmodule
