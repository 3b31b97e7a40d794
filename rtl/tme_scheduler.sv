// Six-cycle slot counter, ready generation and frame reservation of the match core.
module tme_scheduler (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        header_accept,          // cycle 0 of a header frame
  input  logic        header_offered,         // hdr_valid at the pin
  input  logic        command_accept,         // last beat of a command at the pin
  input  logic        command_needs_frame,    // classification in phase 4
  input  logic        flush_busy,
  input  logic        east_hold,              // DMA output backed up
  input  logic        event_hold,             // event output backed up
  input  logic [4:0]  event_space,
  input  logic        ring_permit,            // room in the firmware ring
  output logic [2:0]  phase,
  output logic        select_phase,           // phase 3, from its own flop
  output logic        header_permit,
  output logic        command_ready,
  output logic        command_frame_start,    // phase 0 of a command frame
  output logic [15:0] frame_sequence          // sequence number of the header in capture
);

  // Three frames can hold events that are not yet pushed, up to three each.
  localparam logic [4:0] EventReserve = 5'd9;
  localparam logic [4:0] SlotsPerCommand = 5'd21;

  logic [2:0]  next_phase;
  logic [2:0]  reserved_bubble;              // slots one to three ahead
  logic [2:0]  reserved_command;
  logic        header_taken;                 // cycle 1 of a header frame
  logic [4:0]  slots_since_command;
  logic        rate_open;                    // 21 slots since the last command frame
  logic [15:0] next_sequence;
  logic        resources_ok;
  logic        next_slot_free;
  logic        command_open;
  logic        slot_end;

  // SLOT COUNTER
  assign slot_end   = (phase == 3'd5);
  assign next_phase = slot_end ? 3'd0 : phase + 3'd1;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      phase <= 3'd4;
    end else begin
      phase <= next_phase;
    end
  end

  // The context table's step port switches on phase 3 across many loads, so
  // the decode has its own register.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      select_phase <= 1'b0;
    end else begin
      select_phase <= (next_phase == 3'd3);
    end
  end

  // RESERVATIONS
  // A command that needs its own frame takes the second slot after its own, with
  // an empty slot on either side: the header before it may still append to the
  // unexpected list, and its own append commits after the next slot's context step.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      reserved_bubble  <= 3'b000;
      reserved_command <= 3'b000;
    end else if (phase == 3'd4 && command_needs_frame) begin
      reserved_bubble  <= 3'b101;
      reserved_command <= 3'b010;
    end else if (slot_end) begin
      reserved_bubble  <= {1'b0, reserved_bubble[2:1]};
      reserved_command <= {1'b0, reserved_command[2:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      command_frame_start <= 1'b0;
    end else begin
      command_frame_start <= slot_end && reserved_command[0];
    end
  end

  // SEARCH COMMAND RATE
  // A command frame costs three slots with its empty ones. While a header
  // waits at the end of a slot, the next command is taken only after 21 slots
  // since the last command frame, so streaming headers keep 21 slots in 24.
  // Every slot counts, also one that no header could take (spacing of a long
  // message, ring guard), so commands are never held longer than 21 slots.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      slots_since_command <= 5'd0;
      rate_open           <= 1'b1;
    end else if (slot_end && reserved_command[0]) begin
      slots_since_command <= 5'd0;
      rate_open           <= 1'b0;
    end else if (slot_end && !rate_open) begin
      slots_since_command <= slots_since_command + 5'd1;
      rate_open           <= (slots_since_command == SlotsPerCommand - 5'd1);
    end
  end

  // READY GENERATION
  assign resources_ok      = !east_hold && !event_hold && !flush_busy && (event_space >= EventReserve);
  assign next_slot_free    = !reserved_bubble[0] && !reserved_command[0];
  assign command_open      = next_slot_free && resources_ok;

  assign header_permit = core_reset_n && slot_end && next_slot_free && resources_ok && ring_permit;

  // hdr_valid comes late from the west pins, so it only selects between two
  // values that registers give early.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      command_ready <= 1'b0;
    end else if (slot_end) begin
      command_ready <= header_offered ? (command_open && rate_open) : command_open;
    end else begin
      command_ready <= (next_phase <= 3'd3) && command_ready && !command_accept && resources_ok;
    end
  end

  // SEQUENCE NUMBERS
  // The count advances in the cycle after the accept, which comes late from the
  // west pins. Accepts are at least six cycles apart, so the next capture
  // always sees the advanced count.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      header_taken <= 1'b0;
    end else begin
      header_taken <= header_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      next_sequence <= 16'd0;
    end else if (header_taken) begin
      next_sequence <= next_sequence + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (header_accept) begin
      frame_sequence <= next_sequence;
    end
  end

endmodule
