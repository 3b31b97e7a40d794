// Byte rotation of the payload to its host offset, DMA write formation and the east output stage.
module tme_aligner #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         scan_en,

  // Payload line output, cycle 12
  input  logic         line_valid,
  input  logic         line_first,
  input  logic         line_last,
  input  logic [255:0] line_data,
  output logic         advance,

  // Deliveries from the match core
  input  logic         delivery_valid,
  input  logic [63:0]  delivery_address,
  input  logic [16:0]  delivery_bytes,
  input  logic [15:0]  delivery_sequence,
  input  logic         delivery_ring,          // punt to the firmware ring
  input  logic [15:0]  delivery_ring_line,     // line within the ring of the punt's decision
  input  logic [3:0]   delivery_ring_size,

  // Completion and hold
  output logic         message_done,
  output logic [15:0]  message_done_sequence,
  output logic         east_hold,

  // DMA write stream
  output logic         dma_valid,
  input  logic         dma_ready,
  output logic [255:0] dma_data,
  output logic [31:0]  dma_strb,
  output logic [63:5]  dma_addr,
  output logic         dma_last
);

  // Delivery queue
  logic [QUEUE_DEPTH-1:0] queue_occupied;       // thermometer, entry 0 first
  logic [63:5]           queue_line     [QUEUE_DEPTH];
  logic [4:0]            queue_offset   [QUEUE_DEPTH];
  logic [16:0]           queue_bytes    [QUEUE_DEPTH];
  logic [15:0]           queue_sequence [QUEUE_DEPTH];
  logic                  queue_ring     [QUEUE_DEPTH];
  logic [15:0]           queue_ring_line [QUEUE_DEPTH];
  logic [3:0]            queue_ring_size [QUEUE_DEPTH];
  logic                  queue_empty;
  logic                  queue_push;
  logic                  queue_pop;
  logic                  take_first;

  // Delivery paired with the first beat
  logic [63:5]  head_line;
  logic [4:0]   head_offset;
  logic [16:0]  head_bytes;
  logic [15:0]  head_sequence;
  logic         head_ring;
  logic         head_zero;
  logic [16:0]  head_end;
  logic [15:0]  head_ring_line;
  logic [3:0]   head_ring_size;

  // Rotation, cycle 12
  logic [4:0]   rotate_offset;
  logic [255:0] rotate_level [6];

  // Transport stage, cycle 13
  logic         transport_enable;
  logic         transport_clk;
  logic         beat_valid;
  logic         beat_last;
  logic [255:0] beat_data;
  logic [255:0] prior_data;                  // previous beat of the message, rotated
  logic         message_open;
  logic         flush_pending;
  logic [4:0]   message_offset;
  logic [4:0]   message_end;
  logic [11:0]  message_last_line;
  logic         message_zero;
  logic [15:0]  message_sequence;
  logic         message_ring;
  logic [11:0]  line_index;
  logic [63:5]  line_address;
  logic [15:0]  ring_index;
  logic [15:0]  ring_mask;                   // lines of the message's ring less one

  logic         slot_used;
  logic         line_is_last;
  logic [31:0]  offset_mask;
  logic [31:0]  end_mask;
  logic [31:0]  low_mask;
  logic [31:0]  high_mask;
  logic [255:0] write_data;
  logic [31:0]  write_strobe;

  // Output register and skid entries
  logic [2:0]   out_valid;
  logic [255:0] out_data     [3];
  logic [31:0]  out_strobe   [3];
  logic [63:5]  out_address  [3];
  logic         out_last     [3];
  logic [15:0]  out_sequence [3];
  logic         out_enter;
  logic         out_leave;
  logic [2:0]   out_write;
  logic [2:0]   out_head;                 // one-hot entry that drives the pins
  logic [2:0]   out_tail;                 // one-hot entry written next

  // DELIVERY QUEUE
  // A delivery arrives by cycle 12 of its header, and its first beat reaches
  // this stage in cycle 12 at the earliest, so an empty queue passes the
  // delivery of the same cycle straight through.
  assign queue_empty = !queue_occupied[0];
  assign take_first  = advance & line_valid & line_first;
  assign queue_push  = delivery_valid & !(take_first & queue_empty);
  assign queue_pop   = take_first & !queue_empty;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      queue_occupied <= '0;
    end else begin
      case ({queue_push, queue_pop})
        2'b10:   queue_occupied <= {queue_occupied[QUEUE_DEPTH-2:0], 1'b1};
        2'b01:   queue_occupied <= {1'b0, queue_occupied[QUEUE_DEPTH-1:1]};
        default: queue_occupied <= queue_occupied;
      endcase
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic        load_input;
    logic        load_next;
    logic        first_free;
    logic        last_used;
    logic [63:5] next_line;
    logic [4:0]  next_offset;
    logic [16:0] next_bytes;
    logic [15:0] next_sequence;
    logic        next_ring;
    logic [15:0] next_ring_line;
    logic [3:0]  next_ring_size;

    if (e == 0) begin : g_first
      assign first_free = !queue_occupied[e];
    end else begin : g_later
      assign first_free = !queue_occupied[e] & queue_occupied[e-1];
    end

    if (e == QUEUE_DEPTH - 1) begin : g_tail
      assign last_used     = queue_occupied[e];
      assign load_next     = 1'b0;
      assign next_line      = queue_line[e];
      assign next_offset    = queue_offset[e];
      assign next_bytes     = queue_bytes[e];
      assign next_sequence  = queue_sequence[e];
      assign next_ring      = queue_ring[e];
      assign next_ring_line = queue_ring_line[e];
      assign next_ring_size = queue_ring_size[e];
    end else begin : g_body
      assign last_used     = queue_occupied[e] & !queue_occupied[e+1];
      assign load_next     = queue_pop;
      assign next_line      = queue_line[e+1];
      assign next_offset    = queue_offset[e+1];
      assign next_bytes     = queue_bytes[e+1];
      assign next_sequence  = queue_sequence[e+1];
      assign next_ring      = queue_ring[e+1];
      assign next_ring_line = queue_ring_line[e+1];
      assign next_ring_size = queue_ring_size[e+1];
    end

    assign load_input = queue_push & (queue_pop ? last_used : first_free);

    always_ff @(posedge clk) begin
      if (load_input) begin
        queue_line[e]      <= delivery_address[63:5];
        queue_offset[e]    <= delivery_address[4:0];
        queue_bytes[e]     <= delivery_bytes;
        queue_sequence[e]  <= delivery_sequence;
        queue_ring[e]      <= delivery_ring;
        queue_ring_line[e] <= delivery_ring_line;
        queue_ring_size[e] <= delivery_ring_size;
      end else if (load_next) begin
        queue_line[e]      <= next_line;
        queue_offset[e]    <= next_offset;
        queue_bytes[e]     <= next_bytes;
        queue_sequence[e]  <= next_sequence;
        queue_ring[e]      <= next_ring;
        queue_ring_line[e] <= next_ring_line;
        queue_ring_size[e] <= next_ring_size;
      end
    end
  end

  assign head_line      = queue_empty ? delivery_address[63:5] : queue_line[0];
  assign head_offset    = queue_empty ? delivery_address[4:0]  : queue_offset[0];
  assign head_bytes     = queue_empty ? delivery_bytes         : queue_bytes[0];
  assign head_sequence  = queue_empty ? delivery_sequence      : queue_sequence[0];
  assign head_ring      = queue_empty ? delivery_ring          : queue_ring[0];
  assign head_ring_line = queue_empty ? delivery_ring_line     : queue_ring_line[0];
  assign head_ring_size = queue_empty ? delivery_ring_size     : queue_ring_size[0];

  assign head_zero       = (head_bytes == 17'd0);
  assign head_end        = {12'd0, head_offset} + head_bytes - 17'd1;

  // ROTATION
  assign rotate_offset   = line_first ? head_offset : message_offset;
  assign rotate_level[0] = line_data;

  for (genvar k = 0; k < 5; k++) begin : g_rotate
    localparam int Bits = 8 << k;
    assign rotate_level[k+1] = rotate_offset[k]
                             ? {rotate_level[k][255-Bits:0], rotate_level[k][255:256-Bits]}
                             : rotate_level[k];
  end

  // TRANSPORT STAGE
  // These registers hold with the payload line while the output stage is full.
  assign transport_enable = advance | !core_reset_n;

  tme_clock_gate u_transport_gate (
    .clk         (clk),
    .enable      (transport_enable),
    .test_enable (scan_en),
    .gated_clk   (transport_clk)
  );

  assign slot_used    = message_open & (beat_valid | flush_pending);
  assign line_is_last = (line_index == message_last_line);

  always_ff @(posedge transport_clk) begin
    if (!core_reset_n) begin
      beat_valid    <= 1'b0;
      message_open  <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      beat_valid <= line_valid;
      if (take_first) begin
        message_open  <= 1'b1;
        flush_pending <= 1'b0;
      end else begin
        if (slot_used & line_is_last) begin
          message_open <= 1'b0;
        end
        flush_pending <= beat_valid & beat_last & message_open & !line_is_last;
      end
    end
  end

  always_ff @(posedge transport_clk) begin
    beat_last <= line_last;
    beat_data <= rotate_level[5];
    if (beat_valid) begin
      prior_data <= beat_data;
    end
  end

  always_ff @(posedge transport_clk) begin
    if (take_first) begin
      message_offset    <= head_offset;
      message_end       <= head_end[4:0];
      message_last_line <= head_zero ? 12'd0 : head_end[16:5];
      message_zero      <= head_zero;
      message_sequence  <= head_sequence;
      message_ring      <= head_ring;
      line_index        <= 12'd0;
      line_address      <= head_line;
      ring_index        <= head_ring_line;
      ring_mask         <= ~(16'hffff << head_ring_size);
    end else if (slot_used) begin
      line_index <= line_index + 12'd1;
      if (message_ring & (ring_index == ring_mask)) begin
        line_address <= line_address - 59'(ring_mask);
        ring_index   <= 16'd0;
      end else begin
        line_address <= line_address + 59'd1;
        ring_index   <= ring_index + 16'd1;
      end
    end
  end

  // LINE FORMATION
  // Bytes at and above the offset come from the current beat, those below it
  // from the previous one.
  assign offset_mask = 32'hffff_ffff << message_offset;
  assign end_mask    = 32'hffff_ffff >> (5'd31 - message_end);
  assign low_mask    = (line_index == 12'd0) ? offset_mask : 32'hffff_ffff;
  assign high_mask   = line_is_last ? end_mask : 32'hffff_ffff;

  for (genvar b = 0; b < 32; b++) begin : g_byte
    assign write_data[8*b+:8] = offset_mask[b] ? beat_data[8*b+:8] : prior_data[8*b+:8];
  end

  assign write_strobe = message_zero ? 32'd0 : (low_mask & high_mask);

  // OUTPUT ENTRIES
  // The three entries form a ring with one-hot head and tail pointers. An
  // entry loads only when a line enters it, so dma_ready reaches the pointers
  // and not the enables of the entries. In route-13, where the entries
  // shifted on each departure, dma_ready drove the gate enables of all three
  // entries and was the second-worst path at SS (-59.7 ps).
  assign out_enter = advance & slot_used;
  assign out_leave = out_valid[0] & dma_ready;
  assign out_write = out_enter ? out_tail : 3'b000;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      out_valid <= 3'b000;
      out_head  <= 3'b001;
      out_tail  <= 3'b001;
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
    end
  end

  for (genvar p = 0; p < 3; p++) begin : g_out
    always_ff @(posedge clk) begin
      if (out_write[p]) begin
        out_data[p]     <= write_data;
        out_strobe[p]   <= write_strobe;
        out_address[p]  <= line_address;
        out_last[p]     <= line_is_last;
        out_sequence[p] <= message_sequence;
      end
    end
  end

  logic [255:0] front_data;
  logic [31:0]  front_strobe;
  logic [63:5]  front_address;
  logic         front_last;
  logic [15:0]  front_sequence;

  always_comb begin
    front_data     = '0;
    front_strobe   = '0;
    front_address  = '0;
    front_last     = 1'b0;
    front_sequence = '0;
    for (int p = 0; p < 3; p++) begin
      front_data     = front_data     | ({256{out_head[p]}} & out_data[p]);
      front_strobe   = front_strobe   | ({32{out_head[p]}} & out_strobe[p]);
      front_address  = front_address  | ({59{out_head[p]}} & out_address[p]);
      front_last     = front_last     | (out_head[p] & out_last[p]);
      front_sequence = front_sequence | ({16{out_head[p]}} & out_sequence[p]);
    end
  end

  assign dma_valid = out_valid[0];
  assign dma_data  = front_data;
  assign dma_strb  = front_strobe;
  assign dma_addr  = front_address;
  assign dma_last  = front_last;

  // FREEZE AND HOLD
  // The hold follows a stall of the front entry, not dma_ready alone, so a
  // ready that is low while nothing waits stops no slot.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      advance      <= 1'b1;
      east_hold    <= 1'b1;
      message_done <= 1'b0;
    end else begin
      advance      <= !out_valid[1];
      east_hold    <= (out_valid[0] & !dma_ready) | out_valid[1];
      message_done <= out_leave & front_last;
    end
  end

  always_ff @(posedge clk) begin
    if (out_leave & front_last) begin
      message_done_sequence <= front_sequence;
    end
  end

endmodule
