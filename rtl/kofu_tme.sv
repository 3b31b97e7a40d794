// Kofu-TME receive-side tag-matching engine.
module kofu_tme #(
  parameter int CONTEXTS = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  // West: headers and payload
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [127:0] hdr_data,
  input  logic         pay_valid,
  output logic         pay_ready,
  input  logic [255:0] pay_data,
  input  logic         pay_last,

  // East: commands, DMA writes and events
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  output logic         dma_valid,
  input  logic         dma_ready,
  output logic [255:0] dma_data,
  output logic [31:0]  dma_strb,
  output logic [63:5]  dma_addr,
  output logic         dma_last,
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [127:0] evt_data,

  // North: registers
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // North: scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_reset_n;

  tme_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  // SCAN OUTPUTS
  // Each chain output is gated by scan_en, so it is 0 in functional mode.
  // The stitching step reconnects the second input of each gate to its chain.
  for (genvar chain = 0; chain < 16; chain++) begin : g_scan_out
    AND2x2_ASAP7_75t_L u_scan_gate (
      .A (scan_en),
      .B (scan_in[chain]),
      .Y (scan_out[chain])
    );
  end

  // INGRESS SIGNALS
  logic        header_permit;
  logic        header_accept;
  logic        header_valid;
  logic [63:0] header_word;
  logic [15:0] header_length;
  logic        east_hold;
  logic        event_hold;
  logic        advance;
  logic        beat_valid;
  logic        beat_first;
  logic        beat_last;
  logic [255:0] beat_data;
  logic        line_valid;
  logic        line_first;
  logic        line_last;
  logic [255:0] line_data;
  logic        message_done;
  logic [15:0] message_done_sequence;

  // MATCH CORE SIGNALS
  logic [2:0]   phase;
  logic         select_phase;
  logic         command_ready;
  logic         command_accept;
  logic         command_needs_frame;
  logic         command_frame_start;
  logic [15:0]  frame_sequence;
  logic         flush_busy;
  logic [4:0]   event_space;
  logic         count_command;

  logic [7:0]   command_context;
  logic [63:0]  command_key;
  logic [63:0]  command_mask;
  logic [127:0] command_descriptor;
  logic         command_search;
  logic         command_handback;
  logic [15:0]  command_count;
  logic [2:0]   command_flush;
  logic         append_request;
  logic         append_list;
  logic         command_done;
  logic [2:0]   command_reason;
  logic [15:0]  command_cookie;

  logic [7:0]   step_context;
  logic [18:0]  step_priority;
  logic [18:0]  step_overflow;
  logic [18:0]  step_unexpected;
  logic         step_punted;
  logic [15:0]  step_punt_count;
  logic         step_in_range;
  logic [7:0]   lookup_context;
  logic [18:0]  lookup_priority;
  logic [18:0]  lookup_overflow;
  logic         lookup_unexpected_live;
  logic         lookup_punted;
  logic         lookup_in_range;
  logic [63:0]  punted;

  logic         step_command;
  logic         frame_header;
  logic         frame_command;
  logic [7:0]   frame_context;
  logic         frame_in_range;
  logic         frame_punted;
  logic         frame_overflow_possible;
  logic [2:0]   walk_tail_full;
  logic         compare_valid;
  logic [2:0]   compare_index;
  logic [7:0]   compare_block;
  logic [15:0]  compare_block_upper;
  logic [15:0]  compare_block_lower;
  logic [1:0]   compare_list;
  logic         compare_active;
  logic         compare_tail;
  logic         walk_continues;
  logic [3:0]   compare_slot_valid;
  logic         handback_valid;
  logic         handback_done;
  logic         handback_taken;
  logic [7:0]   handback_context;
  logic [2:0]   handback_empty;
  logic         flush_block_valid;
  logic [7:0]   flush_block;

  logic [63:0]  frame_word;
  logic [15:0]  frame_length;
  logic [15:0]  match_sequence;
  logic         cascade_valid;
  logic [7:0]   cascade_context;
  logic [2:0]   cascade_unlink;
  logic [2:0]   cascade_emptied;
  logic [23:0]  cascade_head;
  logic [3:0]   cascade_free;
  logic [31:0]  cascade_free_block;
  logic         unexpected_blocked;
  logic [7:0]   select_context;
  logic         consume_valid;
  logic [9:0]   consume_slot;
  logic         overflow_land;
  logic         punt_valid;
  logic         punt_table;
  logic         punt_counted;
  logic         outcome_header;
  logic         outcome_command;
  logic [1:0]   outcome_kind;
  logic [2:0]   outcome_reason;
  logic [7:0]   outcome_block;
  logic [1:0]   outcome_slot;

  logic         undo_valid;
  logic [8:0]   pool_count;
  logic [8:0]   free_count;
  logic         unexpected_pending;
  logic [7:0]   unexpected_pending_context;
  logic         unexpected_pending_block;
  logic [1:0]   unexpected_pending_slot;
  logic         unexpected_skip;
  logic [9:0]   unexpected_slot;
  logic         table_append_valid;
  logic [7:0]   table_append_context;
  logic [1:0]   table_append_list;
  logic [17:0]  table_append_state;
  logic         table_append_head;
  logic         table_unexpected_valid;
  logic [7:0]   table_unexpected_context;
  logic [17:0]  table_unexpected_state;
  logic [7:0]   undo_context;
  logic [1:0]   undo_list;
  logic [7:0]   undo_tail;
  logic [1:0]   undo_fill;
  logic         undo_empties;
  logic         refill_valid;
  logic [7:0]   refill_context;
  logic [1:0]   refill_list;
  logic [7:0]   refill_block;
  logic [7:0]   table_step_context;
  logic         set_valid;
  logic         allocate_valid;
  logic [7:0]   allocate_block;
  logic [9:0]   set_slot;
  logic [9:0]   undo_slot;
  logic [3:0]   key_write_enable;
  logic [31:0]  key_write_block;
  logic [511:0] key_write_data;
  logic         link_write_enable;
  logic [7:0]   link_write_block;
  logic [7:0]   link_write_next;
  logic         append_write_enable;
  logic [9:0]   append_write_slot;
  logic [127:0] append_write_data;
  logic         unexpected_write;
  logic [63:0]  descriptor_word;

  logic         release_valid;
  logic [9:0]   release_slot;
  logic         release_clear;
  logic [15:0]  ring_write_pointer;
  logic [15:0]  ring_read_pointer;
  logic         ring_permit;
  logic [63:5]  ring_base;
  logic [3:0]   ring_size;

  logic         delivery_valid;
  logic [63:0]  delivery_address;
  logic [16:0]  delivery_bytes;
  logic [15:0]  delivery_sequence;
  logic         delivery_ring;
  logic [15:0]  delivery_ring_line;
  logic [3:0]   delivery_ring_size;
  logic         event_push;
  logic [127:0] event_data;
  logic         event_wait;
  logic [15:0]  event_sequence;

  // MACRO PORTS
  logic [3:0]   key_chip_enable;
  logic [3:0]   key_write;
  logic [31:0]  key_address;
  logic [511:0] key_read_data;
  logic [3:0]   descriptor_chip_enable;
  logic [3:0]   descriptor_write;
  logic [31:0]  descriptor_address;
  logic [127:0] descriptor_write_data;
  logic [511:0] descriptor_read_data;
  logic         link_chip_enable;
  logic         link_write;
  logic [7:0]   link_address;
  logic [31:0]  link_write_data;
  logic [31:0]  link_read_data;

  // SCHEDULER
  tme_scheduler u_scheduler (
    .clk                 (clk),
    .core_reset_n        (core_reset_n),
    .header_accept       (header_accept),
    .header_offered      (hdr_valid),
    .command_accept      (command_accept),
    .command_needs_frame (command_needs_frame),
    .flush_busy          (flush_busy),
    .east_hold           (east_hold),
    .event_hold          (event_hold),
    .event_space         (event_space),
    .ring_permit         (ring_permit),
    .phase               (phase),
    .select_phase        (select_phase),
    .header_permit       (header_permit),
    .command_ready       (command_ready),
    .command_frame_start (command_frame_start),
    .frame_sequence      (frame_sequence)
  );

  assign cmd_ready = command_ready && core_reset_n && rst_n;

  // COMMANDS
  tme_command u_command (
    .clk                        (clk),
    .core_reset_n               (core_reset_n),
    .phase                      (phase),
    .cmd_valid                  (cmd_valid),
    .cmd_data                   (cmd_data),
    .command_ready              (command_ready),
    .command_accept             (command_accept),
    .count_command              (count_command),
    .command_context            (command_context),
    .command_key                (command_key),
    .command_mask               (command_mask),
    .command_descriptor         (command_descriptor),
    .command_search             (command_search),
    .command_handback           (command_handback),
    .command_count              (command_count),
    .command_flush              (command_flush),
    .lookup_priority_live       (lookup_priority[18]),
    .lookup_priority_fill       (lookup_priority[1:0]),
    .lookup_overflow_live       (lookup_overflow[18]),
    .lookup_overflow_fill       (lookup_overflow[1:0]),
    .lookup_unexpected_live     (lookup_unexpected_live),
    .lookup_punted              (lookup_punted),
    .lookup_in_range            (lookup_in_range),
    .frame_header               (frame_header),
    .frame_context              (frame_context),
    .frame_word                 (frame_word),
    .frame_overflow_possible    (frame_overflow_possible),
    .unexpected_pending         (unexpected_pending),
    .unexpected_pending_context (unexpected_pending_context),
    .unexpected_pending_block   (unexpected_pending_block),
    .unexpected_pending_slot    (unexpected_pending_slot),
    .pool_count                 (pool_count),
    .command_frame_start        (command_frame_start),
    .outcome_kind               (outcome_kind),
    .outcome_reason             (outcome_reason),
    .command_needs_frame        (command_needs_frame),
    .append_request             (append_request),
    .append_list                (append_list),
    .unexpected_skip            (unexpected_skip),
    .command_done               (command_done),
    .command_reason             (command_reason),
    .command_cookie             (command_cookie)
  );

  // CONTEXT TABLE
  // The step port serves the context step in phase 2 and the selecting frame's
  // punt count and unexpected list in phase 3. The lookup port serves commands.
  assign table_step_context = select_phase ? select_context : step_context;
  assign lookup_context     = command_context;

  tme_context_table #(
    .CONTEXTS (CONTEXTS)
  ) u_context_table (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .step_context       (table_step_context),
    .step_priority      (step_priority),
    .step_overflow      (step_overflow),
    .step_unexpected    (step_unexpected),
    .step_punted        (step_punted),
    .step_punt_count    (step_punt_count),
    .step_in_range      (step_in_range),
    .lookup_context     (lookup_context),
    .lookup_priority    (lookup_priority),
    .lookup_overflow    (lookup_overflow),
    .lookup_unexpected_live (lookup_unexpected_live),
    .lookup_punted      (lookup_punted),
    .lookup_in_range    (lookup_in_range),
    .cascade_valid      (cascade_valid),
    .cascade_context    (cascade_context),
    .cascade_unlink     (cascade_unlink),
    .cascade_emptied    (cascade_emptied),
    .cascade_head       (cascade_head),
    .refill_valid       (refill_valid),
    .refill_context     (refill_context),
    .refill_list        (refill_list),
    .refill_block       (refill_block),
    .append_valid       (table_append_valid),
    .append_context     (table_append_context),
    .append_list        (table_append_list),
    .append_state       (table_append_state),
    .append_sets_head   (table_append_head),
    .unexpected_valid   (table_unexpected_valid),
    .unexpected_context (table_unexpected_context),
    .unexpected_state   (table_unexpected_state),
    .undo_valid         (undo_valid),
    .undo_context       (undo_context),
    .undo_list          (undo_list),
    .undo_tail          (undo_tail),
    .undo_fill          (undo_fill),
    .undo_empties       (undo_empties),
    .punt_valid         (punt_table),
    .punt_count_valid   (punt_counted),
    .punt_context       (select_context),
    .handback_valid     (handback_valid),
    .handback_context   (handback_context),
    .handback_empty     (handback_empty),
    .punted             (punted)
  );

  // SLOT VALID BITS
  tme_slot_valid u_slot_valid (
    .clk               (clk),
    .read_upper        (compare_block_upper),
    .read_lower        (compare_block_lower),
    .read_valid        (compare_slot_valid),
    .set_valid         (set_valid),
    .set_slot          (set_slot),
    .clear_valid       (consume_valid || undo_valid || release_clear),
    .clear_slot        (consume_valid ? consume_slot : (undo_valid ? undo_slot : release_slot)),
    .clear_block_valid (allocate_valid),
    .clear_block       (allocate_block)
  );

  // WALKER
  tme_walker u_walker (
    .clk                     (clk),
    .core_reset_n            (core_reset_n),
    .phase                   (phase),
    .header_valid            (header_valid),
    .header_context          (header_word[63:56]),
    .command_frame_start     (command_frame_start),
    .command_context         (command_context),
    .command_search          (command_search),
    .command_handback        (command_handback),
    .command_count           (command_count),
    .command_flush           (command_flush),
    .step_context            (step_context),
    .table_priority          (step_priority),
    .table_overflow          (step_overflow),
    .table_unexpected        (step_unexpected),
    .table_punted            (step_punted),
    .table_punt_count        (step_punt_count),
    .table_in_range          (step_in_range),
    .step_command            (step_command),
    .frame_header            (frame_header),
    .frame_command           (frame_command),
    .frame_context           (frame_context),
    .frame_in_range          (frame_in_range),
    .frame_punted            (frame_punted),
    .frame_overflow_possible (frame_overflow_possible),
    .walk_tail_full          (walk_tail_full),
    .compare_valid           (compare_valid),
    .compare_index           (compare_index),
    .compare_block           (compare_block),
    .compare_block_upper     (compare_block_upper),
    .compare_block_lower     (compare_block_lower),
    .compare_list            (compare_list),
    .compare_active          (compare_active),
    .compare_tail            (compare_tail),
    .walk_continues          (walk_continues),
    .handback_valid          (handback_valid),
    .handback_done           (handback_done),
    .handback_taken          (handback_taken),
    .handback_context        (handback_context),
    .handback_empty          (handback_empty),
    .flush_busy              (flush_busy),
    .flush_block_valid       (flush_block_valid),
    .flush_block             (flush_block),
    .key_write_enable        (key_write_enable),
    .key_write_block         (key_write_block),
    .key_chip_enable         (key_chip_enable),
    .key_write               (key_write),
    .key_address             (key_address),
    .link_read_data          (link_read_data),
    .link_write_enable       (link_write_enable),
    .link_write_block        (link_write_block),
    .link_write_next         (link_write_next),
    .link_chip_enable        (link_chip_enable),
    .link_write              (link_write),
    .link_address            (link_address),
    .link_write_data         (link_write_data)
  );

  // MATCHER
  tme_matcher u_matcher (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .phase              (phase),
    .header_valid       (header_valid),
    .header_word        (header_word),
    .header_length      (header_length),
    .header_sequence    (frame_sequence),
    .frame_word         (frame_word),
    .frame_length       (frame_length),
    .frame_sequence     (match_sequence),
    .command_key        (command_key),
    .command_mask       (command_mask),
    .step_command       (step_command),
    .frame_header       (frame_header),
    .frame_command      (frame_command),
    .frame_context      (frame_context),
    .frame_in_range     (frame_in_range),
    .frame_punted       (frame_punted),
    .walk_tail_full     (walk_tail_full),
    .walk_continues     (walk_continues),
    .compare_valid      (compare_valid),
    .compare_index      (compare_index),
    .compare_block      (compare_block),
    .compare_list       (compare_list),
    .compare_active     (compare_active),
    .compare_tail       (compare_tail),
    .compare_slot_valid (compare_slot_valid),
    .key_read_data      (key_read_data),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .cascade_valid      (cascade_valid),
    .cascade_context    (cascade_context),
    .cascade_unlink     (cascade_unlink),
    .cascade_emptied    (cascade_emptied),
    .cascade_head       (cascade_head),
    .cascade_free       (cascade_free),
    .cascade_free_block (cascade_free_block),
    .unexpected_blocked (unexpected_blocked),
    .select_context     (select_context),
    .consume_valid      (consume_valid),
    .consume_slot       (consume_slot),
    .overflow_land      (overflow_land),
    .punt_valid         (punt_valid),
    .punt_table         (punt_table),
    .punt_counted       (punt_counted),
    .outcome_header     (outcome_header),
    .outcome_command    (outcome_command),
    .outcome_kind       (outcome_kind),
    .outcome_reason     (outcome_reason),
    .outcome_block      (outcome_block),
    .outcome_slot       (outcome_slot)
  );

  // LIST MANAGER
  tme_list_manager u_list_manager (
    .clk                        (clk),
    .core_reset_n               (core_reset_n),
    .phase                      (phase),
    .append_request             (append_request),
    .append_context             (command_context),
    .append_list                (append_list),
    .append_key                 (command_key),
    .append_mask                (command_mask),
    .append_descriptor          (command_descriptor),
    .lookup_priority            (lookup_priority),
    .lookup_overflow            (lookup_overflow),
    .step_unexpected            (step_unexpected),
    .unexpected_skip            (unexpected_skip),
    .overflow_land              (overflow_land),
    .select_context             (select_context),
    .select_word                (descriptor_word),
    .punt_table                 (punt_table),
    .unexpected_blocked         (unexpected_blocked),
    .undo_valid                 (undo_valid),
    .cascade_valid              (cascade_valid),
    .cascade_context            (cascade_context),
    .cascade_unlink             (cascade_unlink),
    .cascade_emptied            (cascade_emptied),
    .cascade_free               (cascade_free),
    .cascade_free_block         (cascade_free_block),
    .flush_block_valid          (flush_block_valid),
    .flush_block                (flush_block),
    .pool_count                 (pool_count),
    .free_count                 (free_count),
    .unexpected_pending         (unexpected_pending),
    .unexpected_pending_context (unexpected_pending_context),
    .unexpected_pending_block   (unexpected_pending_block),
    .unexpected_pending_slot    (unexpected_pending_slot),
    .unexpected_slot            (unexpected_slot),
    .unexpected_write           (unexpected_write),
    .table_append_valid         (table_append_valid),
    .table_append_context       (table_append_context),
    .table_append_list          (table_append_list),
    .table_append_state         (table_append_state),
    .table_append_head          (table_append_head),
    .table_unexpected_valid     (table_unexpected_valid),
    .table_unexpected_context   (table_unexpected_context),
    .table_unexpected_state     (table_unexpected_state),
    .undo_context               (undo_context),
    .undo_list                  (undo_list),
    .undo_tail                  (undo_tail),
    .undo_fill                  (undo_fill),
    .undo_empties               (undo_empties),
    .refill_valid               (refill_valid),
    .refill_context             (refill_context),
    .refill_list                (refill_list),
    .refill_block               (refill_block),
    .allocate_valid             (allocate_valid),
    .allocate_block             (allocate_block),
    .set_valid                  (set_valid),
    .set_slot                   (set_slot),
    .undo_slot                  (undo_slot),
    .key_write_enable           (key_write_enable),
    .key_write_block            (key_write_block),
    .key_write_data             (key_write_data),
    .link_write_enable          (link_write_enable),
    .link_write_block           (link_write_block),
    .link_write_next            (link_write_next),
    .descriptor_write_enable    (append_write_enable),
    .descriptor_write_slot      (append_write_slot),
    .descriptor_write_data      (append_write_data)
  );

  // DESCRIPTOR UNIT
  tme_descriptor u_descriptor (
    .clk                    (clk),
    .core_reset_n           (core_reset_n),
    .phase                  (phase),
    .frame_word             (frame_word),
    .frame_length           (frame_length),
    .frame_sequence         (match_sequence),
    .outcome_word           (descriptor_word),
    .punt_valid             (punt_valid),
    .outcome_header         (outcome_header),
    .outcome_command        (outcome_command),
    .outcome_kind           (outcome_kind),
    .outcome_reason         (outcome_reason),
    .outcome_block          (outcome_block),
    .outcome_slot           (outcome_slot),
    .command_handback       (command_handback),
    .command_cookie         (command_cookie),
    .command_key            (command_key),
    .command_done           (command_done),
    .command_reason         (command_reason),
    .undo_valid             (undo_valid),
    .handback_done          (handback_done),
    .handback_taken         (handback_taken),
    .handback_context       (handback_context),
    .handback_count         (command_count),
    .ring_base              (ring_base),
    .ring_size              (ring_size),
    .ring_write_pointer     (ring_write_pointer),
    .ring_read_pointer      (ring_read_pointer),
    .header_valid           (header_valid),
    .header_length          (header_length),
    .ring_permit            (ring_permit),
    .release_valid          (release_valid),
    .release_slot           (release_slot),
    .release_clear          (release_clear),
    .append_write_enable    (append_write_enable),
    .append_write_slot      (append_write_slot),
    .append_write_data      (append_write_data),
    .unexpected_slot        (unexpected_slot),
    .unexpected_write       (unexpected_write),
    .descriptor_read_data   (descriptor_read_data),
    .descriptor_chip_enable (descriptor_chip_enable),
    .descriptor_write       (descriptor_write),
    .descriptor_address     (descriptor_address),
    .descriptor_write_data  (descriptor_write_data),
    .delivery_valid         (delivery_valid),
    .delivery_address       (delivery_address),
    .delivery_bytes         (delivery_bytes),
    .delivery_sequence      (delivery_sequence),
    .delivery_ring          (delivery_ring),
    .delivery_ring_line     (delivery_ring_line),
    .delivery_ring_size     (delivery_ring_size),
    .event_push             (event_push),
    .event_data             (event_data),
    .event_wait             (event_wait),
    .event_sequence         (event_sequence)
  );

  // INGRESS AND PAYLOAD LINE
  tme_ingress u_ingress (
    .clk           (clk),
    .core_reset_n  (core_reset_n),
    .reset_pin_n   (rst_n),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_data      (hdr_data),
    .pay_valid     (pay_valid),
    .pay_ready     (pay_ready),
    .pay_data      (pay_data),
    .pay_last      (pay_last),
    .header_permit (header_permit),
    .header_accept (header_accept),
    .header_valid  (header_valid),
    .header_word   (header_word),
    .header_length (header_length),
    .advance       (advance),
    .east_hold     (east_hold),
    .event_hold    (event_hold),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_data     (beat_data)
  );

  tme_payload_line u_payload_line (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .in_valid     (beat_valid),
    .in_first     (beat_first),
    .in_last      (beat_last),
    .in_data      (beat_data),
    .out_valid    (line_valid),
    .out_first    (line_first),
    .out_last     (line_last),
    .out_data     (line_data)
  );

  // ALIGNER AND DMA OUTPUT
  tme_aligner u_aligner (
    .clk                   (clk),
    .core_reset_n          (core_reset_n),
    .scan_en               (scan_en),
    .line_valid            (line_valid),
    .line_first            (line_first),
    .line_last             (line_last),
    .line_data             (line_data),
    .advance               (advance),
    .delivery_valid        (delivery_valid),
    .delivery_address      (delivery_address),
    .delivery_bytes        (delivery_bytes),
    .delivery_sequence     (delivery_sequence),
    .delivery_ring         (delivery_ring),
    .delivery_ring_line    (delivery_ring_line),
    .delivery_ring_size    (delivery_ring_size),
    .message_done          (message_done),
    .message_done_sequence (message_done_sequence),
    .east_hold             (east_hold),
    .dma_valid             (dma_valid),
    .dma_ready             (dma_ready),
    .dma_data              (dma_data),
    .dma_strb              (dma_strb),
    .dma_addr              (dma_addr),
    .dma_last              (dma_last)
  );

  // EVENTS
  tme_event u_event (
    .clk                   (clk),
    .core_reset_n          (core_reset_n),
    .event_push            (event_push),
    .event_data            (event_data),
    .event_wait            (event_wait),
    .event_sequence        (event_sequence),
    .event_space           (event_space),
    .header_valid          (header_valid),
    .message_done          (message_done),
    .message_done_sequence (message_done_sequence),
    .event_hold            (event_hold),
    .evt_valid             (evt_valid),
    .evt_ready             (evt_ready),
    .evt_data              (evt_data)
  );

  // REGISTERS
  tme_apb_regs #(
    .CONTEXTS (CONTEXTS)
  ) u_apb_regs (
    .apb_pclk           (apb_pclk),
    .apb_presetn        (apb_presetn),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .ring_base          (ring_base),
    .ring_size          (ring_size),
    .ring_write_pointer (ring_write_pointer),
    .ring_read_pointer  (ring_read_pointer),
    .free_blocks        (free_count),
    .punted             (punted),
    .count_header       (header_valid),
    .count_punt         (punt_valid),
    .count_command      (count_command)
  );

  // MEMORIES
  // Block b is row b of every key and descriptor bank, and slot i of a block
  // lives in bank i.
  tme_sram_256x128 u_key_bank0 (
    .clk          (clk),
    .chip_enable  (key_chip_enable[0]),
    .write_enable (key_write[0]),
    .address      (key_address[7:0]),
    .write_data   (key_write_data[127:0]),
    .read_data    (key_read_data[127:0])
  );

  tme_sram_256x128 u_key_bank1 (
    .clk          (clk),
    .chip_enable  (key_chip_enable[1]),
    .write_enable (key_write[1]),
    .address      (key_address[15:8]),
    .write_data   (key_write_data[255:128]),
    .read_data    (key_read_data[255:128])
  );

  tme_sram_256x128 u_key_bank2 (
    .clk          (clk),
    .chip_enable  (key_chip_enable[2]),
    .write_enable (key_write[2]),
    .address      (key_address[23:16]),
    .write_data   (key_write_data[383:256]),
    .read_data    (key_read_data[383:256])
  );

  tme_sram_256x128 u_key_bank3 (
    .clk          (clk),
    .chip_enable  (key_chip_enable[3]),
    .write_enable (key_write[3]),
    .address      (key_address[31:24]),
    .write_data   (key_write_data[511:384]),
    .read_data    (key_read_data[511:384])
  );

  tme_sram_256x128 u_desc_bank0 (
    .clk          (clk),
    .chip_enable  (descriptor_chip_enable[0]),
    .write_enable (descriptor_write[0]),
    .address      (descriptor_address[7:0]),
    .write_data   (descriptor_write_data),
    .read_data    (descriptor_read_data[127:0])
  );

  tme_sram_256x128 u_desc_bank1 (
    .clk          (clk),
    .chip_enable  (descriptor_chip_enable[1]),
    .write_enable (descriptor_write[1]),
    .address      (descriptor_address[15:8]),
    .write_data   (descriptor_write_data),
    .read_data    (descriptor_read_data[255:128])
  );

  tme_sram_256x128 u_desc_bank2 (
    .clk          (clk),
    .chip_enable  (descriptor_chip_enable[2]),
    .write_enable (descriptor_write[2]),
    .address      (descriptor_address[23:16]),
    .write_data   (descriptor_write_data),
    .read_data    (descriptor_read_data[383:256])
  );

  tme_sram_256x128 u_desc_bank3 (
    .clk          (clk),
    .chip_enable  (descriptor_chip_enable[3]),
    .write_enable (descriptor_write[3]),
    .address      (descriptor_address[31:24]),
    .write_data   (descriptor_write_data),
    .read_data    (descriptor_read_data[511:384])
  );

  tme_sram_256x32 u_link (
    .clk          (clk),
    .chip_enable  (link_chip_enable),
    .write_enable (link_write),
    .address      (link_address),
    .write_data   (link_write_data),
    .read_data    (link_read_data)
  );

endmodule
