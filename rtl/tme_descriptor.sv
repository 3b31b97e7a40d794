// Descriptor read and update, ring pointer, deliveries and events.
module tme_descriptor (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic [2:0]   phase,

  // Header of the frame
  input  logic [63:0]  frame_word,
  input  logic [15:0]  frame_length,
  input  logic [15:0]  frame_sequence,
  output logic [63:0]  outcome_word,

  // Select and outcome
  input  logic         punt_valid,
  input  logic         outcome_header,
  input  logic         outcome_command,
  input  logic [1:0]   outcome_kind,
  input  logic [2:0]   outcome_reason,
  input  logic [7:0]   outcome_block,
  input  logic [1:0]   outcome_slot,

  // Command
  input  logic         command_handback,
  input  logic [15:0]  command_cookie,
  input  logic [63:0]  command_key,
  input  logic         command_done,
  input  logic [2:0]   command_reason,
  input  logic         undo_valid,
  input  logic         handback_done,
  input  logic         handback_taken,
  input  logic [7:0]   handback_context,
  input  logic [15:0]  handback_count,

  // Ring
  input  logic [63:5]  ring_base,
  input  logic [3:0]   ring_size,
  output logic [15:0]  ring_write_pointer,
  input  logic [15:0]  ring_read_pointer,
  input  logic         header_valid,            // cycle after acceptance
  input  logic [15:0]  header_length,
  output logic         ring_permit,

  // Release for the next frame and the slot valid bits
  output logic         release_valid,
  output logic [9:0]   release_slot,
  output logic         release_clear,

  // Descriptor writes of appends
  input  logic         append_write_enable,
  input  logic [9:0]   append_write_slot,
  input  logic [127:0] append_write_data,
  input  logic [9:0]   unexpected_slot,
  input  logic         unexpected_write,

  // Descriptor banks
  input  logic [511:0] descriptor_read_data,
  output logic [3:0]   descriptor_chip_enable,
  output logic [3:0]   descriptor_write,
  output logic [31:0]  descriptor_address,
  output logic [127:0] descriptor_write_data,   // shared by the banks, one writes at a time

  // Delivery to the aligner
  output logic         delivery_valid,
  output logic [63:0]  delivery_address,
  output logic [16:0]  delivery_bytes,
  output logic [15:0]  delivery_sequence,
  output logic         delivery_ring,
  output logic [15:0]  delivery_ring_line,
  output logic [3:0]   delivery_ring_size,

  // Events
  output logic         event_push,
  output logic [127:0] event_data,
  output logic         event_wait,
  output logic [15:0]  event_sequence
);

  // DESCRIPTOR WORDS
  // Receive and overflow entry: [63:0] host address, [87:64] buffer length,
  // [111:88] local offset, [127:112] minimum free (overflow) or cookie (receive).
  // Unexpected entry: [63:0] landing address, [80:64] bytes written, [87:81] zero,
  // [88] truncated, [111:89] zero, [127:112] message sequence number.

  localparam logic [1:0] KindNone       = 2'd0;
  localparam logic [1:0] KindPriority   = 2'd1;
  localparam logic [1:0] KindOverflow   = 2'd2;
  localparam logic [1:0] KindUnexpected = 2'd3;

  localparam logic [3:0] EventReceiveDone      = 4'd1;
  localparam logic [3:0] EventUnexpectedLanded = 4'd2;
  localparam logic [3:0] EventUnexpectedFound  = 4'd3;
  localparam logic [3:0] EventPunt             = 4'd4;
  localparam logic [3:0] EventPostRefused      = 4'd5;
  localparam logic [3:0] EventOverflowReleased = 4'd6;
  localparam logic [3:0] EventHandBackDone     = 4'd7;

  // FRAME COPY
  logic [63:0] word;
  logic [15:0] length;
  logic [15:0] sequence_number;

  assign outcome_word = word;

  always_ff @(posedge clk) begin
    if (phase == 3'd1) begin
      word            <= frame_word;
      length          <= frame_length;
      sequence_number <= frame_sequence;
    end
  end

  // RING POINTER
  // A punt keeps the ring of its decision, so its line, address and ring size
  // are taken in the select cycle and travel with the delivery. They load in
  // every select cycle, because punt_valid settles late in it and as the
  // enable of their clock gate missed setup by 110 ps (run route-21).
  logic [15:0] ring_mask;
  logic [15:0] ring_index;
  logic [15:0] ring_line;
  logic [3:0]  punt_size;
  logic [11:0] punt_beats;
  logic [63:0] ring_address;

  assign ring_mask  = (16'd1 << ring_size) - 16'd1;
  assign punt_beats = (length == 16'd0) ? 12'd1 : 12'((17'(length) + 17'd31) >> 5);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      ring_write_pointer <= 16'd0;
    end else if (punt_valid) begin
      ring_write_pointer <= ring_write_pointer + 16'(punt_beats);
    end
  end

  // The carry of the low add flips the upper base bits through masks built
  // from the base alone, as for the landing address below. ABC folded this
  // carry into the masks' chain too (13 gates at placement in run place-09).
  logic [16:0] ring_low;
  (* keep *)
  logic        ring_carry;
  (* keep *)
  logic [42:0] ring_ones;                  // upper base bits below each position all set
  logic [42:0] ring_upper;

  assign ring_index   = ring_write_pointer & ring_mask;
  assign ring_low     = 17'(ring_base[20:5]) + 17'(ring_index);
  assign ring_carry   = ring_low[16];
  assign ring_ones[0] = 1'b1;

  for (genvar i = 1; i < 43; i++) begin : g_ring_ones
    assign ring_ones[i] = &ring_base[21 +: i];
  end

  assign ring_upper = ring_base[63:21] ^ (ring_ones & {43{ring_carry}});

  always_ff @(posedge clk) begin
    if (phase == 3'd3) begin
      ring_line    <= ring_index;
      ring_address <= {ring_upper, ring_low[15:0], 5'd0};
      punt_size    <= ring_size;
    end
  end

  // RING GUARD
  // A header reserves its punt lines in cycle 1 and releases them in the cycle
  // after select, one cycle after the write pointer has advanced. The free count
  // is therefore low for that cycle and never high.
  localparam logic [17:0] LongestLines = 18'd2049;

  logic [11:0]        header_lines;
  logic [11:0]        reserve_add;
  logic [11:0]        reserve_drop;
  logic [13:0]        ring_reserved;           // lines of the headers in flight
  logic [15:0]        ring_used;
  logic signed [17:0] ring_room;               // ring size less reservations and 2,049

  assign header_lines = (header_length == 16'd0) ? 12'd1 : 12'((17'(header_length) + 17'd31) >> 5);
  assign reserve_add  = header_valid ? header_lines : 12'd0;
  assign reserve_drop = (phase == 3'd4 && outcome_header) ? punt_beats : 12'd0;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      ring_reserved <= 14'd0;
    end else begin
      ring_reserved <= ring_reserved + 14'(reserve_add) - 14'(reserve_drop);
    end
  end

  // The comparison is split over two registers. A header reserved in cycle 1
  // is seen by the permit of cycle 5, the next slot end. The registers take no
  // reset because they settle from the reset values within the reset pulse.
  // A ring below 2^12 lines never has room, so no separate size check is made.
  always_ff @(posedge clk) begin
    ring_used   <= ring_write_pointer - ring_read_pointer;
    ring_room   <= $signed((18'd1 << ring_size) - 18'(ring_reserved) - LongestLines);
    ring_permit <= (ring_room >= $signed({2'b00, ring_used}));
  end

  // DESCRIPTOR READ, CYCLE 10
  logic         read_enable;
  logic         forward_valid;
  logic [9:0]   forward_slot;
  logic [127:0] forward_word;
  logic         forward_hit;
  logic         use_forward;
  logic [3:0]   read_slot;                 // one-hot bank
  logic         handback_flag;
  logic [7:0]   handback_number;
  logic [15:0]  handback_resolved;
  logic         frame_handback;
  logic [15:0]  cookie;

  assign read_enable = (phase == 3'd4) && (outcome_kind != KindNone);

  assign forward_hit = forward_valid && (forward_slot == {outcome_block, outcome_slot});

  always_ff @(posedge clk) begin
    if (phase == 3'd4) begin
      use_forward    <= forward_hit;
      frame_handback <= outcome_command && command_handback;
      cookie         <= command_cookie;
    end
  end

  // The entry is an AND-OR of the four banks and the forwarded word, with a
  // register for each of the five selects, so that each drives only the 128
  // gates beside its own word. As two encoded bits and a forward select in
  // route-10, the selects reached the four banks through 250 ps of buffers
  // ahead of the update. The bank selects load only with a read, and a frame
  // without a read uses no field of the entry.
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_slot <= forward_hit ? 4'b0000 : (4'b0001 << outcome_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (handback_done) begin
      handback_flag     <= handback_taken;
      handback_number   <= handback_context;
      handback_resolved <= handback_count;
    end
  end

  // The update's adds and carry compares are written as carry-save layers
  // into a parallel-prefix add, because the default adders left them too deep
  // behind the read multiplexer.
  function automatic logic [51:0] carry_save(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
    logic [25:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {a ^ b ^ c, majority[24:0], 1'b0};
  endfunction

  // DESCRIPTOR UPDATE, CYCLE 11
  // Offset add, clip and minimum-free compare are computed side by side from
  // the word as read, so that the update fits one cycle.
  logic [127:0] entry;
  logic [63:0]  host;
  logic [23:0]  buffer_length;
  logic [23:0]  offset;
  logic [15:0]  minimum_free;
  logic [15:0]  minimum_space;
  logic         clamp;
  logic         over;
  logic [16:0]  space;
  logic [16:0]  priority_bytes;
  logic [16:0]  overflow_bytes;
  logic         priority_truncated;
  logic         overflow_truncated;
  logic [23:0]  new_offset;
  logic         releases;
  logic [63:0]  landing;
  logic [23:0]  buffer_limit;              // inverted buffer length for the compares
  logic [23:0]  offset_sum;
  logic [25:0]  offset_total;
  logic [51:0]  over_save;
  logic [51:0]  release_first;
  logic [51:0]  release_save;
  logic [25:0]  over_total;
  logic [25:0]  release_total;
  logic [1:0]   over_carry;
  logic [1:0]   release_carry;
  logic [25:0]  landing_total;
  logic [24:0]  landing_low;
  (* keep *)
  logic         landing_carry;
  (* keep *)
  logic [39:0]  host_ones;                 // upper host bits below each position all set

  always_comb begin
    entry = forward_word & {128{use_forward}};
    for (int i = 0; i < 4; i++) begin
      entry = entry | (descriptor_read_data[128*i +: 128] & {128{read_slot[i]}});
    end
  end

  assign host          = entry[63:0];
  assign buffer_length = entry[87:64];
  assign offset        = entry[111:88];
  assign minimum_free  = entry[127:112];
  assign minimum_space = (minimum_free == 16'd0) ? 16'd1 : minimum_free;

  // Each compare adds the inverted buffer length into its sum, so that one
  // carry chain gives the result instead of an add followed by a compare.
  assign buffer_limit  = ~buffer_length;
  assign over_save     = carry_save(26'(offset), 26'(length), 26'(buffer_limit));
  assign release_first = carry_save(26'(offset), 26'(length), 26'(minimum_space));
  assign release_save  = carry_save(release_first[51:26], release_first[25:0], 26'(buffer_limit));

  tme_prefix_adder u_offset_add (
    .a   (26'(offset)),
    .b   (26'(length)),
    .sum (offset_total)
  );

  tme_prefix_adder u_over_add (
    .a   (over_save[51:26]),
    .b   (over_save[25:0]),
    .sum (over_total)
  );

  tme_prefix_adder u_release_add (
    .a   (release_save[51:26]),
    .b   (release_save[25:0]),
    .sum (release_total)
  );

  assign offset_sum    = offset_total[23:0];
  assign over_carry    = over_total[25:24];
  assign release_carry = release_total[25:24];

  assign clamp  = (offset >= buffer_length);
  assign over   = (over_carry != 2'b00);
  assign space  = 17'(buffer_length - offset);

  assign priority_truncated = (24'(length) > buffer_length);
  assign priority_bytes     = priority_truncated ? 17'(buffer_length) : 17'(length);
  assign overflow_truncated = over && (length != 16'd0);
  assign overflow_bytes     = clamp ? 17'd0 : (over ? space : 17'(length));
  assign new_offset         = clamp ? offset : (over ? buffer_length : offset_sum);
  assign releases           = clamp || over || (release_carry != 2'b00);

  // Landing address
  // The carry of the low add flips the upper host bits through masks built
  // from the host alone. The carry and the masks are kept as nets, because
  // ABC otherwise folds the carry into the front of the masks' AND chain,
  // where it passed nine more gates in route-10.
  tme_prefix_adder u_landing_add (
    .a   (26'(host[23:0])),
    .b   (26'(offset)),
    .sum (landing_total)
  );

  assign landing_low   = landing_total[24:0];
  assign landing_carry = landing_low[24];
  assign host_ones[0]  = 1'b1;

  for (genvar i = 1; i < 40; i++) begin : g_host_ones
    assign host_ones[i] = &host[24 +: i];
  end

  assign landing = {host[63:24] ^ (host_ones & {40{landing_carry}}), landing_low[23:0]};

  // RESULTS, END OF CYCLE 11
  logic [1:0]   kind;
  logic         header_frame;
  logic         command_frame;
  logic [127:0] first_event;
  logic         first_event_valid;
  logic         first_event_wait;
  logic [15:0]  first_event_sequence;
  logic         release_event_valid;
  logic [127:0] writeback_word;
  logic         writeback;
  logic [9:0]   writeback_slot;
  logic [127:0] unexpected_word;
  logic         landing_truncated;
  logic [2:0]   reason;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      delivery_valid      <= 1'b0;
      first_event_valid   <= 1'b0;
      release_event_valid <= 1'b0;
      writeback           <= 1'b0;
      release_valid       <= 1'b0;
    end else if (phase == 3'd5) begin
      delivery_valid      <= header_frame;
      first_event_valid   <= header_frame || (command_frame && (kind == KindUnexpected || frame_handback));
      release_event_valid <= header_frame && kind == KindOverflow && releases;
      writeback           <= header_frame && kind == KindOverflow;
      release_valid       <= header_frame && kind == KindOverflow && releases;
    end else begin
      delivery_valid <= 1'b0;
      if (phase == 3'd0) begin
        first_event_valid <= 1'b0;
        writeback         <= 1'b0;
      end
      if (phase == 3'd1) begin
        release_event_valid <= 1'b0;
      end
      if (phase == 3'd4) begin
        release_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd4) begin
      kind          <= outcome_kind;
      header_frame  <= outcome_header;
      command_frame <= outcome_command;
      reason        <= outcome_reason;
      release_slot  <= {outcome_block, outcome_slot};
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd5) begin
      delivery_sequence <= sequence_number;
      delivery_ring      <= (kind == KindNone);
      delivery_ring_line <= ring_line;
      delivery_ring_size <= punt_size;
      case (kind)
        KindPriority: begin
          delivery_address <= host;
          delivery_bytes   <= priority_bytes;
        end
        KindOverflow: begin
          delivery_address <= landing;
          delivery_bytes   <= overflow_bytes;
        end
        default: begin
          delivery_address <= ring_address;
          delivery_bytes   <= 17'(length);
        end
      endcase

      first_event_wait     <= header_frame || kind == KindUnexpected;
      first_event_sequence <= (kind == KindUnexpected) ? entry[127:112] : sequence_number;
      if (command_frame && frame_handback) begin
        first_event <= {EventHandBackDone, 3'd0, handback_flag, 24'd0, 16'd0, 16'd0,
                        handback_number, 40'd0, handback_resolved};
      end else if (command_frame) begin
        first_event <= {EventUnexpectedFound, 3'd0, entry[88], 8'd0, entry[127:112], cookie,
                        entry[79:64], entry[63:0]};
      end else begin
        case (kind)
          KindPriority: first_event <= {EventReceiveDone, 3'd0, priority_truncated, 8'd0, sequence_number,
                                        minimum_free, length, word};
          KindOverflow: first_event <= {EventUnexpectedLanded, 3'd0, overflow_truncated, 8'd0, sequence_number,
                                        16'd0, length, word};
          default:      first_event <= {EventPunt, 1'b0, reason, 8'd0, sequence_number, ring_line, length, word};
        endcase
      end

      writeback_word    <= {minimum_free, new_offset, buffer_length, host};
      writeback_slot    <= {outcome_block, outcome_slot};
      landing_truncated <= overflow_truncated;
    end
  end

  // The unexpected entry and the release event are built from the delivery and
  // write-back registers, which hold until cycle 17.
  assign unexpected_word = {delivery_sequence, 23'd0, landing_truncated, 7'd0, delivery_bytes, delivery_address};

  // COMMAND EVENTS
  // A command's refusal leaves two slots after its classification, behind the
  // events of the header that shared its slot. An undo turns it into a refusal.
  logic         command_stage_valid;
  logic [2:0]   command_stage_reason;
  logic [63:0]  command_stage_key;
  logic [15:0]  command_stage_cookie;
  logic         command_event_valid;
  logic [2:0]   command_event_reason;
  logic [63:0]  command_event_key;
  logic [15:0]  command_event_cookie;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      command_stage_valid <= 1'b0;
      command_event_valid <= 1'b0;
    end else if (phase == 3'd4) begin
      command_stage_valid <= command_done;
      command_event_valid <= command_stage_valid && (command_stage_reason != 3'd0 || undo_valid);
    end else if (phase == 3'd2) begin
      command_event_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd4) begin
      command_stage_reason <= command_reason;
      command_stage_key    <= command_key;
      command_stage_cookie <= command_cookie;
      command_event_reason <= undo_valid ? 3'd2 : command_stage_reason;
      command_event_key    <= command_stage_key;
      command_event_cookie <= command_stage_cookie;
    end
  end

  // EVENT PORT
  always_comb begin
    event_push     = 1'b0;
    event_data     = first_event;
    event_wait     = first_event_wait;
    event_sequence = first_event_sequence;
    case (phase)
      3'd0: begin
        event_push = first_event_valid;
      end
      3'd1: begin
        event_push = release_event_valid;
        event_data = {EventOverflowReleased, 4'd0, writeback_word[111:88], 16'd0, writeback_word[127:112],
                      writeback_word[63:0]};
        event_wait = 1'b0;
      end
      3'd2: begin
        event_push = command_event_valid;
        event_data = {EventPostRefused, 1'b0, command_event_reason, 24'd0, command_event_cookie, 16'd0,
                      command_event_key};
        event_wait = 1'b0;
      end
      default: begin
        event_push = 1'b0;
      end
    endcase
  end

  // DESCRIPTOR BANKS
  // Reads take phase 4, the overflow write-back phase 0, the unexpected entry
  // phase 1 and appends phase 2, so one bank at most is written in a cycle.
  always_comb begin
    case (phase)
      3'd0:    descriptor_write_data = writeback_word;
      3'd1:    descriptor_write_data = unexpected_word;
      default: descriptor_write_data = append_write_data;
    endcase
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      descriptor_chip_enable[i]    = 1'b0;
      descriptor_write[i]          = 1'b0;
      descriptor_address[8*i +: 8] = outcome_block;
      if (read_enable && outcome_slot == 2'(i)) begin
        descriptor_chip_enable[i] = 1'b1;
      end
      if (phase == 3'd0 && writeback && writeback_slot[1:0] == 2'(i)) begin
        descriptor_chip_enable[i]    = 1'b1;
        descriptor_write[i]          = 1'b1;
        descriptor_address[8*i +: 8] = writeback_slot[9:2];
      end
      if (phase == 3'd1 && unexpected_write && unexpected_slot[1:0] == 2'(i)) begin
        descriptor_chip_enable[i]    = 1'b1;
        descriptor_write[i]          = 1'b1;
        descriptor_address[8*i +: 8] = unexpected_slot[9:2];
      end
      if (append_write_enable && append_write_slot[1:0] == 2'(i)) begin
        descriptor_chip_enable[i]    = 1'b1;
        descriptor_write[i]          = 1'b1;
        descriptor_address[8*i +: 8] = append_write_slot[9:2];
      end
    end
  end

  // The last word written is kept, so a header that hits the entry in the next
  // frame takes the updated offset without relying on the bank write.
  logic [1:0] write_bank;

  always_comb begin
    write_bank = 2'd0;
    for (int i = 1; i < 4; i++) begin
      if (descriptor_write[i]) begin
        write_bank = 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      forward_valid <= 1'b0;
    end else if (descriptor_write != 4'b0000) begin
      forward_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_write != 4'b0000) begin
      forward_slot <= {descriptor_address[8*write_bank +: 8], write_bank};
      forward_word <= descriptor_write_data;
    end
  end

  assign release_clear = (phase == 3'd0) && release_valid;

endmodule
