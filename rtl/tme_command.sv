// Command capture, decode and the choice between carrying a post and giving it a frame.
module tme_command (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic [2:0]   phase,

  // Command port
  input  logic         cmd_valid,
  input  logic [127:0] cmd_data,
  input  logic         command_ready,
  output logic         command_accept,
  output logic         count_command,

  // Decoded command
  output logic [7:0]   command_context,
  output logic [63:0]  command_key,
  output logic [63:0]  command_mask,
  output logic [127:0] command_descriptor,
  output logic         command_search,
  output logic         command_handback,
  output logic [15:0]  command_count,
  output logic [2:0]   command_flush,

  // Lookup of the command's context
  input  logic         lookup_priority_live,
  input  logic [1:0]   lookup_priority_fill,
  input  logic         lookup_overflow_live,
  input  logic [1:0]   lookup_overflow_fill,
  input  logic         lookup_unexpected_live,
  input  logic         lookup_punted,
  input  logic         lookup_in_range,

  // State of the frame in flight
  input  logic         frame_header,
  input  logic [7:0]   frame_context,
  input  logic [63:0]  frame_word,
  input  logic         frame_overflow_possible,
  input  logic         unexpected_pending,
  input  logic [7:0]   unexpected_pending_context,
  input  logic         unexpected_pending_block,
  input  logic [1:0]   unexpected_pending_slot,
  input  logic [8:0]   pool_count,

  // Command frame
  input  logic         command_frame_start,
  input  logic [1:0]   outcome_kind,
  input  logic [2:0]   outcome_reason,        // 7 when the unexpected list continues past the walk

  // Classification, phase 4
  output logic         command_needs_frame,
  output logic         append_request,
  output logic         append_list,          // 0 priority, 1 overflow
  output logic         unexpected_skip,      // the pending unexpected append moves one position on
  output logic         command_done,         // the command leaves the unit, with its reason
  output logic [2:0]   command_reason,       // 0 or the refusal reason
  output logic [15:0]  command_cookie
);

  localparam logic [3:0] OpcodeReceive  = 4'd1;
  localparam logic [3:0] OpcodeOverflow = 4'd2;
  localparam logic [3:0] OpcodeHandBack = 4'd3;
  localparam logic [1:0] KindUnexpected = 2'd3;

  // CAPTURE
  logic         first_held;
  logic [127:0] first_beat;
  logic         transfer;
  logic         two_beat_start;

  assign transfer       = cmd_valid && command_ready;
  assign two_beat_start = !first_held && (cmd_data[127:124] == OpcodeReceive || cmd_data[127:124] == OpcodeOverflow);
  assign command_accept = transfer && !two_beat_start;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      first_held    <= 1'b0;
      count_command <= 1'b0;
    end else begin
      count_command <= command_accept;
      if (transfer) begin
        first_held <= two_beat_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transfer && two_beat_start) begin
      first_beat <= cmd_data;
    end
  end

  // HELD COMMAND
  logic         held;
  logic         waiting;              // waits for its own frame
  logic [1:0]   frame_step;
  logic [127:0] beat_one;
  logic [127:0] beat_two;

  always_ff @(posedge clk) begin
    if (command_accept) begin
      beat_one <= first_held ? first_beat : cmd_data;
      beat_two <= first_held ? cmd_data : 128'd0;
    end
  end

  logic [3:0] opcode;
  logic       post;

  assign opcode             = beat_one[127:124];
  assign post               = (opcode == OpcodeReceive) || (opcode == OpcodeOverflow);
  assign command_context    = beat_one[63:56];
  assign command_key        = beat_one[63:0];
  assign command_mask       = {8'd0, beat_one[119:64]};
  assign command_descriptor = beat_two;
  assign command_search     = (opcode == OpcodeReceive);
  assign command_handback   = (opcode == OpcodeHandBack);
  assign command_count      = beat_one[15:0];
  assign command_flush      = beat_one[122:120];
  assign command_cookie     = beat_two[127:112];
  assign append_list        = (opcode == OpcodeOverflow);

  // CLASSIFICATION
  // A post is carried in the write cycles of the current frame unless it must
  // search, or would leave no block for the unexpected append that the frame's
  // header may still make. The previous frame's append takes its block in the
  // next cycle, the post in phase 1 and the header's append in phase 5 of the
  // next slot. Two or more cycles apart, each finds the registered pick of the
  // pool updated by the one before.
  logic        target_live;
  logic [1:0]  target_fill;
  logic        needs_block;
  logic [1:0]  target_slot;
  logic [8:0]  free_available;
  logic        pool_short;
  logic        must_search;
  logic        must_wait;
  logic        classify;
  logic        frame_complete;

  assign target_live    = append_list ? lookup_overflow_live : lookup_priority_live;
  assign target_fill    = append_list ? lookup_overflow_fill : lookup_priority_fill;
  assign needs_block    = !target_live || target_fill == 2'd3;
  assign target_slot    = needs_block ? 2'd0 : target_fill + 2'd1;
  assign free_available = pool_count - {8'd0, unexpected_pending && unexpected_pending_block};
  assign pool_short     = (free_available == 9'd0) || (frame_overflow_possible && free_available == 9'd1);

  // A receive need not search for the frame's header when it cannot match
  // that header's word. The compare is registered, so it is one cycle old at
  // classification and a command accepted in the cycle before counts as a match.
  logic frame_word_met;

  always_ff @(posedge clk) begin
    frame_word_met <= ((command_key[55:0] ^ frame_word[55:0]) & ~command_mask[55:0]) == 56'd0;
  end

  assign must_search = command_search &&
                       (lookup_unexpected_live ||
                        (unexpected_pending && unexpected_pending_context == command_context) ||
                        (frame_header && frame_context == command_context && frame_overflow_possible &&
                         (frame_word_met || count_command)));

  // KEY BANK OF THE POST
  // The post's key and the pending unexpected key are written in the same
  // cycle, and each position of a block lives in one key bank. When both fall
  // on one position, the unexpected append moves to the next position and the
  // one it leaves stays unused. From the fourth position that is a new block,
  // which counts in the pool test like a block of the post's own.
  logic frame_wanted;
  logic bank_shared;
  logic skip_needs_block;

  assign bank_shared      = unexpected_pending && unexpected_pending_slot == target_slot;
  assign skip_needs_block = bank_shared && unexpected_pending_slot == 2'd3;

  assign must_wait = (needs_block || skip_needs_block) && pool_short;

  assign classify       = (phase == 3'd4) && held && !waiting;
  assign frame_complete = (phase == 3'd4) && held && waiting && (frame_step == 2'd2);

  always_comb begin
    frame_wanted        = 1'b0;
    append_request      = 1'b0;
    command_done        = 1'b0;
    command_reason      = 3'd0;
    if (classify) begin
      if (!post && !command_handback) begin
        command_done   = 1'b1;
        command_reason = 3'd6;
      end else if (command_handback) begin
        frame_wanted = 1'b1;
      end else if (!lookup_in_range) begin
        command_done   = 1'b1;
        command_reason = 3'd4;
      end else if (lookup_punted) begin
        command_done   = 1'b1;
        command_reason = 3'd2;
      end else if (must_search || must_wait) begin
        frame_wanted = 1'b1;
      end else begin
        command_done   = 1'b1;
        append_request = 1'b1;
      end
    end else if (frame_complete) begin
      command_done = 1'b1;
      if (post && !(command_search && outcome_kind == KindUnexpected)) begin
        if (!lookup_in_range) begin
          command_reason = 3'd4;
        end else if (command_search && outcome_reason == 3'd7) begin
          // The select found the context live and has just punted it, so the
          // flag read here is the refusal's own.
          command_reason = 3'd7;
        end else if (lookup_punted) begin
          command_reason = 3'd2;
        end else if ((needs_block || skip_needs_block) && pool_count == 9'd0) begin
          command_reason = 3'd3;
        end else begin
          append_request = 1'b1;
        end
      end
    end
  end

  assign command_needs_frame = frame_wanted;
  assign unexpected_skip     = append_request && bank_shared;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      held       <= 1'b0;
      waiting    <= 1'b0;
      frame_step <= 2'd0;
    end else begin
      if (command_accept) begin
        held <= 1'b1;
      end else if (command_done) begin
        held <= 1'b0;
      end
      if (command_needs_frame) begin
        waiting <= 1'b1;
      end else if (command_done) begin
        waiting <= 1'b0;
      end
      if (command_frame_start) begin
        frame_step <= 2'd1;
      end else if (phase == 3'd4 && frame_step != 2'd0) begin
        frame_step <= (frame_step == 2'd2) ? 2'd0 : 2'd2;
      end
    end
  end

endmodule
