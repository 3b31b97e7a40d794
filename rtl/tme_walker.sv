// Context step, five-block walk and hand-back flush walk over the link macro.
module tme_walker (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic [2:0]  phase,

  // Frame start
  input  logic        header_valid,
  input  logic [7:0]  header_context,
  input  logic        command_frame_start,
  input  logic [7:0]  command_context,
  input  logic        command_search,       // the command frame walks the unexpected list
  input  logic        command_handback,
  input  logic [15:0] command_count,
  input  logic [2:0]  command_flush,

  // Context table
  output logic [7:0]  step_context,
  input  logic [18:0] table_priority,
  input  logic [18:0] table_overflow,
  input  logic [18:0] table_unexpected,
  input  logic        table_punted,
  input  logic [15:0] table_punt_count,
  input  logic        table_in_range,

  // Frame state for the other units
  output logic        step_command,
  output logic        frame_header,         // valid from the context step to cycle 8
  output logic        frame_command,
  output logic [7:0]  frame_context,
  output logic        frame_in_range,
  output logic        frame_punted,
  output logic        frame_overflow_possible,
  output logic [2:0]  walk_tail_full,

  // Blocks as read, one cycle after each read
  output logic        compare_valid,
  output logic [2:0]  compare_index,
  output logic [7:0]  compare_block,
  output logic [15:0] compare_block_upper,  // one-hot compare_block[7:4]
  output logic [15:0] compare_block_lower,  // one-hot compare_block[3:0]
  output logic [1:0]  compare_list,
  output logic        compare_active,
  output logic        compare_tail,
  output logic        walk_continues,       // the chain goes on past the fifth block

  // Hand-back
  output logic        handback_valid,       // table update of a hand-back that is taken
  output logic        handback_done,        // every hand-back, for its event
  output logic        handback_taken,
  output logic [7:0]  handback_context,
  output logic [2:0]  handback_empty,
  output logic        flush_busy,
  output logic        flush_block_valid,
  output logic [7:0]  flush_block,

  // Key banks and link macro
  input  logic [3:0]  key_write_enable,
  input  logic [31:0] key_write_block,
  output logic [3:0]  key_chip_enable,
  output logic [3:0]  key_write,
  output logic [31:0] key_address,
  input  logic [31:0] link_read_data,
  input  logic        link_write_enable,
  input  logic [7:0]  link_write_block,
  input  logic [7:0]  link_write_next,
  output logic        link_chip_enable,
  output logic        link_write,
  output logic [7:0]  link_address,
  output logic [31:0] link_write_data
);

  localparam logic [1:0] ListPriority   = 2'd0;
  localparam logic [1:0] ListOverflow   = 2'd1;
  localparam logic [1:0] ListUnexpected = 2'd2;

  // FRAME CAPTURE
  logic command_frame_seen;
  logic capture_header;
  logic capture_command;

  assign step_command = capture_command;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      command_frame_seen <= 1'b0;
      capture_header     <= 1'b0;
      capture_command    <= 1'b0;
    end else begin
      command_frame_seen <= command_frame_start;
      if (phase == 3'd1) begin
        capture_header  <= header_valid;
        capture_command <= command_frame_seen;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd1) begin
      step_context <= header_valid ? header_context : command_context;
    end
  end

  // CONTEXT STEP
  // A long flush runs across later slots, which start no frame, so the step
  // registers hold still until it ends.
  logic       flushing;
  logic       step_load;
  logic       step_search;
  logic [7:0] step_start;
  logic [1:0] step_list;
  logic       step_taken;

  assign step_load = (phase == 3'd2) && !flushing;

  always_comb begin
    step_search = 1'b0;
    step_start  = table_priority[17:10];
    step_list   = ListPriority;
    if (capture_header) begin
      step_search = table_in_range && !table_punted && (table_priority[18] || table_overflow[18]);
      if (!table_priority[18]) begin
        step_start = table_overflow[17:10];
        step_list  = ListOverflow;
      end
    end else if (capture_command) begin
      step_search = command_search && table_in_range && !table_punted && table_unexpected[18];
      step_start  = table_unexpected[17:10];
      step_list   = ListUnexpected;
    end
  end

  assign step_taken = capture_command && command_handback && table_in_range && table_punted &&
                      (table_punt_count == command_count);

  logic [7:0]  overflow_head;
  logic        overflow_live;
  logic [23:0] walk_tail;                    // per list: priority, overflow, unexpected

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      frame_header  <= 1'b0;
      frame_command <= 1'b0;
    end else if (phase == 3'd2) begin
      frame_header  <= capture_header;
      frame_command <= capture_command;
    end
  end

  always_ff @(posedge clk) begin
    if (step_load) begin
      frame_context           <= step_context;
      frame_in_range          <= table_in_range;
      frame_punted            <= table_punted;
      frame_overflow_possible <= capture_header && table_in_range && !table_punted && table_overflow[18];
      walk_tail               <= {table_unexpected[9:2], table_overflow[9:2], table_priority[9:2]};
      walk_tail_full          <= {table_unexpected[1:0] == 2'd3, table_overflow[1:0] == 2'd3,
                                  table_priority[1:0] == 2'd3};
      overflow_head           <= table_overflow[17:10];
      overflow_live           <= table_overflow[18];
    end
  end

  // BLOCK WALK
  // The address of each read after the first comes straight from the link
  // macro's output through one select, whose controls are registered.
  logic       reading;
  logic [2:0] read_index;
  logic       read_active;
  logic       read_from_link;
  logic [7:0] read_alternative;
  logic [1:0] read_list;
  logic [7:0] read_block;
  logic [7:0] read_tail;
  logic       read_is_tail;
  logic       read_chain_ends;

  assign read_block      = read_from_link ? link_read_data[7:0] : read_alternative;
  assign read_is_tail    = (read_block == read_tail);
  assign read_chain_ends = read_is_tail && !(read_list == ListPriority && overflow_live);

  always_comb begin
    case (read_list)
      ListPriority: read_tail = walk_tail[7:0];
      ListOverflow: read_tail = walk_tail[15:8];
      default:      read_tail = walk_tail[23:16];
    endcase
  end

  logic [2:0] flush_pending;
  logic [2:0] step_flush;
  logic [1:0] flush_first;
  logic [7:0] flush_first_head;
  logic [7:0] unexpected_head;

  // The flush takes the named lists that are live in the order priority, overflow, unexpected.
  assign step_flush = command_flush & {table_unexpected[18], table_overflow[18], table_priority[18]};

  always_comb begin
    if (step_flush[0]) begin
      flush_first      = ListPriority;
      flush_first_head = table_priority[17:10];
    end else if (step_flush[1]) begin
      flush_first      = ListOverflow;
      flush_first_head = table_overflow[17:10];
    end else begin
      flush_first      = ListUnexpected;
      flush_first_head = table_unexpected[17:10];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      reading     <= 1'b0;
      read_active <= 1'b0;
    end else if (step_load) begin
      reading     <= capture_header || (capture_command && !command_handback);
      read_active <= step_search || (step_taken && step_flush != 3'b000);
    end else if (reading) begin
      reading     <= (read_index != 3'd4);
      read_active <= read_active && !read_chain_ends && (read_index != 3'd4);
    end else if (flushing) begin
      read_active <= !(read_is_tail && flush_pending == 3'b000);
    end
  end

  always_ff @(posedge clk) begin
    if (step_load) begin
      read_index       <= 3'd0;
      read_from_link   <= 1'b0;
      read_alternative <= (capture_command && command_handback) ? flush_first_head : step_start;
      read_list        <= (capture_command && command_handback) ? flush_first : step_list;
    end else if (reading) begin
      read_index       <= read_index + 3'd1;
      read_from_link   <= !read_is_tail;
      read_alternative <= overflow_head;
      read_list        <= (read_is_tail && read_list == ListPriority) ? ListOverflow : read_list;
    end else if (flushing) begin
      read_from_link <= !read_is_tail;
      if (read_is_tail && flush_pending[1]) begin
        read_alternative <= overflow_head;
        read_list        <= ListOverflow;
      end else if (read_is_tail) begin
        read_alternative <= unexpected_head;
        read_list        <= ListUnexpected;
      end
    end
  end

  // COMPARE STAGE
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= reading;
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      compare_index  <= read_index;
      compare_block  <= read_block;
      compare_block_upper <= 16'd1 << read_block[7:4];
      compare_block_lower <= 16'd1 << read_block[3:0];
      compare_list   <= read_list;
      compare_active <= read_active;
      compare_tail   <= read_is_tail;
    end
  end

  // The flag is cleared at each context step, because a hand-back does not walk
  // and its select would otherwise see the last walk's flag as a depth refusal.
  always_ff @(posedge clk) begin
    if (reading && read_index == 3'd4) begin
      walk_continues <= read_active && !read_chain_ends;
    end else if (step_load) begin
      walk_continues <= 1'b0;
    end
  end

  // HAND-BACK FLUSH
  // The flush follows each emptied chain from head to tail, one block a cycle,
  // and returns every block that it passes to the pool.
  always_ff @(posedge clk) begin
    if (step_load) begin
      unexpected_head <= table_unexpected[17:10];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      flushing      <= 1'b0;
      flush_pending <= 3'b000;
      handback_done <= 1'b0;
    end else if (phase == 3'd2 && capture_command && command_handback) begin
      flushing      <= step_taken && (step_flush != 3'b000);
      flush_pending <= step_flush & ~(3'b001 << flush_first);
      handback_done <= 1'b1;
    end else begin
      handback_done <= 1'b0;
      if (flushing && read_is_tail) begin
        if (flush_pending[1]) begin
          flush_pending[1] <= 1'b0;
        end else begin
          flush_pending[2] <= 1'b0;
        end
        flushing <= (flush_pending != 3'b000);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd2 && capture_command) begin
      handback_context <= step_context;
      handback_taken   <= step_taken;
      handback_empty   <= command_flush;
    end
  end

  assign handback_valid = handback_done && handback_taken;

  assign flush_busy        = flushing;
  assign flush_block_valid = flushing;
  assign flush_block       = read_block;

  // MACRO PORTS
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      key_chip_enable[i]     = key_write_enable[i] || (reading && read_active);
      key_write[i]           = key_write_enable[i];
      key_address[8*i +: 8]  = key_write_enable[i] ? key_write_block[8*i +: 8] : read_block;
    end
  end

  assign link_chip_enable = link_write_enable || (reading && read_active && read_index != 3'd4) || flushing;
  assign link_write       = link_write_enable;
  assign link_address     = link_write_enable ? link_write_block : read_block;
  assign link_write_data  = {24'd0, link_write_next};

endmodule
