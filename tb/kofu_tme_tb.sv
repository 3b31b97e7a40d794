`timescale 1ns/1ps

module kofu_tme_tb;

  import tme_reference::*;

  // BENCH LIMITS
  localparam int LATENCY = 14;
  localparam int LATENCY_LIMIT = 16;
  localparam int CLEAN_WINDOW = 40;       // cycles of ready east streams before a measured header
  localparam int QUIET_CYCLES = 40;
  localparam int COUNT_LAG = 200;         // cycles a register count may trail the pins
  localparam int APB_TIMEOUT = 200;       // apb_pclk cycles
  localparam int STALL_LIMIT = 5000;      // cycles without a transfer while work is pending
  localparam real RESET_NS = 40.0;
  localparam real SYNC_NS = 30.0;         // the APB side sees a core reset edge up to three apb_pclk later
  localparam int SLOT = 6;
  localparam int GUARD_LINES = 2049;      // ring lines of a 65,535-byte message
  localparam int FREE_DELAY = 12;         // cycles freed ring lines take to reach the guard
  localparam int DECIDE_MARGIN = 4;       // cycles before acceptance in which a ring write may already apply
  localparam int BRIDGE_MARGIN = 16;      // core cycles after apb_presetn falls in which a held access may land

  // ITEMS
  class message_item;
    longint       id;
    logic [127:0] header;
    byte unsigned payload[];
    int           length;
    int           beats;
    longint       after_command;
    int           idle_before;
    int           lone_cycles;
  endclass

  class command_item;
    longint       id;
    logic [127:0] beat[2];
    int           beats;
    longint       after_header;
    int           idle_before;
    int           split;
    longint       last_at = -1;           // cycle in which the last beat is to transfer
    longint       last_after = -1;        // header that the last beat waits for
  endclass

  // PORTS
  logic         clk = 0;
  logic         rst_n = 0;
  logic         hdr_valid = 0;
  wire          hdr_ready;
  logic [127:0] hdr_data = '0;
  logic         pay_valid = 0;
  wire          pay_ready;
  logic [255:0] pay_data = '0;
  logic         pay_last = 0;
  logic         cmd_valid = 0;
  wire          cmd_ready;
  logic [127:0] cmd_data = '0;
  wire          dma_valid;
  logic         dma_ready = 1;
  wire  [255:0] dma_data;
  wire  [31:0]  dma_strb;
  wire  [63:5]  dma_addr;
  wire          dma_last;
  wire          evt_valid;
  logic         evt_ready = 1;
  wire  [127:0] evt_data;
  logic         apb_pclk = 0;
  logic         apb_presetn = 0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  kofu_tme dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (hdr_ready),
    .hdr_data    (hdr_data),
    .pay_valid   (pay_valid),
    .pay_ready   (pay_ready),
    .pay_data    (pay_data),
    .pay_last    (pay_last),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .dma_valid   (dma_valid),
    .dma_ready   (dma_ready),
    .dma_data    (dma_data),
    .dma_strb    (dma_strb),
    .dma_addr    (dma_addr),
    .dma_last    (dma_last),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .evt_data    (evt_data),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN STATE
  tme_reference_model model;
  string  test_name = "workload";
  int     seed = 1;
  real    clock_period = 1.111;
  real    clock_high = 0.555;
  real    apb_phase = 3.7;
  longint cycle = 0;
  longint cycle_limit = 40000;
  bit     checking = 0;
  bit     finished = 0;

  function automatic void fail(string message);
    if (finished)
      return;
    finished = 1;
    $display("BENCH FAIL at cycle %0d (%0t): %s", cycle, $realtime, message);
    $finish;
  endfunction

  function automatic logic [31:0] random_word();
    return $urandom;
  endfunction

  function automatic logic [63:0] random_address();
    return {$urandom, $urandom};
  endfunction

  function automatic int beats_of(int length);
    return (length == 0) ? 1 : (length + 31) / 32;
  endfunction

  function automatic logic [63:0] word_of(int context_number, int rank, int tag);
    return {8'(context_number), 24'(rank), 32'(tag)};
  endfunction

  // CLOCKS
  bit clock_held = 0;                     // clk stays low while set

  initial begin
    void'($value$plusargs("period_ns=%f", clock_period));
    clock_high = $floor(clock_period * 500.0) / 1000.0;
    forever begin
      #(clock_period - clock_high);
      if (!clock_held)
        clk = 1;
      #(clock_high) clk = 0;
    end
  end

  // The APB clock runs at 10 ns with a phase that depends on the seed, so its
  // edges fall at different points of the core cycle from run to run.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    apb_phase = 3.7 + 0.37 * (seed % 7);
    #(apb_phase);
    forever begin
      apb_pclk = 1;
      #5.0;
      apb_pclk = 0;
      #5.0;
    end
  end

  // DRIVER STATE
  typedef enum int {H_IDLE, H_WAIT, H_LONE, H_OFFER, H_BEATS} header_state_t;
  typedef enum int {C_IDLE, C_WAIT, C_BEAT0, C_SPLIT, C_BEAT1} command_state_t;

  message_item    header_queue[$];
  message_item    h_item;
  header_state_t  h_state = H_IDLE;
  int             h_wait = 0;
  int             h_beat = 0;
  bit             header_finished[longint];   // accepted or dropped
  int             beat_gap_percent = 0;

  command_item    command_queue[$];
  command_item    c_item;
  command_state_t c_state = C_IDLE;
  int             c_wait = 0;
  int             c_split = 0;
  bit             command_finished[longint];

  longint next_header_id = 0;
  longint next_command_id = 0;
  longint last_header_queued = -1;
  longint last_command_queued = -1;
  bit     ordered = 1;
  bit     pairs_on = 0;

  // east responders
  int dma_low_percent = 0;
  int evt_low_percent = 0;
  int dma_pulse = 0;
  int evt_pulse = 0;
  int dma_pulse_count = 0;
  int evt_pulse_count = 0;
  int dma_burst_percent = 0;
  int evt_burst_percent = 0;
  int burst_max = 20;
  int dma_burst_left = 0;
  int evt_burst_left = 0;
  bit dma_force_low = 0;
  bit evt_force_low = 0;
  logic [95:0] dma_pattern = '0;          // dma_ready low in cycle dma_pattern_start + i where bit i is set
  longint      dma_pattern_start = -1;
  int          dma_period = 0;            // ready high one cycle in a period, counted from period_origin
  int          evt_period = 0;
  longint      period_origin = 0;

  // MONITOR STATE
  typedef struct {
    longint serial;
    longint accepted;
  } latency_t;

  latency_t latency_queue[$];
  longint   presented_serial = -1;
  int       latency_value = -1;
  int       latency_samples = 0;
  longint   last_stall_cycle = -1000;
  longint   last_write_done = -1;
  longint   last_activity = 0;
  int       west_beats_left = 0;
  bit       spacing_valid = 0;
  longint   last_header_cycle = 0;
  int       last_header_length = 0;
  longint   last_beat_cycle = 0;
  int       dma_stall_run = 0;
  int       evt_stall_run = 0;
  bit       dma_hold = 0;
  bit       evt_hold = 0;
  logic [255:0] dma_saved_data;
  logic [31:0]  dma_saved_strb;
  logic [63:5]  dma_saved_addr;
  logic         dma_saved_last;
  logic [127:0] evt_saved_data;
  longint   headers_total = 0;
  longint   header_accept_cycle[$];
  int       header_number_of[longint];
  int       command_number_of[longint];
  longint   header_cycle_of[longint];
  longint   command_cycle_of[longint];
  int       commands_since_reset = 0;
  int       core_resets = 0;

  typedef struct {
    longint       cycle;
    logic [127:0] data;
  } logged_event_t;

  bit            event_logging = 0;
  logged_event_t event_log[$];

  // register counts since the last core reset, by acceptance cycle
  longint header_times[$];
  longint punt_times[$];
  longint command_times[$];
  longint count_low[3];
  longint count_high[3];
  longint count_pending_limit[3];

  // core reset as seen by the bench
  bit      core_reset_active = 0;
  longint  core_release_cycle = 0;
  bit      awaiting_ready = 0;
  bit      seen_hdr_ready = 0;
  bit      seen_cmd_ready = 0;
  realtime core_fall_time = -1.0e9;
  realtime core_rise_time = -1.0e9;

  // firmware that hands contexts back
  bit firmware_on = 0;
  int firmware_flush = 0;
  int firmware_punts[CONTEXTS];
  bit firmware_pending[CONTEXTS];

  // APB state
  bit      apb_busy = 0;
  int      apb_epoch = 0;
  longint  apb_fall_cycle = 0;
  bit      apb_background_on = 0;
  bit      ring_alternative_valid[4];
  logic [31:0] ring_alternative[4];
  bit      configuring = 0;
  int      apb_wait_limit = APB_TIMEOUT;
  string   apb_case = "";                // added to the message of an access that does not end
  int      free_blocks_fixed = -1;       // value every FREE_BLOCKS read must return, or -1

  // Ring settings, each possibly in effect from the start of its write until
  // the next write of the same register has completed.
  typedef struct {
    int          index;
    logic [31:0] value;
    longint      from_cycle;
    longint      until_cycle;
  } ring_setting_t;

  localparam longint FOREVER = 64'h7FFF_FFFF_FFFF_FFFF;

  ring_setting_t ring_history[$];
  logic [58:0]   punt_bases[$];             // candidates for the punt being written
  int            punt_sizes[$];
  bit [15:0]     punt_sizes_of[longint];    // sizes a punt's writes allow, by serial of its last write
  bit            slot_known = 0;
  longint        slot_cycle = 0;

  // Landings and the posts carried beside them since the last core reset, by
  // slot, so that a scenario can tell where each unexpected append went.
  int            slot_landing[longint];     // context landed in the slot
  longint        slot_landing_id[longint];  // header that landed
  int            slot_post[longint];        // position in its block that the carried post fills, 0 to 3
  int            slot_flush[longint];       // context whose unexpected list a hand-back emptied
  longint        track_header_slot = -1;
  int            track_header_context = -1;
  logic [63:0]   track_header_word = '0;
  bit            track_header_appendable = 0;
  int            landing_would[longint];    // by header id, position where its append would go
  int            landing_placed[longint];   // by header id, position where it went
  longint        moved_slots[$];            // slot of each post that moved an append
  int            moved_positions[$];        // position that the append passed

  // firmware reading the ring
  bit          ring_reader_on = 1;
  logic [15:0] firmware_wptr = 0;   // ring lines of the PUNT events seen
  logic [15:0] rptr_issued = 0;     // latest RING_RPTR written, at the start of its access

  // CORE CLOCK PROCESS
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
    if (!bench_idle() && cycle - last_activity > STALL_LIMIT)
      fail($sformatf("watchdog: no transfer for %0d cycles with work pending (header state %0d queue %0d, command state %0d queue %0d, writes %0d, events %0d, beats left %0d)",
                     STALL_LIMIT, h_state, header_queue.size(), c_state, command_queue.size(), model.writes.size(), model.events.size(), west_beats_left));
    if (checking && scan_out != 16'd0)
      fail("scan_out not 0 with scan_en low");
    if (!dma_ready || !evt_ready)
      last_stall_cycle = cycle;
    if (!rst_n)
      monitor_in_reset();
    else
      monitor_running();
    drive_west();
    drive_command();
    drive_ready();
    scan_in <= 16'($urandom);
  end

  // RESET MONITOR
  task automatic monitor_in_reset();
    if (checking && (hdr_ready || pay_ready || cmd_ready))
      fail("hdr_ready, pay_ready or cmd_ready high while rst_n is low");
    if (!core_reset_active) begin
      if (checking)
        monitor_east();
      flush_core();
      core_reset_active = 1;
    end else if (checking && (dma_valid || evt_valid))
      fail("dma_valid or evt_valid high during core reset");
  endtask

  task automatic flush_core();
    model.reset();
    latency_queue.delete();
    presented_serial = -1;
    dma_hold = 0;
    evt_hold = 0;
    dma_stall_run = 0;
    evt_stall_run = 0;
    west_beats_left = 0;
    spacing_valid = 0;
    header_times.delete();
    punt_times.delete();
    command_times.delete();
    commands_since_reset = 0;
    for (int i = 0; i < 3; i++) begin
      count_low[i] = 0;
      count_high[i] = 0;
      count_pending_limit[i] = -1;
    end
    for (int i = 0; i < 4; i++)
      ring_alternative_valid[i] = 0;
    ring_reset_history();
    slot_known = 0;
    slot_landing.delete();
    slot_landing_id.delete();
    slot_post.delete();
    slot_flush.delete();
    track_header_slot = -1;
    for (int c = 0; c < CONTEXTS; c++) begin
      firmware_punts[c] = 0;
      firmware_pending[c] = 0;
    end
    firmware_wptr = 0;
    rptr_issued = 0;
    core_resets++;
  endtask

  always @(negedge rst_n) begin
    core_fall_time = $realtime;
    #0.001;
    if (checking && (hdr_ready || pay_ready || cmd_ready))
      fail("hdr_ready, pay_ready or cmd_ready still high after rst_n fell");
  end

  always @(posedge rst_n)
    core_rise_time = $realtime;

  task automatic monitor_running();
    if (core_reset_active) begin
      core_reset_active = 0;
      core_release_cycle = cycle;
      awaiting_ready = 1;
      seen_hdr_ready = 0;
      seen_cmd_ready = 0;
    end
    if (awaiting_ready) begin
      seen_hdr_ready |= hdr_ready;
      seen_cmd_ready |= cmd_ready;
      if (seen_hdr_ready && seen_cmd_ready)
        awaiting_ready = 0;
      else if (!dma_ready || !evt_ready)
        core_release_cycle = cycle;
      else if (checking && cycle - core_release_cycle >= 8)
        fail($sformatf("hdr_ready or cmd_ready not high within 8 cycles of the core reset ending (hdr %0d cmd %0d, dma_ready %0d)", seen_hdr_ready, seen_cmd_ready, dma_ready));
    end
    if (!checking)
      return;
    if (hdr_ready) begin
      if (slot_known && (cycle - slot_cycle) % SLOT != 0)
        fail($sformatf("hdr_ready high %0d cycles after the slot start at cycle %0d", cycle - slot_cycle, slot_cycle));
      slot_known = 1;
      slot_cycle = cycle;
    end
    monitor_east();
    monitor_west();
    monitor_command();
    if (dma_valid && !dma_ready)
      dma_stall_run++;
    else
      dma_stall_run = 0;
    if (evt_valid && !evt_ready)
      evt_stall_run++;
    else
      evt_stall_run = 0;
    if ((dma_stall_run >= 3 || evt_stall_run >= 3) && (hdr_ready || pay_ready || cmd_ready))
      fail($sformatf("ready still high two cycles into an east stall (dma run %0d, evt run %0d, hdr %0d pay %0d cmd %0d)",
                     dma_stall_run, evt_stall_run, hdr_ready, pay_ready, cmd_ready));
  endtask

  // EAST MONITOR
  function automatic logic [255:0] strobe_mask(logic [31:0] strobe);
    logic [255:0] mask;
    for (int j = 0; j < 32; j++)
      mask[8 * j +: 8] = {8{strobe[j]}};
    return mask;
  endfunction

  function automatic string event_text(logic [127:0] data);
    return $sformatf("type %0d code %0d C %h B %h A %h word %h", data[127:124], data[123:120], data[119:96], data[95:80], data[79:64], data[63:0]);
  endfunction

  task automatic monitor_east();
    event_t  expected_event;
    write_t  expected_write;

    // Events are checked ahead of writes, so an event cannot count a write of the same edge as already done.
    if (evt_hold && (!evt_valid || evt_data != evt_saved_data))
      fail("evt_valid fell or evt_data changed before the event transferred");
    if (evt_valid && evt_ready) begin
      last_activity = cycle;
      if (model.events.size() == 0)
        fail($sformatf("event with none expected: %s", event_text(evt_data)));
      else begin
        expected_event = model.events.pop_front();
        if (expected_event.ring_position >= 0)
          expected_event.data[95:80] = punt_field_b(expected_event, evt_data[95:80]);
        if (evt_data != expected_event.data)
          fail($sformatf("event mismatch\n  expected %s\n  actual   %s", event_text(expected_event.data), event_text(evt_data)));
        if (expected_event.after_write >= 0 && last_write_done < expected_event.after_write)
          fail($sformatf("event left before the last DMA write of its message: %s", event_text(evt_data)));
        if (event_logging)
          event_log.push_back('{cycle: cycle, data: evt_data});
        firmware_event(evt_data);
      end
    end
    evt_hold = evt_valid && !evt_ready;
    evt_saved_data = evt_data;

    if (dma_hold && (!dma_valid || dma_data != dma_saved_data || dma_strb != dma_saved_strb || dma_addr != dma_saved_addr || dma_last != dma_saved_last))
      fail("dma_valid fell or the write changed before it transferred");
    if (dma_valid) begin
      if (model.writes.size() == 0)
        fail($sformatf("dma_valid with no write expected: line %h strobes %h", dma_addr, dma_strb));
      else
        note_presented(model.writes[0]);
      if (dma_ready) begin
        last_activity = cycle;
        expected_write = model.writes.pop_front();
        if (expected_write.ring_position >= 0)
          expected_write.line = punt_line(expected_write, dma_addr);
        if (dma_addr != expected_write.line || dma_strb != expected_write.strobe || dma_last != expected_write.last
            || ((dma_data ^ expected_write.data) & strobe_mask(expected_write.strobe)) != '0)
          fail($sformatf("DMA write mismatch (serial %0d)\n  expected line %h strobes %h last %0d data %h\n  actual   line %h strobes %h last %0d data %h",
                         expected_write.serial, expected_write.line, expected_write.strobe, expected_write.last, expected_write.data & strobe_mask(expected_write.strobe),
                         dma_addr, dma_strb, dma_last, dma_data & strobe_mask(expected_write.strobe)));
        last_write_done = expected_write.serial;
      end
    end
    dma_hold = dma_valid && !dma_ready;
    dma_saved_data = dma_data;
    dma_saved_strb = dma_strb;
    dma_saved_addr = dma_addr;
    dma_saved_last = dma_last;
  endtask

  // RING SETTINGS
  task automatic ring_reset_history();
    ring_history.delete();
    ring_history.push_back('{index: 0, value: 32'd0, from_cycle: cycle, until_cycle: FOREVER});
    ring_history.push_back('{index: 1, value: 32'd0, from_cycle: cycle, until_cycle: FOREVER});
    ring_history.push_back('{index: 2, value: 32'd15, from_cycle: cycle, until_cycle: FOREVER});
    punt_bases.delete();
    punt_sizes.delete();
    punt_sizes_of.delete();
  endtask

  task automatic ring_write_started(int index, logic [31:0] value);
    if (index < 0 || index > 2)
      return;
    ring_history.push_back('{index: index, value: ring_written(index, value), from_cycle: cycle, until_cycle: FOREVER});
  endtask

  // A completed write retires the older values, and a refused one never applied.
  task automatic ring_write_ended(int index, logic [31:0] value, bit applied);
    int last;
    if (index < 0 || index > 2)
      return;
    last = -1;
    foreach (ring_history[i])
      if (ring_history[i].index == index && ring_history[i].until_cycle == FOREVER && ring_history[i].value == ring_written(index, value))
        last = i;
    if (last < 0)
      return;
    if (!applied) begin
      ring_history[last].until_cycle = ring_history[last].from_cycle - 1;
      return;
    end
    for (int i = 0; i < last; i++)
      if (ring_history[i].index == index && ring_history[i].until_cycle == FOREVER)
        ring_history[i].until_cycle = cycle;
  endtask

  function automatic void ring_values(int index, longint from_cycle, longint to_cycle, ref logic [31:0] values[$]);
    values.delete();
    foreach (ring_history[i])
      if (ring_history[i].index == index && ring_history[i].from_cycle <= to_cycle && ring_history[i].until_cycle >= from_cycle)
        values.push_back(ring_history[i].value);
  endfunction

  function automatic int largest_ring_size(longint from_cycle, longint to_cycle);
    logic [31:0] sizes[$];
    int largest;
    ring_values(2, from_cycle, to_cycle, sizes);
    largest = -1;
    foreach (sizes[i])
      if (int'(sizes[i][3:0]) > largest)
        largest = int'(sizes[i][3:0]);
    return largest;
  endfunction

  // The first write of a punt picks the ring settings it may have used, and
  // its later writes and its event must agree with one of them.
  function automatic logic [58:0] punt_line(write_t w, logic [58:0] actual);
    logic [31:0] lows[$];
    logic [31:0] highs[$];
    logic [31:0] sizes[$];
    logic [58:0] line;
    logic [58:0] kept_bases[$];
    int          kept_sizes[$];
    bit [15:0]   allowed;
    if (w.first) begin
      punt_bases.delete();
      punt_sizes.delete();
      ring_values(0, w.decided - DECIDE_MARGIN, cycle, lows);
      ring_values(1, w.decided - DECIDE_MARGIN, cycle, highs);
      ring_values(2, w.decided - DECIDE_MARGIN, cycle, sizes);
      foreach (lows[i])
        foreach (highs[j])
          foreach (sizes[k]) begin
            punt_bases.push_back({highs[j], lows[i][31:5]});
            punt_sizes.push_back(int'(sizes[k][3:0]));
          end
    end
    foreach (punt_bases[i]) begin
      line = punt_bases[i] + 59'(w.ring_position & ((1 << punt_sizes[i]) - 1));
      if (line == actual) begin
        kept_bases.push_back(punt_bases[i]);
        kept_sizes.push_back(punt_sizes[i]);
      end
    end
    if (kept_bases.size() == 0) begin
      fail($sformatf("punt write to line %h fits no ring setting in effect since its header (ring line %0d, serial %0d)", actual, w.ring_position, w.serial));
      return w.line;
    end
    punt_bases = kept_bases;
    punt_sizes = kept_sizes;
    if (w.last) begin
      allowed = 0;
      foreach (punt_sizes[i])
        allowed[punt_sizes[i]] = 1;
      punt_sizes_of[w.serial] = allowed;
    end
    return actual;
  endfunction

  function automatic logic [15:0] punt_field_b(event_t e, logic [15:0] actual);
    if (!punt_sizes_of.exists(e.after_write)) begin
      fail($sformatf("PUNT event before the ring writes of its message: %s", event_text(e.data)));
      return e.data[95:80];
    end
    for (int size = 0; size < 16; size++)
      if (punt_sizes_of[e.after_write][size] && actual == 16'(e.ring_position & ((1 << size) - 1))) begin
        punt_sizes_of.delete(e.after_write);
        return actual;
      end
    fail($sformatf("PUNT event gives ring line %0d, which fits no ring size of its writes (ring line %0d)", actual, e.ring_position));
    return e.data[95:80];
  endfunction

  // latency of a header, from its acceptance to the first cycle its first write is valid
  task automatic note_presented(write_t w);
    latency_t pending;
    int       latency;
    if (!w.first || w.serial == presented_serial)
      return;
    presented_serial = w.serial;
    if (latency_queue.size() == 0 || latency_queue[0].serial != w.serial) begin
      fail($sformatf("first write %0d of a header presented out of order", w.serial));
      return;
    end
    pending = latency_queue.pop_front();
    latency = int'(cycle - pending.accepted);
    if (last_stall_cycle >= pending.accepted - CLEAN_WINDOW)
      return;
    if (latency > LATENCY_LIMIT)
      fail($sformatf("header latency %0d cycles exceeds %0d", latency, LATENCY_LIMIT));
    if (latency != LATENCY)
      fail($sformatf("header latency %0d cycles, specified %0d", latency, LATENCY));
    if (latency_value >= 0 && latency != latency_value)
      fail($sformatf("header latency %0d cycles differs from %0d", latency, latency_value));
    latency_value = latency;
    latency_samples++;
  endtask

  // WEST AND COMMAND MONITORS
  task automatic monitor_west();
    bit header_transfer;
    int need;
    header_transfer = hdr_valid && pay_valid && hdr_ready;
    if (west_beats_left == 0) begin
      if (pay_ready && !hdr_ready)
        fail("pay_ready high without hdr_ready while no message is in progress");
      if (header_transfer && !pay_ready)
        fail("pay_ready low in a header acceptance cycle");
      if (!header_transfer)
        return;
      if (h_state != H_OFFER || hdr_data != h_item.header) begin
        fail("header accepted that the driver did not offer");
        return;
      end
      if (spacing_valid) begin
        need = (last_header_length + 62) / 32;
        if (need < 6)
          need = 6;
        if (cycle - last_header_cycle < need)
          fail($sformatf("header accepted %0d cycles after one of %0d bytes", cycle - last_header_cycle, last_header_length));
        if (cycle - last_beat_cycle < 2)
          fail("header accepted less than two cycles after the last beat of the previous message");
      end
      accept_header();
    end else if (pay_valid && pay_ready) begin
      last_activity = cycle;
      last_beat_cycle = cycle;
      west_beats_left--;
    end
  endtask

  task automatic accept_header();
    longint   serial;
    outcome_t result;
    int       c;
    last_activity = cycle;
    check_ring_guard();
    c = int'(hdr_data[63:56]);
    track_header_slot = slot_index(cycle);
    track_header_context = c;
    track_header_word = hdr_data[63:0];
    track_header_appendable = c < CONTEXTS && model.head[model.list_index(c, OVERFLOW_LIST)] >= 0;
    model.at(cycle, slot_known, slot_index(cycle), slot_phase(cycle));
    serial = model.header(hdr_data, h_item.payload);
    if (model.model_error != "")
      fail($sformatf("reference model: %0s", model.model_error));
    result = model.header_outcomes[model.header_outcomes.size() - 1];
    if (result.kind == UNEXPECTED_LANDED) begin
      slot_landing[slot_index(cycle)] = c;
      slot_landing_id[slot_index(cycle)] = h_item.id;
    end
    header_number_of[h_item.id] = model.header_outcomes.size() - 1;
    header_cycle_of[h_item.id] = cycle;
    latency_queue.push_back('{serial: serial, accepted: cycle});
    header_times.push_back(cycle);
    if (result.kind == PUNT)
      punt_times.push_back(cycle);
    header_accept_cycle.push_back(cycle);
    headers_total++;
    west_beats_left = h_item.beats - 1;
    spacing_valid = 1;
    last_header_cycle = cycle;
    last_header_length = h_item.length;
    last_beat_cycle = cycle;
  endtask

  // Every earlier header is already decided in the model, so the lines it
  // punted count as used and no reservation is left over.
  task automatic check_ring_guard();
    int size;
    int used;
    size = largest_ring_size(cycle - FREE_DELAY, cycle);
    used = int'(16'(model.ring_wptr - rptr_issued));
    if (size < 12)
      fail($sformatf("header accepted with RING_SIZE %0d", size));
    else if ((1 << size) - used < GUARD_LINES)
      fail($sformatf("header accepted with %0d ring lines free (write pointer %0d, read pointer %0d, size %0d)",
                     (1 << size) - used, model.ring_wptr, rptr_issued, size));
  endtask

  // SLOTS
  function automatic longint slot_index(longint at);
    return (at - slot_cycle % SLOT) / SLOT;
  endfunction

  function automatic int slot_phase(longint at);
    return int'((at - slot_cycle % SLOT) % SLOT);
  endfunction

  // Each landing goes to the position after its context's unexpected tail,
  // and one position on when the post carried in the next slot fills that
  // position. The passed position counts as filled.
  function automatic void place_landings();
    int     filled[CONTEXTS];
    int     c;
    int     would;
    longint slots[$];
    landing_would.delete();
    landing_placed.delete();
    moved_slots.delete();
    moved_positions.delete();
    filled = '{default: 0};
    foreach (slot_landing[s])
      slots.push_back(s);
    foreach (slot_flush[s])
      if (!slot_landing.exists(s))
        slots.push_back(s);
    slots.sort();
    foreach (slots[i]) begin
      if (slot_flush.exists(slots[i]))
        filled[slot_flush[slots[i]]] = 0;
      if (!slot_landing.exists(slots[i]))
        continue;
      c = slot_landing[slots[i]];
      would = filled[c] % 4;
      landing_would[slot_landing_id[slots[i]]] = would;
      if (slot_post.exists(slots[i] + 1) && slot_post[slots[i] + 1] == would) begin
        filled[c]++;
        moved_slots.push_back(slots[i] + 1);
        moved_positions.push_back(would);
      end
      landing_placed[slot_landing_id[slots[i]]] = filled[c] % 4;
      filled[c]++;
    end
  endfunction

  // position that the post carried in the slot moved an append past, or -1
  function automatic int moved_in(longint slot);
    foreach (moved_slots[i])
      if (moved_slots[i] == slot)
        return moved_positions[i];
    return -1;
  endfunction

  // A post that needs no search is carried in its slot, and fills the
  // position after its list's tail whatever its outcome. The pool is taken
  // as never short here.
  task automatic track_post(logic [127:0] first);
    logic [63:0] key;
    logic [63:0] mask;
    int          c;
    int          list;
    bit          searching;
    key = first[63:0];
    mask = {8'd0, first[119:64]};
    c = int'(key[63:56]);
    if (!slot_known || c >= CONTEXTS)
      return;
    list = model.list_index(c, (first[127:124] == POST_OVERFLOW) ? OVERFLOW_LIST : PRIORITY_LIST);
    searching = first[127:124] == POST_RECEIVE
                && (model.head[model.list_index(c, UNEXPECTED_LIST)] >= 0
                    || (track_header_slot == slot_index(cycle) && track_header_context == c && track_header_appendable
                        && (slot_phase(cycle) == 3 || key_matches(track_header_word, key, mask))));
    if (!searching)
      slot_post[slot_index(cycle)] = model.needs_block(list) ? 0 : model.fill[model.tail[list]];
  endtask

  task automatic monitor_command();
    bit second_beat;
    if (!(cmd_valid && cmd_ready))
      return;
    last_activity = cycle;
    second_beat = model.beat_pending;
    if (second_beat)
      track_post(model.first_beat);
    model.at(cycle, slot_known, slot_index(cycle), slot_phase(cycle));
    if (model.command_beat(cmd_data)) begin
      if (model.model_error != "")
        fail($sformatf("reference model: %0s", model.model_error));
      if (!second_beat && cmd_data[127:124] == HAND_BACK && cmd_data[122] && model.command_outcomes[model.command_outcomes.size() - 1].reason == 1
          && slot_known && int'(cmd_data[63:56]) < CONTEXTS)
        slot_flush[slot_index(cycle)] = int'(cmd_data[63:56]);
      command_times.push_back(cycle);
      if (c_state == C_BEAT0 || c_state == C_BEAT1) begin
        command_number_of[c_item.id] = model.command_outcomes.size() - 1;
        command_cycle_of[c_item.id] = cycle;
      end
      commands_since_reset++;
    end
  endtask

  // FIRMWARE
  task automatic firmware_event(logic [127:0] data);
    int c;
    c = int'(data[63:56]);
    if (data[127:124] == PUNT)
      firmware_wptr += 16'(beats_of(int'(data[79:64])));
    if (c >= CONTEXTS)
      return;
    if (data[127:124] == PUNT) begin
      firmware_punts[c]++;
      if (firmware_on && !firmware_pending[c])
        firmware_hand_back(c);
    end else if (data[127:124] == HAND_BACK_DONE && firmware_pending[c]) begin
      firmware_pending[c] = 0;
      if (firmware_on && !data[120] && 16'(firmware_punts[c]) != data[15:0])
        firmware_hand_back(c);
    end else if (data[127:124] == POST_REFUSED && data[123:120] == REASON_UNEXPECTED_CONTINUES) begin
      if (firmware_on && !firmware_pending[c])
        firmware_hand_back(c);
    end
  endtask

  task automatic firmware_hand_back(int c);
    command_item item;
    item = new;
    item.id = next_command_id++;
    item.beats = 1;
    item.beat[0] = {HAND_BACK, 1'b0, 3'($urandom) & 3'(firmware_flush), 56'd0, 8'(c), 40'd0, 16'(firmware_punts[c])};
    item.beat[1] = '0;
    item.after_header = -1;
    item.idle_before = 0;
    item.split = 0;
    command_queue.push_front(item);
    firmware_pending[c] = 1;
  endtask

  // WEST DRIVER
  function automatic logic [255:0] beat_data(message_item item, int k);
    logic [255:0] data;
    for (int j = 0; j < 32; j++)
      data[8 * j +: 8] = item.payload[32 * k + j];
    return data;
  endfunction

  task automatic drive_west();
    bit header_transfer;
    bit beat_transfer;
    bit present;
    header_transfer = hdr_valid && pay_valid && hdr_ready && rst_n;
    beat_transfer = pay_valid && pay_ready && rst_n;

    if (h_state == H_OFFER && header_transfer) begin
      header_finished[h_item.id] = 1;
      h_beat = 1;
      h_state = H_BEATS;
    end else if (h_state == H_BEATS && beat_transfer)
      h_beat++;
    if (h_state == H_BEATS && (h_beat == h_item.beats || !rst_n))
      h_state = H_IDLE;

    if (h_state == H_IDLE && header_queue.size() > 0) begin
      h_item = header_queue.pop_front();
      h_wait = h_item.idle_before;
      h_state = H_WAIT;
    end
    if (h_state == H_WAIT) begin
      if (h_wait > 0)
        h_wait--;
      else if (h_item.after_command < 0 || command_finished.exists(h_item.after_command))
        h_state = (h_item.lone_cycles > 0) ? H_LONE : H_OFFER;
    end else if (h_state == H_LONE) begin
      h_item.lone_cycles--;
      if (h_item.lone_cycles <= 0)
        h_state = H_OFFER;
    end

    case (h_state)
      H_LONE: begin
        hdr_valid <= 1;
        hdr_data <= h_item.header;
        pay_valid <= 0;
        pay_data <= {8{random_word()}};
      end
      H_OFFER: begin
        hdr_valid <= 1;
        hdr_data <= h_item.header;
        pay_valid <= 1;
        pay_data <= beat_data(h_item, 0);
        pay_last <= (h_item.beats == 1);
      end
      H_BEATS: begin
        hdr_valid <= 0;
        hdr_data <= {4{random_word()}};
        present = !pay_valid || beat_transfer;
        if (present && beat_gap_percent > 0 && $urandom_range(99) < beat_gap_percent) begin
          pay_valid <= 0;
          pay_data <= {8{random_word()}};
        end else if (present) begin
          pay_valid <= 1;
          pay_data <= beat_data(h_item, h_beat);
          pay_last <= (h_beat == h_item.beats - 1);
        end
      end
      default: begin
        hdr_valid <= 0;
        hdr_data <= {4{random_word()}};
        pay_valid <= 0;
        pay_data <= {8{random_word()}};
        pay_last <= 1'($urandom);
      end
    endcase
  endtask

  // COMMAND DRIVER
  function automatic bit last_beat_due();
    return cycle + 1 >= c_item.last_at && (c_item.last_after < 0 || header_finished.exists(c_item.last_after));
  endfunction

  task automatic drive_command();
    bit transfer;
    transfer = cmd_valid && cmd_ready && rst_n;
    if (c_state == C_BEAT0 && transfer) begin
      if (c_item.beats == 1) begin
        command_finished[c_item.id] = 1;
        c_state = C_IDLE;
      end else begin
        c_split = c_item.split;
        c_state = (c_split > 0 || !last_beat_due()) ? C_SPLIT : C_BEAT1;
      end
    end else if (c_state == C_BEAT1 && transfer) begin
      command_finished[c_item.id] = 1;
      c_state = C_IDLE;
    end else if (c_state == C_SPLIT) begin
      c_split--;
      if (c_split <= 0 && last_beat_due())
        c_state = C_BEAT1;
    end

    // a core reset drops a command whose first beat has transferred
    if (!rst_n && (c_state == C_SPLIT || c_state == C_BEAT1)) begin
      command_finished[c_item.id] = 1;
      c_state = C_IDLE;
    end

    if (c_state == C_IDLE && command_queue.size() > 0) begin
      c_item = command_queue.pop_front();
      c_wait = c_item.idle_before;
      c_state = C_WAIT;
    end
    if (c_state == C_WAIT) begin
      if (c_wait > 0)
        c_wait--;
      else if (c_item.after_header < 0 || header_finished.exists(c_item.after_header))
        c_state = C_BEAT0;
    end

    case (c_state)
      C_BEAT0: begin
        cmd_valid <= 1;
        cmd_data <= c_item.beat[0];
      end
      C_BEAT1: begin
        cmd_valid <= 1;
        cmd_data <= c_item.beat[1];
      end
      default: begin
        cmd_valid <= 0;
        cmd_data <= {4{random_word()}};
      end
    endcase
  endtask

  // EAST RESPONDERS
  task automatic drive_ready();
    bit dma;
    bit evt;
    dma = 1;
    evt = 1;
    if (dma_low_percent > 0 && $urandom_range(99) < dma_low_percent)
      dma = 0;
    if (evt_low_percent > 0 && $urandom_range(99) < evt_low_percent)
      evt = 0;
    if (dma_pulse > 0) begin
      if (dma_pulse_count <= 0) begin
        dma = 0;
        dma_pulse_count = $urandom_range(2 * dma_pulse, 1);
      end else
        dma_pulse_count--;
    end
    if (evt_pulse > 0) begin
      if (evt_pulse_count <= 0) begin
        evt = 0;
        evt_pulse_count = $urandom_range(2 * evt_pulse, 1);
      end else
        evt_pulse_count--;
    end
    if (dma_burst_left > 0) begin
      dma = 0;
      dma_burst_left--;
    end else if (dma_burst_percent > 0 && $urandom_range(999) < dma_burst_percent)
      dma_burst_left = $urandom_range(burst_max, 2);
    if (evt_burst_left > 0) begin
      evt = 0;
      evt_burst_left--;
    end else if (evt_burst_percent > 0 && $urandom_range(999) < evt_burst_percent)
      evt_burst_left = $urandom_range(burst_max, 2);
    if (dma_force_low)
      dma = 0;
    if (evt_force_low)
      evt = 0;
    if (dma_pattern_start >= 0 && cycle >= dma_pattern_start && cycle < dma_pattern_start + 96 && dma_pattern[cycle - dma_pattern_start])
      dma = 0;
    if (dma_period > 0 && !period_high(dma_period))
      dma = 0;
    if (evt_period > 0 && !period_high(evt_period))
      evt = 0;
    dma_ready <= dma;
    evt_ready <= evt;
  endtask

  function automatic bit period_high(int period);
    return ((cycle - period_origin) % period + period) % period == 0;
  endfunction

  function automatic bit bench_idle();
    return header_queue.size() == 0 && h_state == H_IDLE && command_queue.size() == 0 && c_state == C_IDLE
           && model.writes.size() == 0 && model.events.size() == 0 && west_beats_left == 0 && !model.beat_pending;
  endfunction

  // REGISTER COUNTS
  function automatic longint count_at(int index, longint limit);
    longint n;
    n = 0;
    case (index)
      0: foreach (header_times[i]) if (header_times[i] <= limit) n++;
      1: foreach (punt_times[i]) if (punt_times[i] <= limit) n++;
      default: foreach (command_times[i]) if (command_times[i] <= limit) n++;
    endcase
    return n;
  endfunction

  // An RC read returns the count at some cycle inside the access, so the running
  // sum of the values read must fall between the counts at its start and end.
  task automatic check_count(int index, logic [31:0] value, longint start_cycle, longint end_cycle, bit quiet, string name);
    longint low;
    longint high;
    if (count_pending_limit[index] >= 0) begin
      high = count_at(index, count_pending_limit[index]);
      if (high > count_high[index])
        count_high[index] = high;
      count_pending_limit[index] = -1;
    end
    high = count_at(index, end_cycle);
    low = quiet ? high : count_at(index, start_cycle - COUNT_LAG);
    if (longint'(value) + count_high[index] < low || longint'(value) + count_low[index] > high)
      fail($sformatf("%s read %0d, running total %0d..%0d, expected a total in %0d..%0d", name, value,
                     longint'(value) + count_low[index], longint'(value) + count_high[index], low, high));
    count_low[index] = (longint'(value) + count_low[index] > low) ? longint'(value) + count_low[index] : low;
    count_high[index] = (longint'(value) + count_high[index] < high) ? longint'(value) + count_high[index] : high;
  endtask

  // REGISTER CHECKS
  always @(negedge apb_presetn) begin
    apb_epoch++;
    apb_fall_cycle = cycle;
    apb_psel = 0;
    apb_penable = 0;
    #0.001;
    if (checking && (apb_prdata != 0 || apb_pready || apb_pslverr))
      fail("APB outputs not 0 after apb_presetn fell");
  end

  always @(posedge apb_pclk)
    if (checking && !apb_presetn && (apb_prdata != 0 || apb_pready || apb_pslverr))
      fail("APB outputs not 0 while apb_presetn is low");

  function automatic bit mapped(logic [11:0] address);
    return address[1:0] == 2'd0 && address <= RING_RPTR;
  endfunction

  function automatic int ring_index(logic [11:0] address);
    case (address)
      RING_BASE_LO: return 0;
      RING_BASE_HI: return 1;
      RING_SIZE: return 2;
      RING_RPTR: return 3;
      default: return -1;
    endcase
  endfunction

  function automatic logic [31:0] ring_value(int index);
    case (index)
      0: return model.ring_base_low;
      1: return model.ring_base_high;
      2: return {28'd0, model.ring_size};
      default: return {16'd0, model.ring_rptr};
    endcase
  endfunction

  function automatic logic [31:0] ring_written(int index, logic [31:0] data);
    case (index)
      0: return {data[31:5], 5'd0};
      1: return data;
      2: return {28'd0, data[3:0]};
      default: return {16'd0, data[15:0]};
    endcase
  endfunction

  function automatic bit core_quiet(longint start_cycle);
    return bench_idle() && last_activity < start_cycle - QUIET_CYCLES;
  endfunction

  task automatic apb_check(bit write, logic [11:0] address, logic [31:0] data, logic [31:0] result, bit error,
                           realtime start_time, realtime end_time, longint start_cycle, longint end_cycle, bit need_quiet);
    bit      overlap;
    bit      recovering;
    bit      quiet;
    int      index;
    logic [31:0] expected;
    string   name;
    name = $sformatf("%0s of 0x%03h", write ? "write" : "read", address);
    index = ring_index(address);
    overlap = core_fall_time <= end_time && (core_rise_time < core_fall_time || core_rise_time > start_time);
    recovering = !overlap && start_time - core_rise_time < SYNC_NS;

    // An access that meets a core reset may end either way until the APB side
    // sees the reset, and whatever it did is cleared by the reset.
    if (overlap) begin
      if (write && mapped(address))
        ring_write_ended(index, data, 0);
      if (!error && start_time >= core_fall_time + SYNC_NS)
        fail($sformatf("%s started while the APB side saw the core in reset ended without pslverr (access %0t to %0t, rst_n low %0t to %0t)",
                       name, start_time, end_time, core_fall_time, core_rise_time));
      if (!error && !mapped(address))
        fail($sformatf("%s at an unmapped address ended without pslverr", name));
      return;
    end
    if (recovering && error) begin
      if (write && mapped(address))
        ring_write_ended(index, data, 0);
      return;
    end
    if (!mapped(address)) begin
      if (!error)
        fail($sformatf("%s at an unmapped address ended without pslverr", name));
      if (!write && result != 0)
        fail($sformatf("%s at an unmapped address returned %h", name, result));
      return;
    end
    if (error)
      fail($sformatf("%s ended with pslverr", name));
    if (write) begin
      if (index >= 0) begin
        model.write_register(address, data);
        ring_write_ended(index, data, 1);
        ring_alternative_valid[index] = 0;
      end
      return;
    end
    quiet = core_quiet(start_cycle);
    if (need_quiet && !quiet)
      fail($sformatf("%s expected a quiet core", name));
    case (address)
      ID: if (result != ID_VALUE) fail($sformatf("ID read %h", result));
      CONFIG: if (result != 32'(CONTEXTS)) fail($sformatf("CONFIG read %h, expected %h", result, CONTEXTS));
      RING_BASE_LO, RING_BASE_HI, RING_SIZE, RING_RPTR: begin
        expected = ring_value(index);
        if (result != expected) begin
          if (ring_alternative_valid[index] && result == ring_alternative[index])
            model.write_register(address, result);
          else
            fail($sformatf("%s returned %h, expected %h", name, result, expected));
        end
        ring_alternative_valid[index] = 0;
      end
      RING_WPTR: if (quiet && result != {16'd0, model.ring_wptr}) fail($sformatf("RING_WPTR read %h, expected %h", result, model.ring_wptr));
      FREE_BLOCKS: begin
        if (result > 256)
          fail($sformatf("FREE_BLOCKS read %0d", result));
        if (free_blocks_fixed >= 0 && result != free_blocks_fixed)
          fail($sformatf("FREE_BLOCKS read %0d while the pool held %0d blocks throughout", result, free_blocks_fixed));
        if (quiet && result != model.free_blocks())
          fail($sformatf("FREE_BLOCKS read %0d, expected %0d", result, model.free_blocks()));
      end
      PUNTED_0: if (quiet && result != model.punted_word(0)) fail($sformatf("PUNTED_0 read %h, expected %h", result, model.punted_word(0)));
      PUNTED_1: if (result != 0) fail($sformatf("PUNTED_1 read %h", result));
      HEADER_COUNT: check_count(0, result, start_cycle, end_cycle, quiet, "HEADER_COUNT");
      PUNT_COUNT: check_count(1, result, start_cycle, end_cycle, quiet, "PUNT_COUNT");
      COMMAND_COUNT: check_count(2, result, start_cycle, end_cycle, quiet, "COMMAND_COUNT");
      default: ;
    endcase
  endtask

  // An access cut off by apb_presetn is performed at most once, and not after the reset ends.
  task automatic apb_abandoned(bit write, logic [11:0] address, logic [31:0] data, realtime start_time);
    int index;
    if (core_fall_time >= start_time || core_rise_time < core_fall_time)
      return;
    index = ring_index(address);
    if (write && index >= 0 && mapped(address)) begin
      ring_alternative_valid[index] = 1;
      ring_alternative[index] = ring_written(index, data);
    end else if (!write && address >= HEADER_COUNT && address <= COMMAND_COUNT && mapped(address))
      count_pending_limit[(address - HEADER_COUNT) / 4] = apb_fall_cycle + BRIDGE_MARGIN;
  endtask

  // APB MASTER
  // The master holds paddr, pwrite and pwdata until pready, and the core takes
  // the request within three clk cycles of its start, so a slave that copies
  // them in every cycle instead of at the start (one of the sign-off's
  // mutants) behaves the same at the ports.
  bit          apb_request = 0;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  bit          request_immediate;
  bit          request_quiet;
  logic [31:0] reply_data;
  bit          reply_error;
  bit          reply_completed;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] result, output bit error, output bit completed,
                            input bit immediate = 0, input bit need_quiet = 0);
    while (apb_busy)
      @(posedge apb_pclk);
    apb_busy = 1;
    request_write = write;
    request_address = address;
    request_data = data;
    request_immediate = immediate;
    request_quiet = need_quiet;
    apb_request = 1;
    wait (!apb_request);
    result = reply_data;
    error = reply_error;
    completed = reply_completed;
    apb_busy = 0;
  endtask

  initial forever begin
    realtime start_time;
    longint  start_cycle;
    int      epoch;
    int      waits;
    wait (apb_request);
    if (!request_immediate)
      @(posedge apb_pclk);
    while (!apb_presetn)
      @(posedge apb_pclk);
    epoch = apb_epoch;
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= request_write;
    apb_paddr <= request_address;
    apb_pwdata <= request_write ? request_data : random_word();
    start_time = $realtime;
    start_cycle = cycle;
    if (request_write && mapped(request_address))
      ring_write_started(ring_index(request_address), request_data);
    reply_completed = 0;
    reply_data = 0;
    reply_error = 0;
    @(posedge apb_pclk);
    if (apb_epoch == epoch) begin
      apb_penable <= 1;
      waits = 0;
      forever begin
        @(posedge apb_pclk);
        if (apb_epoch != epoch)
          break;
        if (apb_pready) begin
          reply_data = apb_prdata;
          reply_error = apb_pslverr;
          reply_completed = 1;
          break;
        end
        waits++;
        if (waits > apb_wait_limit) begin
          fail($sformatf("APB %0s of 0x%03h did not end within %0d apb_pclk cycles of its access phase%0s",
                         request_write ? "write" : "read", request_address, apb_wait_limit, apb_case));
          break;
        end
      end
    end
    if (apb_epoch == epoch) begin
      apb_psel <= 0;
      apb_penable <= 0;
    end
    if (reply_completed)
      apb_check(request_write, request_address, request_data, reply_data, reply_error, start_time, $realtime, start_cycle, cycle, request_quiet);
    else
      apb_abandoned(request_write, request_address, request_data, start_time);
    apb_request = 0;
  end

  task automatic apb_read(logic [11:0] address, output logic [31:0] result);
    bit error;
    bit completed;
    apb_access(0, address, 0, result, error, completed);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] result;
    bit error;
    bit completed;
    apb_access(1, address, data, result, error, completed);
  endtask

  task automatic apb_quiet_read(logic [11:0] address);
    logic [31:0] result;
    bit error;
    bit completed;
    apb_access(0, address, 0, result, error, completed, 0, 1);
  endtask

  task automatic check_state();
    quiesce();
    apb_quiet_read(FREE_BLOCKS);
    apb_quiet_read(RING_WPTR);
    apb_quiet_read(PUNTED_0);
    apb_quiet_read(PUNTED_1);
  endtask

  // random accesses of firmware during traffic, none to the ring registers
  task automatic apb_background();
    logic [11:0] address;
    logic [31:0] result;
    bit write;
    bit error;
    bit completed;
    while (apb_background_on) begin
      case ($urandom_range(9))
        0: address = 12'($urandom_range(4095));
        1: address = 12'h034 + 12'(4 * $urandom_range(1000));
        default: address = 12'(4 * $urandom_range(12));
      endcase
      write = $urandom_range(3) == 0;
      if (write && (ring_index(address) >= 0 || (address >= HEADER_COUNT && address <= COMMAND_COUNT)))
        write = 0;
      apb_access(write, address, random_word(), result, error, completed);
      repeat ($urandom_range(6)) @(posedge apb_pclk);
    end
  endtask

  // SCENARIO HELPERS
  function automatic message_item send_word(logic [63:0] word, int length);
    message_item item;
    item = new;
    item.id = next_header_id++;
    item.length = length;
    item.beats = beats_of(length);
    item.payload = new[item.beats * 32];
    foreach (item.payload[i])
      item.payload[i] = 8'($urandom);
    item.header = {16'($urandom), random_word(), 16'(length), word};
    item.after_command = ordered ? last_command_queued : -1;
    item.idle_before = 0;
    item.lone_cycles = 0;
    header_queue.push_back(item);
    last_header_queued = item.id;
    return item;
  endfunction

  function automatic message_item send(int context_number, int rank, int tag, int length);
    return send_word(word_of(context_number, rank, tag), length);
  endfunction

  function automatic command_item command(logic [127:0] first, logic [127:0] second, int beats);
    command_item item;
    item = new;
    item.id = next_command_id++;
    item.beat[0] = first;
    item.beat[1] = second;
    item.beats = beats;
    item.after_header = ordered ? last_header_queued : -1;
    item.idle_before = 0;
    item.split = 0;
    command_queue.push_back(item);
    last_command_queued = item.id;
    return item;
  endfunction

  function automatic command_item post_receive(logic [63:0] key, logic [55:0] mask, logic [63:0] address, int length, logic [15:0] cookie);
    return command({POST_RECEIVE, 4'($urandom), mask, key}, {cookie, 24'($urandom), 24'(length), address}, 2);
  endfunction

  function automatic command_item post_overflow(logic [63:0] key, logic [55:0] mask, logic [63:0] address, int length, int offset, int min_free);
    return command({POST_OVERFLOW, 4'($urandom), mask, key}, {16'(min_free), 24'(offset), 24'(length), address}, 2);
  endfunction

  function automatic command_item hand_back(int context_number, int count, int flush);
    return command({HAND_BACK, 1'b0, 3'(flush), 56'd0, 8'(context_number), 40'd0, 16'(count)}, '0, 1);
  endfunction

  function automatic command_item unknown_command(logic [3:0] opcode);
    return command({opcode, 60'($urandom), random_address()}, '0, 1);
  endfunction

  // receive with a buffer long enough for the message
  function automatic command_item receive_for(logic [63:0] word, int length);
    return post_receive(word, 56'd0, random_address(), length + $urandom_range(40), 16'($urandom));
  endfunction

  function automatic command_item overflow_for(logic [63:0] word, int length);
    return post_overflow(word, 56'd0, random_address(), length, 0, 0);
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic quiesce();
    int quiet;
    quiet = 0;
    while (quiet < QUIET_CYCLES || cycle - last_activity <= QUIET_CYCLES) begin
      @(posedge clk);
      if (bench_idle())
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic wait_queues(int depth);
    while (header_queue.size() + command_queue.size() > depth)
      @(posedge clk);
  endtask

  task automatic expect_header(message_item item, logic [3:0] kind, logic [3:0] reason, int position);
    outcome_t result;
    if (!header_number_of.exists(item.id)) begin
      fail($sformatf("header %0d was not accepted", item.id));
      return;
    end
    result = model.header_outcomes[header_number_of[item.id]];
    if (result.kind != kind || (kind == PUNT && result.reason != reason) || (position > 0 && result.position != position))
      fail($sformatf("scenario outcome of header %0d: type %0d reason %0d position %0d, intended type %0d reason %0d position %0d",
                     item.id, result.kind, result.reason, result.position, kind, reason, position));
  endtask

  task automatic expect_command(command_item item, logic [3:0] kind, logic [3:0] reason);
    outcome_t result;
    if (!command_number_of.exists(item.id)) begin
      fail($sformatf("command %0d was not accepted", item.id));
      return;
    end
    result = model.command_outcomes[command_number_of[item.id]];
    if (result.kind != kind || result.reason != reason)
      fail($sformatf("scenario outcome of command %0d: type %0d reason %0d, intended type %0d reason %0d",
                     item.id, result.kind, result.reason, kind, reason));
  endtask

  task automatic expect_free(int blocks);
    quiesce();
    if (model.free_blocks() != blocks)
      fail($sformatf("scenario left %0d free blocks, intended %0d", model.free_blocks(), blocks));
    apb_quiet_read(FREE_BLOCKS);
  endtask

  // RESET PULSES
  function automatic bit near_apb_edge(realtime t);
    real phase;
    phase = t - apb_phase;
    phase = phase - 5.0 * $floor(phase / 5.0);
    return phase < 0.05 || phase > 4.95;
  endfunction

  // Resets are asserted 0.3 ns after a core edge and held exactly RESET_NS, and
  // moved by a core period when they would meet an APB edge.
  task automatic reset_pulse(bit core, bit apb, real length = RESET_NS);
    @(posedge clk);
    #0.3;
    while (near_apb_edge($realtime) || near_apb_edge($realtime + length))
      #(clock_period);
    if (core)
      rst_n = 0;
    if (apb)
      apb_presetn = 0;
    #(length);
    if (core)
      rst_n = 1;
    if (apb)
      apb_presetn = 1;
    if (core)
      fork
        configure_ring(12 + $urandom_range(3));
      join_none
  endtask

  // Headers may punt while the ring is being set after a core reset, and
  // such a punt may use either value of a register whose write is in flight.
  task automatic configure_ring(int size);
    logic [31:0] result;
    logic [31:0] value;
    configuring = 1;
    while ($realtime < core_rise_time + SYNC_NS)
      @(posedge apb_pclk);
    value = random_word();
    apb_write(RING_BASE_LO, value);
    value = random_word();
    apb_write(RING_BASE_HI, value);
    value = {28'($urandom), 4'(size)};
    apb_write(RING_SIZE, value);
    apb_read(RING_BASE_LO, result);
    apb_read(RING_BASE_HI, result);
    apb_read(RING_SIZE, result);
    configuring = 0;
  endtask

  // Firmware moves the read pointer after every 64 lines it has seen. It
  // decides only once the bus is free, so that no pointer from before a core
  // reset is written after it.
  initial forever begin
    @(posedge clk);
    while (apb_busy)
      @(posedge apb_pclk);
    if (ring_reader_on && checking && rst_n && 16'(firmware_wptr - rptr_issued) >= 16'd64) begin
      rptr_issued = firmware_wptr;
      apb_write(RING_RPTR, {16'($urandom), firmware_wptr});
    end
  end

  task automatic start_run();
    logic [31:0] result;
    rst_n = 0;
    apb_presetn = 0;
    #20;
    checking = 1;
    #45;
    apb_presetn = 1;
    @(posedge clk);
    #0.3;
    rst_n = 1;
    wait_cycles(12);
    apb_read(ID, result);
    apb_read(CONFIG, result);
    configure_ring(12 + $urandom_range(3));
  endtask

  task automatic finish_run();
    apb_background_on = 0;
    dma_low_percent = 0;
    evt_low_percent = 0;
    dma_pulse = 0;
    evt_pulse = 0;
    dma_burst_percent = 0;
    evt_burst_percent = 0;
    dma_force_low = 0;
    evt_force_low = 0;
    dma_period = 0;
    evt_period = 0;
    firmware_on = 0;
    quiesce();
    while (apb_busy)
      @(posedge apb_pclk);
    quiesce();
    apb_quiet_read(FREE_BLOCKS);
    apb_quiet_read(RING_WPTR);
    apb_quiet_read(PUNTED_0);
    apb_quiet_read(PUNTED_1);
    apb_quiet_read(HEADER_COUNT);
    apb_quiet_read(PUNT_COUNT);
    apb_quiet_read(COMMAND_COUNT);
    apb_quiet_read(RING_RPTR);
    apb_quiet_read(ID);
    apb_quiet_read(CONFIG);
    if (count_low[0] != model.headers || count_high[0] != model.headers)
      fail("HEADER_COUNT reads do not add up to the headers accepted");
    if (count_low[1] != model.punts || count_high[1] != model.punts)
      fail("PUNT_COUNT reads do not add up to the punts");
    if (count_low[2] != model.commands || count_high[2] != model.commands)
      fail("COMMAND_COUNT reads do not add up to the commands accepted");
    if (headers_total > 0) begin
      if (latency_samples == 0)
        fail("no header was measured with both east streams ready");
      $display("FIGURE latency_cycles %0d", latency_value);
    end
    $display("run %s: %0d headers, %0d core resets, %0d cycles", test_name, headers_total, core_resets, cycle);
    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // WORKLOAD
  // One receive is posted per header, a few headers ahead, so every match is
  // among the first positions of its context.
  task automatic test_workload(bit catch_all);
    message_item item;
    command_item receives[330];
    logic [63:0] words[330];
    int lengths[330];
    int lead;
    int total;
    int first;
    real per_header;
    total = 330;
    first = 60;
    lead = 6;
    start_run();

    // With catch_all, every context takes unexpected eager data into a
    // catch-all overflow buffer, for a rank that no header of the run carries.
    if (catch_all) begin
      for (int c = 0; c < CONTEXTS; c++)
        void'(post_overflow(word_of(c, 24'h010000, 0), 56'd0, random_address(), 4096, 0, 64));
      quiesce();
    end

    ordered = 0;
    for (int k = 0; k < total + lead; k++) begin
      if (k < total) begin
        lengths[k] = $urandom_range(160);
        words[k] = word_of($urandom_range(CONTEXTS - 1), $urandom_range(16'hFFFF), k);
        receives[k] = post_receive(words[k], 56'd0, random_address(), lengths[k] + $urandom_range(64), 16'($urandom));
      end
      if (k == lead)
        quiesce();
      if (k >= lead) begin
        item = send_word(words[k - lead], lengths[k - lead]);
        item.after_command = receives[k - lead].id;
      end
      wait_queues(2 * lead);
    end
    quiesce();
    foreach (model.header_outcomes[k])
      if (model.header_outcomes[k].kind != RECEIVE_DONE || model.header_outcomes[k].position > 16)
        fail($sformatf("workload header %0d did not hit among the first 16 positions", k));
    per_header = real'(header_accept_cycle[total - 1] - header_accept_cycle[first]) / real'(total - 1 - first);
    $display("FIGURE cycles_per_header %0.3f", per_header);
    if (per_header > 6.0)
      fail($sformatf("workload took %0.3f cycles per header, more than 6", per_header));
    finish_run();
  endtask

  // RANDOM TRAFFIC
  function automatic int random_context();
    int r;
    r = $urandom_range(99);
    if (r < 55)
      return $urandom_range(5);
    if (r < 93)
      return $urandom_range(CONTEXTS - 1);
    case ($urandom_range(2))
      0: return CONTEXTS;
      1: return 100;
      default: return 255;
    endcase
  endfunction

  function automatic logic [55:0] random_mask();
    case ($urandom_range(9))
      0, 1: return {24'hFFFFFF, 32'd0};
      2: return {24'd0, 32'h3};
      3: return {56{1'b1}};
      default: return 56'd0;
    endcase
  endfunction

  function automatic int random_length();
    int r;
    r = $urandom_range(99);
    if (r < 45)
      return $urandom_range(64);
    if (r < 80)
      return $urandom_range(200, 65);
    if (r < 95)
      return $urandom_range(400, 201);
    return $urandom_range(1100, 401);
  endfunction

  task automatic random_operation(int header_percent);
    message_item item;
    command_item posted;
    int r;
    int c;
    logic [63:0] key;
    int length;
    r = $urandom_range(99);
    c = random_context();
    key = word_of(c, $urandom_range(3), $urandom_range(7));
    if (r < header_percent) begin
      item = send_word(key, random_length());
      item.idle_before = ($urandom_range(3) == 0) ? $urandom_range(8) : 0;
      item.lone_cycles = ($urandom_range(9) == 0) ? $urandom_range(3, 1) : 0;
    end else if (r < header_percent + 35) begin
      length = $urandom_range(99) < 80 ? $urandom_range(600) : $urandom_range(40);
      posted = post_receive(key, random_mask(), random_address(), length, 16'($urandom));
      posted.split = ($urandom_range(7) == 0) ? $urandom_range(3, 1) : 0;
    end else if (r < header_percent + 45) begin
      length = $urandom_range(4000);
      posted = post_overflow(key, random_mask(), random_address(), length,
                             $urandom_range(9) == 0 ? $urandom_range(length + 100) : $urandom_range(length), $urandom_range(512));
    end else if (r < header_percent + 48)
      void'(hand_back(c, (c < CONTEXTS && $urandom_range(1) == 0) ? firmware_punts[c] : $urandom_range(3), $urandom_range(7)));
    else if (r < header_percent + 50)
      void'(unknown_command(4'($urandom_range(1) == 0 ? 0 : $urandom_range(15, 4))));
    else
      wait_cycles($urandom_range(10));
    wait_queues(4);
  endtask

  task automatic test_random();
    start_run();
    ordered = 0;
    firmware_on = 1;
    firmware_flush = 7;
    beat_gap_percent = 5;
    dma_low_percent = 3;
    evt_low_percent = 3;
    dma_burst_percent = 2;
    evt_burst_percent = 2;
    burst_max = 12;
    apb_background_on = 1;
    fork
      apb_background();
    join_none
    for (int i = 0; i < 350; i++)
      random_operation(45);

    // the ring moves only while the core is quiet
    apb_background_on = 0;
    quiesce();
    configure_ring(12 + $urandom_range(3));
    apb_background_on = 1;
    fork
      apb_background();
    join_none
    for (int i = 0; i < 350; i++)
      random_operation(45);
    finish_run();
  endtask

  // BACK-PRESSURE
  task automatic test_stalls();
    start_run();
    ordered = 0;
    firmware_on = 1;
    firmware_flush = 7;
    for (int i = 0; i < 80; i++)
      random_operation(50);
    quiesce();

    // single-cycle stalls
    dma_pulse = 3;
    evt_pulse = 3;
    for (int i = 0; i < 150; i++)
      random_operation(50);
    dma_pulse = 0;
    evt_pulse = 0;

    // random stalls
    dma_low_percent = 30;
    evt_low_percent = 30;
    for (int i = 0; i < 150; i++)
      random_operation(50);
    dma_low_percent = 0;
    evt_low_percent = 0;

    // bursts and one long stall of each stream
    dma_burst_percent = 40;
    evt_burst_percent = 40;
    burst_max = 30;
    for (int i = 0; i < 100; i++)
      random_operation(50);
    dma_burst_percent = 0;
    evt_burst_percent = 0;
    for (int i = 0; i < 8; i++)
      random_operation(50);
    dma_force_low = 1;
    wait_cycles(150);
    dma_force_low = 0;
    for (int i = 0; i < 8; i++)
      random_operation(50);
    evt_force_low = 1;
    wait_cycles(150);
    evt_force_low = 0;

    // deliveries waiting for their first beats ahead of the aligner
    firmware_on = 0;
    foreach (BACKLOG_PATTERNS[i])
      delivery_backlog(BACKLOG_PATTERNS[i], BACKLOG_LENGTHS[i]);
    four_deliveries(0, 100);
    four_deliveries(1, 283);
    finish_run();
  endtask

  // Short stalls that freeze the payload line between header slots, and then
  // a long one, leave three deliveries of the four-entry queue waiting for
  // their first beats. The patterns and lengths were found by a search over
  // random stalls, and each pattern starts in the cycle after the first
  // header's acceptance.
  localparam logic [63:0] BACKLOG_PATTERNS [3] = '{64'hffffffac314a7841, 64'hb07217929f3b2a0c, 64'hffffeba022481e94};
  localparam int BACKLOG_LENGTHS [3][8] = '{'{143, 92, 58, 36, 58, 25, 35, 43},
                                            '{70, 24, 91, 75, 57, 51, 88, 112},
                                            '{107, 131, 100, 92, 123, 17, 37, 38}};

  task automatic delivery_backlog(logic [63:0] pattern, int lengths[8]);
    longint earlier;
    quiesce();
    ordered = 0;
    for (int n = 0; n < 8; n++)
      void'(receive_for(word_of(20 + n, 0, 1000 + n), 300));
    quiesce();
    earlier = headers_total;
    for (int n = 0; n < 8; n++)
      void'(send(20 + n, 0, 1000 + n, lengths[n]));
    while (headers_total == earlier)
      @(posedge clk);
    dma_pattern = {32'hFFFF_FFFF, pattern};
    dma_pattern_start = header_accept_cycle[header_accept_cycle.size() - 1] + 1;
    quiesce();
    dma_pattern_start = -1;
  endtask

  // A full queue. A long message, whose last beat comes two cycles before the
  // next slot, fills the payload line ahead of four short ones offered in the
  // next four slots. From the cycle before the first short header's slot,
  // dma_ready is low in the sixth, first and fourth cycle of each slot. The
  // output drains to one line just before the slot starts, so hdr_ready still
  // rises, and stalls again right after, so the line moves three cycles a slot. The first short
  // message's beat is then still in the line when the fourth header's delivery
  // arrives, 12 cycles after its acceptance, and the long stall that follows
  // holds all four. The reach depends on the present depth of the east output
  // stage, so the slots of the five headers are checked here but the queue
  // itself is not seen from the ports.
  localparam int LONG_LENGTH = 544;
  localparam int LONG_SPACING = 18;       // cycles, three slots
  localparam int SHORT_LENGTHS [3] = '{20, 17, 9};

  task automatic four_deliveries(bit punted, int last_length);
    message_item items[5];
    int          lengths[5];
    int          context_number[5];
    logic [95:0] pattern;
    longint      earlier;
    longint      first_cycle;
    int          step;

    // lists
    quiesce();
    ordered = 0;
    lengths = '{LONG_LENGTH, SHORT_LENGTHS[0], SHORT_LENGTHS[1], SHORT_LENGTHS[2], last_length};
    for (int n = 0; n < 5; n++) begin
      context_number[n] = punted ? CONTEXTS + 40 + n : 24 + n;
      if (!punted && model.punted[context_number[n]])
        void'(hand_back(context_number[n], model.punt_count[context_number[n]], 7));
    end
    quiesce();
    if (!punted)
      for (int n = 0; n < 5; n++)
        void'(receive_for(word_of(context_number[n], 0, 3000 + n), lengths[n]));
    quiesce();

    // headers, with the stall pattern timed from the long one
    earlier = headers_total;
    for (int n = 0; n < 5; n++)
      items[n] = send(context_number[n], 0, 3000 + n, lengths[n]);
    while (headers_total == earlier)
      @(posedge clk);
    pattern = '0;
    for (int i = 0; i < 96; i++) begin
      step = i + 2 - LONG_SPACING;        // cycles after the first short header's acceptance
      if (step == -1 || step >= 3 * SLOT || (step >= 0 && (step % SLOT == 0 || step % SLOT == 3 || step % SLOT == 5)))
        pattern[i] = 1;
    end
    dma_pattern = pattern;
    dma_pattern_start = header_accept_cycle[earlier] + 1;
    quiesce();
    dma_pattern_start = -1;

    first_cycle = header_accept_cycle[earlier];
    for (int n = 1; n < 5; n++)
      if (header_accept_cycle[earlier + n] - first_cycle != LONG_SPACING + SLOT * (n - 1))
        fail($sformatf("scenario: short header %0d accepted %0d cycles after the long one, planned %0d",
                       n, header_accept_cycle[earlier + n] - first_cycle, LONG_SPACING + SLOT * (n - 1)));
    for (int n = 0; n < 5; n++)
      expect_header(items[n], punted ? PUNT : RECEIVE_DONE, REASON_CONTEXT_RANGE, 0);
  endtask

  // SEARCH WINDOW
  task automatic fill_receives(int c, int count, int tag_base);
    for (int i = 0; i < count; i++)
      void'(receive_for(word_of(c, 0, tag_base + i), 64));
  endtask

  task automatic fill_overflow(int c, int count, int tag_base, int match_at);
    for (int i = 0; i < count; i++)
      void'(overflow_for(word_of(c, 0, i == match_at ? 7777 : tag_base + i), 100000));
  endtask

  task automatic expect_next_frame(longint earlier);
    if (header_accept_cycle[earlier + 1] - header_accept_cycle[earlier] != SLOT)
      fail($sformatf("scenario: second header accepted %0d cycles after the first, planned %0d",
                     header_accept_cycle[earlier + 1] - header_accept_cycle[earlier], SLOT));
  endtask

  // The overflow entry at the last slot of walk block blocks_ahead is released
  // by its minimum free space one frame ahead of the header behind, which must
  // skip it and, from the first four reads, release its emptied head block.
  task automatic late_release(int c, int blocks_ahead, bit same_word);
    message_item landing;
    message_item behind;
    longint      earlier;
    int          head_block;

    // lists
    fill_receives(c, 4 * blocks_ahead, 100);
    for (int i = 0; i < 3; i++)
      void'(post_overflow(word_of(c, 0, 300 + i), 56'd0, random_address(), 100, 0, 60));
    void'(post_overflow(word_of(c, 0, 7777), 56'd0, random_address(), 100, 0, 60));
    void'(post_overflow(word_of(c, 0, 7777), 56'd0, random_address(), 1000, 0, 0));
    void'(post_overflow(word_of(c, 0, 8888), 56'd0, random_address(), 1000, 0, 0));

    // first three entries of the block released
    for (int i = 0; i < 3; i++)
      void'(send(c, 0, 300 + i, 50));
    quiesce();
    head_block = model.head[model.list_index(c, OVERFLOW_LIST)];

    // consecutive frames
    earlier = headers_total;
    landing = send(c, 0, 7777, 50);
    behind = send(c, 0, same_word ? 7777 : 8888, 40);
    quiesce();
    expect_next_frame(earlier);
    expect_header(landing, UNEXPECTED_LANDED, 0, 4 * blocks_ahead + 4);
    if (!model.header_outcomes[header_number_of[landing.id]].released)
      fail($sformatf("scenario: header %0d left its overflow entry live", landing.id));
    if (blocks_ahead < 4) begin
      expect_header(behind, UNEXPECTED_LANDED, 0, 4 * blocks_ahead + (same_word ? 5 : 6));
      if (model.head[model.list_index(c, OVERFLOW_LIST)] == head_block)
        fail($sformatf("scenario: header %0d kept the overflow head block", behind.id));
    end else
      expect_header(behind, PUNT, REASON_CHAIN_CONTINUES, 0);
    check_state();
  endtask

  // receive at the last slot of walk block blocks_ahead consumed one frame
  // ahead of a header with the same match word
  task automatic consumed_ahead(int c, int blocks_ahead);
    message_item first;
    message_item second;
    longint      earlier;

    fill_receives(c, 4 * blocks_ahead + 3, 100);
    void'(receive_for(word_of(c, 0, 7777), 50));
    void'(receive_for(word_of(c, 0, 7777), 50));
    quiesce();

    earlier = headers_total;
    first = send(c, 0, 7777, 50);
    second = send(c, 0, 7777, 50);
    quiesce();
    expect_next_frame(earlier);
    expect_header(first, RECEIVE_DONE, 0, 4 * blocks_ahead + 4);
    if (blocks_ahead < 4)
      expect_header(second, RECEIVE_DONE, 0, 4 * blocks_ahead + 5);
    else
      expect_header(second, PUNT, REASON_CHAIN_CONTINUES, 0);
  endtask

  task automatic test_window();
    message_item hit_14;
    message_item hit_16;
    message_item hit_20_overflow;
    message_item hit_20_priority;
    message_item punt_21;
    message_item punt_21_partial;
    message_item ended;
    message_item hit_16_priority;
    message_item hit_13;
    message_item overflow_only_20;
    message_item overflow_only_21;
    message_item dead_20;
    message_item dead_16;
    message_item dead_21;
    start_run();
    ordered = 1;

    // lists
    fill_receives(1, 13, 100);
    fill_overflow(1, 4, 200, 0);
    fill_receives(2, 13, 100);
    fill_overflow(2, 4, 200, 2);
    fill_receives(3, 16, 100);
    fill_overflow(3, 4, 200, 3);
    fill_receives(4, 19, 100);
    void'(receive_for(word_of(4, 0, 7777), 64));
    fill_receives(5, 20, 100);
    fill_overflow(5, 1, 200, 0);
    fill_receives(6, 13, 100);
    fill_overflow(6, 8, 200, 7);
    fill_receives(7, 13, 100);
    fill_overflow(7, 4, 200, -1);
    fill_receives(8, 15, 100);
    void'(receive_for(word_of(8, 0, 7777), 64));
    fill_receives(10, 12, 100);
    void'(receive_for(word_of(10, 0, 7777), 64));
    fill_overflow(11, 20, 200, 19);
    fill_overflow(12, 21, 300, 20);

    // headers back to back
    hit_14 = send(1, 0, 7777, 40);
    hit_16 = send(2, 0, 7777, 161);
    hit_20_overflow = send(3, 0, 7777, 0);
    hit_20_priority = send(4, 0, 7777, 1);
    punt_21 = send(5, 0, 7777, 100);
    punt_21_partial = send(6, 0, 7777, 33);
    ended = send(7, 0, 7777, 64);
    hit_16_priority = send(8, 0, 7777, 150);
    hit_13 = send(10, 0, 7777, 31);
    overflow_only_20 = send(11, 0, 7777, 90);
    overflow_only_21 = send(12, 0, 7777, 90);
    quiesce();
    expect_header(hit_14, UNEXPECTED_LANDED, 0, 14);
    expect_header(hit_16, UNEXPECTED_LANDED, 0, 16);
    expect_header(hit_20_overflow, UNEXPECTED_LANDED, 0, 20);
    expect_header(hit_20_priority, RECEIVE_DONE, 0, 20);
    expect_header(punt_21, PUNT, REASON_CHAIN_CONTINUES, 0);
    expect_header(punt_21_partial, PUNT, REASON_CHAIN_CONTINUES, 0);
    expect_header(ended, PUNT, REASON_LISTS_ENDED, 0);
    expect_header(hit_16_priority, RECEIVE_DONE, 0, 16);
    expect_header(hit_13, RECEIVE_DONE, 0, 13);
    expect_header(overflow_only_20, UNEXPECTED_LANDED, 0, 20);
    expect_header(overflow_only_21, PUNT, REASON_CHAIN_CONTINUES, 0);
    check_state();

    // consumed positions in a middle block still count
    fill_receives(9, 12, 200);
    for (int t = 204; t < 208; t++)
      void'(send(9, 0, t, 8));
    fill_receives(9, 8, 212);
    dead_20 = send(9, 0, 219, 70);
    dead_16 = send(9, 0, 215, 70);
    fill_receives(9, 4, 220);
    dead_21 = send(9, 0, 223, 70);
    quiesce();
    expect_header(dead_20, RECEIVE_DONE, 0, 20);
    expect_header(dead_16, RECEIVE_DONE, 0, 16);
    expect_header(dead_21, PUNT, REASON_CHAIN_CONTINUES, 0);

    // entries released or consumed one frame ahead, at every block of the walk
    for (int k = 0; k < 5; k++) begin
      late_release(13 + k, k, 1);
      late_release(18 + k, k, 0);
      consumed_ahead(23 + k, k);
    end

    // hand back with every list emptied
    void'(hand_back(5, 1, 7));
    void'(hand_back(6, 1, 7));
    void'(hand_back(7, 1, 7));
    void'(hand_back(9, 1, 7));
    void'(hand_back(12, 1, 7));
    check_state();
    void'(receive_for(word_of(5, 0, 1), 20));
    void'(send(5, 0, 1, 20));
    finish_run();
  endtask

  // ORDER OF HEADERS, HAND-BACKS AND POSTS
  task automatic test_order();
    message_item first;
    message_item second;
    message_item third;
    message_item searched;
    message_item items[8];
    command_item stale;
    command_item taken;
    command_item found;
    start_run();
    ordered = 1;

    // back-to-back headers with the first punted
    void'(receive_for(word_of(10, 0, 2), 100));
    first = send(10, 0, 1, 10);
    second = send(10, 0, 2, 10);
    third = send(10, 0, 3, 10);
    stale = hand_back(10, 1, 0);
    taken = hand_back(10, 3, 0);
    searched = send(10, 0, 2, 10);
    quiesce();
    expect_header(first, PUNT, REASON_LISTS_ENDED, 0);
    expect_header(second, PUNT, REASON_PUNTED, 0);
    expect_header(third, PUNT, REASON_PUNTED, 0);
    expect_command(stale, HAND_BACK_DONE, 0);
    expect_command(taken, HAND_BACK_DONE, 1);
    expect_header(searched, RECEIVE_DONE, 0, 1);

    // a hand-back offered in the same cycle as a header of its context
    for (int i = 0; i < 6; i++) begin
      void'(send(11, 0, 9, 10));
      quiesce();
      ordered = 0;
      void'(hand_back(11, model.punt_count[11], 0));
      void'(receive_for(word_of(11, 0, 9), 10));
      void'(send(11, 0, 9, 10));
      quiesce();
      ordered = 1;
      if (model.punted[11])
        void'(hand_back(11, model.punt_count[11], 7));
      quiesce();
    end

    // a header right after the previous one released its head block
    fill_receives(12, 5, 0);
    for (int t = 0; t < 5; t++)
      items[t] = send(12, 0, t, 20);
    quiesce();
    expect_header(items[4], RECEIVE_DONE, 0, 1);
    check_state();

    // the 20th and 16th positions right after the head block emptied
    fill_receives(13, 4, 0);
    for (int t = 0; t < 3; t++)
      void'(send(13, 0, t, 20));
    fill_receives(13, 20, 4);
    quiesce();
    items[0] = send(13, 0, 3, 20);
    items[1] = send(13, 0, 23, 20);
    items[2] = send(13, 0, 19, 20);
    quiesce();
    expect_header(items[1], RECEIVE_DONE, 0, 20);
    expect_header(items[2], RECEIVE_DONE, 0, 16);

    // a block released and taken again at once
    fill_receives(14, 5, 0);
    for (int t = 0; t < 3; t++)
      void'(send(14, 0, t, 20));
    quiesce();
    items[0] = send(14, 0, 3, 20);
    void'(receive_for(word_of(15, 0, 1), 20));
    void'(receive_for(word_of(14, 0, 9), 20));
    items[1] = send(14, 0, 4, 20);
    items[2] = send(14, 0, 9, 20);
    items[3] = send(15, 0, 1, 20);
    quiesce();
    expect_header(items[1], RECEIVE_DONE, 0, 1);
    expect_header(items[2], RECEIVE_DONE, 0, 2);
    expect_header(items[3], RECEIVE_DONE, 0, 1);

    // posts that skip the search at the header rate
    ordered = 0;
    for (int k = 0; k < 60; k++) begin
      command_item posted;
      message_item item;
      int c;
      c = 16 + k % 4;
      if (k % 3 == 0)
        posted = post_overflow(word_of(c, 0, 500 + k), 56'd0, random_address(), 100, 0, 0);
      else
        posted = receive_for(word_of(c, 0, 500 + k), 100);
      item = send(c, 0, 500 + k, $urandom_range(100));
      item.after_command = posted.id;
      while (k - int'(headers_total) >= 4)
        @(posedge clk);
    end
    quiesce();

    // an unexpected append in flight when a receive is posted
    for (int k = 0; k < 8; k++) begin
      message_item item;
      void'(overflow_for(word_of(20, 0, 600 + k), 2000));
      quiesce();
      ordered = (k % 2 == 0);
      item = send(20, 0, 600 + k, 20 + 30 * k);
      found = receive_for(word_of(20, 0, 600 + k), 400);
      if (k % 2 == 0)
        found.after_header = item.id;
      ordered = 1;
      quiesce();
    end

    // two headers on one overflow entry
    void'(post_overflow(word_of(21, 0, 1), 56'd0, random_address(), 300, 0, 100));
    items[0] = send(21, 0, 1, 150);
    items[1] = send(21, 0, 1, 100);
    items[2] = send(21, 0, 1, 10);
    quiesce();
    expect_header(items[0], UNEXPECTED_LANDED, 0, 1);
    expect_header(items[1], UNEXPECTED_LANDED, 0, 1);
    expect_header(items[2], PUNT, REASON_LISTS_ENDED, 0);
    check_state();
    finish_run();
  endtask

  // MESSAGE LENGTHS AND OFFSETS
  task automatic test_lengths();
    message_item item;
    command_item posted;
    logic [63:0] base;
    int length;
    longint total_before_ring;
    start_run();
    configure_ring(12);
    ordered = 0;

    // back-to-back messages of 160 to 192 bytes at host offsets 0 and 31
    for (int k = 0; k < 66; k++) begin
      length = 160 + (k / 2) % 33;
      base = {random_address()} & ~64'h1F;
      posted = post_receive(word_of(k % 8, 0, k), 56'd0, base + ((k % 2 == 1) ? 64'd31 : 64'd0), 256, 16'(k));
      item = send(k % 8, 0, k, length);
      item.after_command = posted.id;
      while (k - int'(headers_total) >= 4)
        @(posedge clk);
    end
    quiesce();
    ordered = 1;

    // zero and one byte, as receives, overflow landings and punts
    for (int k = 0; k < 4; k++) begin
      base = random_address();
      void'(post_receive(word_of(9, 0, k), 56'd0, base, 100, 16'(k)));
      item = send(9, 0, k, k % 2);
      void'(post_overflow(word_of(10, 0, k), 56'd0, base, 1000, 31 * k, 0));
      item = send(10, 0, k, k % 2);
    end
    void'(send(11, 0, 1, 0));
    void'(send(11, 0, 2, 1));
    quiesce();
    void'(hand_back(11, 2, 7));

    // truncation of receives and overflow buffers
    void'(post_receive(word_of(12, 0, 1), 56'd0, random_address(), 37, 16'h1234));
    item = send(12, 0, 1, 100);
    void'(post_receive(word_of(12, 0, 2), 56'd0, random_address(), 0, 16'h2345));
    item = send(12, 0, 2, 50);
    void'(post_overflow(word_of(13, 0, 1), 56'd0, random_address(), 200, 150, 0));
    item = send(13, 0, 1, 100);
    void'(post_overflow(word_of(13, 0, 2), 56'd0, random_address(), 200, 200, 0));
    item = send(13, 0, 2, 20);
    void'(post_overflow(word_of(13, 0, 3), 56'd0, random_address(), 200, 260, 0));
    item = send(13, 0, 3, 20);
    void'(post_overflow(word_of(13, 0, 4), 56'd0, random_address(), 1000, 0, 300));
    for (int k = 0; k < 4; k++)
      void'(send(13, 0, 4, 230));
    quiesce();

    // long messages, and punts that wrap the ring
    void'(post_overflow(word_of(14, 0, 1), 56'd0, random_address(), 5000, 3, 0));
    void'(send(14, 0, 1, 1024));
    void'(post_receive(word_of(14, 0, 2), 56'd0, random_address(), 2000, 16'h1));
    void'(send(14, 0, 2, 1100));
    for (int k = 0; k < 6; k++)
      void'(send(15, 0, k, 50 + 97 * k));
    quiesce();
    void'(hand_back(15, 6, 7));
    check_state();

    // a full ring holds headers back until firmware reads it, and then wraps
    ring_reader_on = 0;
    total_before_ring = headers_total;
    for (int k = 0; k < 130; k++)
      void'(send(16, 0, k, 1100));
    wait_cycles(2800);
    if (headers_total - total_before_ring >= 130 - 1)
      fail("headers kept going with the ring full");
    if (h_state == H_OFFER && (1 << model.ring_size) - int'(16'(model.ring_wptr - rptr_issued)) >= GUARD_LINES)
      fail($sformatf("ring guard held a header with %0d lines free", (1 << model.ring_size) - int'(16'(model.ring_wptr - rptr_issued))));
    release_ring();
    ring_reader_on = 1;
    quiesce();
    void'(hand_back(16, 130, 7));
    check_state();

    // acceptance stops below RING_SIZE 12 and with the read pointer ahead of the write pointer
    ring_reader_on = 0;
    write_ring_size(11);
    item = send(17, 0, 1, 10);
    hold_check(item, "RING_SIZE 11");
    write_ring_size(12);
    release_wait(item, "RING_SIZE 12");
    quiesce();
    rptr_issued = model.ring_wptr + 16'd1;
    apb_write(RING_RPTR, {16'd0, rptr_issued});
    item = send(17, 0, 2, 10);
    hold_check(item, "RING_RPTR ahead of RING_WPTR");
    release_ring();
    release_wait(item, "RING_RPTR corrected");
    quiesce();

    // the guard limit in rings of three sizes, with the read pointer moved back
    guard_edge(15, GUARD_LINES, 1);
    guard_edge(13, GUARD_LINES - 1, 0);
    guard_edge(12, GUARD_LINES + 35, 2);
    ring_reader_on = 1;
    quiesce();
    void'(hand_back(17, model.punt_count[17], 7));
    void'(hand_back(18, model.punt_count[18], 7));
    check_state();
    finish_run();
  endtask

  task automatic guard_edge(int size, int free_lines, int accepted);
    longint earlier;
    quiesce();
    write_ring_size(size);
    rptr_issued = model.ring_wptr - 16'((1 << size) - free_lines);
    apb_write(RING_RPTR, {16'd0, rptr_issued});
    earlier = headers_total;
    for (int k = 0; k < 3; k++)
      void'(send(18, 0, k, 1100));
    wait_cycles(300);
    if (headers_total - earlier != accepted)
      fail($sformatf("%0d headers of 35 lines accepted with %0d lines free in a ring of %0d, expected %0d",
                     headers_total - earlier, free_lines, 1 << size, accepted));
    release_ring();
    quiesce();
  endtask

  task automatic write_ring_size(int size);
    apb_write(RING_SIZE, size);
  endtask

  task automatic hold_check(message_item item, string reason);
    wait_cycles(200);
    if (header_finished.exists(item.id))
      fail($sformatf("header accepted with %s", reason));
  endtask

  // Freed lines reach the guard within 12 cycles, and the header then waits at most one slot.
  task automatic release_wait(message_item item, string reason);
    longint written;
    written = cycle;
    while (!header_finished.exists(item.id) && cycle - written <= FREE_DELAY + SLOT)
      @(posedge clk);
    if (!header_finished.exists(item.id))
      fail($sformatf("header still held %0d cycles after %s", cycle - written, reason));
  endtask

  // firmware reads everything that has been punted
  task automatic release_ring();
    longint written;
    longint earlier;
    earlier = headers_total;
    rptr_issued = firmware_wptr;
    apb_write(RING_RPTR, {16'($urandom), firmware_wptr});
    written = cycle;
    while (headers_total == earlier && cycle - written <= FREE_DELAY + SLOT && h_state == H_OFFER)
      @(posedge clk);
    if (headers_total == earlier && h_state == H_OFFER)
      fail($sformatf("header still held %0d cycles after RING_RPTR freed the ring", cycle - written));
  endtask

  // BLOCK RELEASE AND AN EMPTY POOL
  task automatic test_blocks();
    message_item item;
    command_item refused;
    command_item overflow_refused;
    command_item room;
    int consume_order[12] = '{7, 6, 5, 4, 9, 11, 8, 10, 1, 3, 2, 0};
    int c;
    start_run();
    ordered = 1;

    // middle blocks emptied at the header rate before the head
    fill_receives(1, 20, 0);
    quiesce();
    foreach (consume_order[i])
      void'(send(1, 0, consume_order[i], 20));
    expect_free(256 - 2);

    // chain A B C D with one live entry left in B and in C
    fill_receives(2, 16, 0);
    for (int t = 4; t < 7; t++)
      void'(send(2, 0, t, 8));
    for (int t = 8; t < 11; t++)
      void'(send(2, 0, t, 8));
    quiesce();
    void'(send(2, 0, 7, 8));
    void'(send(2, 0, 11, 8));
    expect_free(256 - 2 - 4);
    for (int t = 0; t < 4; t++)
      void'(send(2, 0, t, 8));
    expect_free(256 - 2 - 1);
    for (int t = 12; t < 16; t++)
      void'(send(2, 0, t, 8));
    expect_free(256 - 2);

    // release stops after the first four blocks read
    fill_receives(3, 24, 0);
    for (int t = 4; t < 20; t++)
      void'(send(3, 0, t, 8));
    quiesce();
    for (int t = 0; t < 4; t++)
      void'(send(3, 0, t, 8));
    expect_free(256 - 2 - 2);
    void'(send(3, 0, 20, 8));
    expect_free(256 - 2 - 1);
    for (int t = 21; t < 24; t++)
      void'(send(3, 0, t, 8));
    expect_free(256 - 2);

    // Overflow entries released by their minimum free space leave their block
    // in the list until the next search reads it.
    for (int k = 0; k < 8; k++)
      void'(post_overflow(word_of(4, 0, k), 56'd0, random_address(), 100, 0, 60));
    for (int k = 0; k < 8; k++) begin
      item = send(4, 0, k, 50);
    end
    expect_free(256 - 2 - 3);
    expect_header(item, UNEXPECTED_LANDED, 0, 4);

    // unexpected messages found out of order
    for (int k = 0; k < 8; k++) begin
      item = send(4, 0, 100 + k, 10);
    end
    quiesce();
    for (int k = 0; k < 8; k++)
      void'(overflow_for(word_of(5, 0, k), 1000));
    for (int k = 0; k < 8; k++)
      void'(send(5, 0, k, 30));
    for (int k = 7; k >= 0; k--)
      void'(receive_for(word_of(5, 0, k), 30));
    check_state();
    void'(hand_back(4, 8, 7));
    void'(hand_back(5, 0, 7));

    // An empty pool, with the last consume before it in a block that is
    // released and taken again by the fill.
    quiesce();
    for (int k = 0; k < 4; k++)
      void'(receive_for(word_of(6, 3, k), 10));
    void'(post_overflow(word_of(6, 0, 1), 56'd0, random_address(), 100000, 0, 0));
    void'(receive_for(word_of(30, 0, 1), 10));
    for (int k = 0; k < 4; k++)
      void'(post_overflow(word_of(30, 3, k), 56'd0, random_address(), 1000, 0, 0));
    for (int k = 0; k < 4; k++)
      void'(receive_for(word_of(28, 0, k), 10));
    for (int k = 1; k <= 4; k++)
      void'(send(28, 0, k % 4, 10));
    c = 7;
    quiesce();
    ordered = 0;
    while (model.free_blocks() > 0) begin
      void'(receive_for(word_of(c, 0, 9000 + model.list_length(c, PRIORITY_LIST)), 10));
      wait_queues(2);
      if (model.list_length(c, PRIORITY_LIST) >= 200)
        c++;
    end
    quiesce();
    ordered = 1;
    while (model.list_length(c, PRIORITY_LIST) % 4 != 0) begin
      void'(receive_for(word_of(c, 0, 9000 + model.list_length(c, PRIORITY_LIST)), 10));
      quiesce();
    end
    room = post_overflow(word_of(6, 0, 2), 56'd0, random_address(), 100, 0, 0);
    item = send(6, 0, 1, 40);
    refused = receive_for(word_of(c, 0, 1), 10);
    overflow_refused = post_overflow(word_of(31, 0, 1), 56'd0, random_address(), 10, 0, 0);
    quiesce();
    expect_command(room, 0, 0);
    expect_header(item, PUNT, REASON_POOL_EMPTY, 0);
    expect_command(refused, POST_REFUSED, REASON_POOL_EMPTY);
    expect_command(overflow_refused, POST_REFUSED, REASON_POOL_EMPTY);
    room = receive_for(word_of(30, 0, 2), 10);
    overflow_refused = post_overflow(word_of(30, 0, 3), 56'd0, random_address(), 10, 0, 0);
    quiesce();
    expect_command(room, 0, 0);
    expect_command(overflow_refused, POST_REFUSED, REASON_POOL_EMPTY);
    apb_quiet_read(FREE_BLOCKS);

    // consume every receive of the fill in order and land the header again
    void'(hand_back(6, 1, 0));
    ordered = 0;
    for (int k = 7; k <= c; k++) begin
      logic [63:0] keys[$];
      int b;
      b = model.head[model.list_index(k, PRIORITY_LIST)];
      while (b >= 0) begin
        for (int p = 0; p < model.fill[b]; p++)
          keys.push_back(model.entries[b][p].key);
        b = model.next_block[b];
      end
      foreach (keys[t]) begin
        void'(send_word(keys[t], 10));
        wait_queues(4);
      end
    end
    quiesce();
    ordered = 1;
    item = send(6, 0, 1, 40);
    quiesce();
    expect_header(item, UNEXPECTED_LANDED, 0, 5);
    check_state();

    // A receive refused while the unexpected list continues past five blocks
    // leaves its context punted, so the core reset follows at once.
    void'(post_overflow(word_of(29, 0, 0), {56{1'b1}}, random_address(), 100000, 0, 0));
    for (int k = 0; k < 24; k++)
      void'(send(29, 1, k, 8));
    room = receive_for(word_of(29, 1, 2), 8);
    refused = receive_for(word_of(29, 1, 23), 8);
    quiesce();
    expect_command(room, UNEXPECTED_FOUND, 0);
    expect_command(refused, POST_REFUSED, REASON_UNEXPECTED_CONTINUES);

    // After a core reset the pool gives out blocks first free, so 162 blocks of
    // receives put the next list's head on block 162. Two headers land in the
    // overflow entry at its slot 2, where the sign-off's mutant draw placed a
    // clear that acts between frames.
    reset_pulse(1, 0);
    wait_cycles(20);
    ordered = 0;
    for (int k = 0; k < 4 * 162; k++) begin
      void'(receive_for(word_of(k / 24, 5, k % 24), 10));
      wait_queues(2);
    end
    for (int k = 0; k < 3; k++)
      void'(overflow_for(word_of(31, 5, k), 1000));
    quiesce();
    for (int k = 0; k < 2; k++) begin
      item = send(31, 5, 2, 10);
      quiesce();
      expect_header(item, UNEXPECTED_LANDED, 0, 3);
    end
    finish_run();
  endtask

  // EVENTS
  task automatic test_events();
    message_item item;
    command_item found;
    start_run();

    // a long unexpected message found while it is still being written
    for (int k = 0; k < 4; k++) begin
      ordered = 1;
      void'(overflow_for(word_of(1, 0, k), 5000));
      quiesce();
      ordered = 0;
      item = send(1, 0, k, 1024);
      found = receive_for(word_of(1, 0, k), 1024);
      found.after_header = (k == 3) ? -1 : item.id;
      found.idle_before = (k == 3) ? 0 : 2 * k;
      if (k == 2)
        dma_pulse = 2;
      quiesce();
      dma_pulse = 0;
    end

    // receives of long messages with the DMA stream stalled
    ordered = 0;
    dma_low_percent = 40;
    for (int k = 0; k < 12; k++) begin
      command_item posted;
      posted = receive_for(word_of(2, 0, k), 600);
      item = send(2, 0, k, 300 + 60 * k);
      item.after_command = posted.id;
      void'(unknown_command(4'd9));
    end
    quiesce();
    dma_low_percent = 0;

    // a full event queue
    evt_force_low = 1;
    for (int k = 0; k < 40; k++) begin
      command_item posted;
      posted = receive_for(word_of(3, 0, k), 100);
      item = send(3, 0, k, 100);
      item.after_command = posted.id;
      if (k % 4 == 0)
        void'(unknown_command(4'd15));
    end
    wait_cycles(600);
    evt_force_low = 0;
    quiesce();

    // both streams stalled in turn
    for (int k = 0; k < 30; k++) begin
      command_item posted;
      posted = receive_for(word_of(4, 0, k), 200);
      item = send(4, 0, k, 200);
      item.after_command = posted.id;
    end
    dma_force_low = 1;
    wait_cycles(100);
    evt_force_low = 1;
    dma_force_low = 0;
    wait_cycles(100);
    evt_force_low = 0;
    quiesce();

    // all three lists of every context, built in turn and then used in turn
    ordered = 1;
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int k = 0; k < 5; k++)
        void'(receive_for(word_of(c, 1, k), 40));
      void'(overflow_for(word_of(c, 2, 0), 100000));
    end
    for (int c = 0; c < CONTEXTS; c++)
      for (int k = 0; k < 3; k++)
        void'(send(c, 2, 0, 20 + 40 * k));
    for (int c = CONTEXTS - 1; c >= 0; c--)
      for (int k = 0; k < 5; k++)
        void'(send(c, 1, k, 30));
    for (int c = 0; c < CONTEXTS; c++)
      for (int k = 0; k < 3; k++) begin
        found = receive_for(word_of(c, 2, 0), 200);
        found.after_header = -1;
      end
    quiesce();
    foreach (model.header_outcomes[k])
      if (k >= model.header_outcomes.size() - 8 * CONTEXTS && model.header_outcomes[k].kind == PUNT)
        fail($sformatf("header %0d of the context sweep was punted", k));
    check_state();

    // more than 2,048 punts and headers between two count reads
    ordered = 0;
    for (int k = 0; k < 2100; k++) begin
      void'(send(CONTEXTS + k % 200, 0, k, 0));
      wait_queues(4);
    end
    quiesce();

    // a refusal queued behind a long message, with the next header in flight
    events_before_stall(16);

    // Refusals queue behind a long message until the engine stops taking
    // commands, and the header after it adds a landing and a release. The
    // lengths move the message's end across the events still arriving, so that
    // the queue takes and gives an event in the same cycle with more than eight held.
    for (int length = 1216; length <= 1440; length += 32) begin
      ordered = 1;
      void'(receive_for(word_of(7, 0, length), length));
      void'(post_overflow(word_of(6, 0, length), 56'd0, random_address(), 100, 0, 80));
      quiesce();
      ordered = 0;
      void'(send(7, 0, length, length));
      for (int k = 0; k < 20; k++)
        void'(unknown_command(4'd9));
      void'(send(6, 0, length, 40));
      quiesce();
    end
    finish_run();
  endtask

  // An event that reports no data waits only for the events ahead of it, so it
  // leaves while the DMA stream is stalled ahead of a later header's writes.
  // The refusal is offered while the long message is written, and the short
  // header behind it is accepted before the refusal is reported.
  //
  // Two of the sign-off's mutants in the event wait are out of reach. A wait
  // forced on an event that reports no data (a refusal, a release or a
  // HAND_BACK_DONE) waits for the header decided last before it, whose own
  // event is ahead of it and waits for the same write. After a core reset such
  // an event carries number 0, as the first header will, but as we read the
  // RTL it reaches the output stage before that header counts as in flight.
  task automatic events_before_stall(int delay);
    message_item long_message;
    message_item later;
    command_item refused;
    longint stall_start;
    ordered = 1;
    void'(receive_for(word_of(8, 0, delay), 600));
    quiesce();
    ordered = 0;
    long_message = send(8, 0, delay, 600);
    while (!header_finished.exists(long_message.id))
      @(posedge clk);
    wait_cycles(delay);
    refused = unknown_command(4'd12);
    later = send(9, 0, delay, 10);
    later.after_command = refused.id;
    while (!header_finished.exists(later.id) || model.writes.size() > 1)
      @(posedge clk);
    dma_force_low = 1;
    stall_start = cycle;
    wait_cycles(200);
    if (model.writes.size() != 1)
      fail("scenario: the stalled header's write left before the stall");
    else if (model.events.size() != 1)
      fail($sformatf("%0d events ahead of the stalled header's still held %0d cycles into a DMA stall",
                     model.events.size() - 1, cycle - stall_start));
    dma_force_low = 0;
    quiesce();
    expect_command(refused, POST_REFUSED, REASON_OPCODE);
  endtask

  // SEQUENCE NUMBER WRAP
  // The 16-bit sequence number wraps only after 65,536 headers, about 394,000
  // cycles at the full rate, so this test has a run of its own. Zero-length
  // punts to contexts out of range keep every header at six cycles. Messages
  // land at numbers 0, 7 and 65,528 and are found later. An UNEXPECTED_FOUND
  // must leave once its message's last write has transferred, also when the
  // sequence count has come round to within a few numbers of the message's
  // own (8 short of it for the first, equal to it for the second). The model checks
  // every event's number after the wrap, and the final register reads see
  // HEADER_COUNT and PUNT_COUNT past 65,535 and RING_WPTR wrapped.
  localparam int SEQUENCE_SPAN = 65536;

  int wrap_number = 0;                    // sequence number of the next header queued

  task automatic wrap_fill(int next_number);
    while (wrap_number < next_number) begin
      void'(send(CONTEXTS + wrap_number % 200, 0, wrap_number, 0));
      wrap_number++;
      wait_queues(4);
    end
  endtask

  function automatic message_item wrap_land();
    message_item item;
    item = send(1, 0, wrap_number, 40);
    wrap_number++;
    return item;
  endfunction

  task automatic test_wrap();
    message_item landed[3];
    command_item found[3];
    int          numbers[3] = '{0, 7, SEQUENCE_SPAN - 8};
    cycle_limit = SLOT * SEQUENCE_SPAN + 20000;
    start_run();
    ordered = 1;
    foreach (numbers[i])
      void'(overflow_for(word_of(1, 0, numbers[i]), 1000));
    quiesce();

    // landings before the wrap
    ordered = 0;
    landed[0] = wrap_land();
    wrap_fill(numbers[1]);
    landed[1] = wrap_land();
    wrap_fill(numbers[2]);
    quiesce();
    ordered = 1;
    found[0] = receive_for(word_of(1, 0, numbers[0]), 40);
    quiesce();

    // across the wrap
    ordered = 0;
    landed[2] = wrap_land();
    wrap_fill(SEQUENCE_SPAN + numbers[1]);
    quiesce();
    ordered = 1;
    found[1] = receive_for(word_of(1, 0, numbers[1]), 40);
    found[2] = receive_for(word_of(1, 0, numbers[2]), 40);
    quiesce();

    foreach (landed[i]) begin
      expect_header(landed[i], UNEXPECTED_LANDED, 0, 0);
      expect_command(found[i], UNEXPECTED_FOUND, 0);
    end
    finish_run();
  endtask

  // RESETS
  task automatic background_pairs(int count);
    message_item item;
    command_item posted;
    int length;
    logic [63:0] word;
    for (int k = 0; k < count; k++) begin
      length = $urandom_range(200);
      word = word_of($urandom_range(7), 0, k);
      posted = receive_for(word, length);
      item = send_word(word, length);
      item.after_command = posted.id;
      wait_queues(4);
    end
  endtask

  task automatic test_resets();
    logic [31:0] result;
    bit error;
    bit completed;
    start_run();
    ordered = 0;
    firmware_on = 1;
    firmware_flush = 7;

    // core reset alone in mid-traffic with valid held across it
    background_pairs(40);
    for (int i = 0; i < 500 && h_state != H_OFFER; i++)
      @(posedge clk);
    fork
      reset_pulse(1, 0);
      apb_read(HEADER_COUNT, result);
    join
    background_pairs(10);
    for (int i = 0; i < 500 && !(h_state == H_OFFER && c_state == C_BEAT0); i++)
      @(posedge clk);
    reset_pulse(1, 0);
    apb_access(0, HEADER_COUNT, 0, result, error, completed, 1);
    background_pairs(30);
    quiesce();
    check_state();

    // DMA stalled through a core reset
    background_pairs(20);
    dma_force_low = 1;
    wait_cycles(40);
    reset_pulse(1, 0);
    wait_cycles(20);
    dma_force_low = 0;
    background_pairs(20);
    quiesce();

    // APB reset alone in mid-traffic
    fork
      background_pairs(60);
      begin
        apb_read(HEADER_COUNT, result);
        fork
          apb_read(PUNT_COUNT, result);
          begin
            wait_cycles(30);
            reset_pulse(0, 1);
            apb_access(0, COMMAND_COUNT, 0, result, error, completed, 1);
          end
        join
      end
    join
    quiesce();
    check_state();

    // both together
    background_pairs(20);
    fork
      reset_pulse(1, 1);
      apb_read(COMMAND_COUNT, result);
    join
    background_pairs(10);
    reset_pulse(1, 1);
    apb_access(0, RING_BASE_LO, 0, result, error, completed, 1);
    background_pairs(20);
    quiesce();

    // resets at the minimum length from random states
    for (int i = 0; i < 9; i++) begin
      dma_low_percent = $urandom_range(1) * 20;
      evt_low_percent = $urandom_range(1) * 20;
      fork
        begin
          for (int k = 0; k < 30; k++)
            random_operation(50);
        end
        begin
          wait_cycles($urandom_range(400, 50));
          fork
            reset_pulse(i % 3 != 1, i % 3 != 0);
            if ($urandom_range(1))
              apb_read(12'(4 * $urandom_range(11)), result);
          join
        end
      join
      dma_low_percent = 0;
      evt_low_percent = 0;
      quiesce();
      check_state();
    end
    finish_run();
  endtask

  // RESETS DURING REGISTER BRIDGE TRANSFERS
  task automatic bridge_case(int kind, bit write, int step);
    logic [31:0] result;
    logic [31:0] value;
    realtime first_edge;
    real offset;
    bit error;
    bit completed;
    while (configuring || apb_busy)
      @(posedge apb_pclk);
    offset = 3.7 * step;
    offset = offset - 10.0 * $floor(offset / 10.0);
    fork
      begin
        if (write)
          apb_write(RING_BASE_LO, random_word());
        else
          apb_read(HEADER_COUNT, result);
      end
      begin
        @(posedge apb_pclk);
        first_edge = $realtime;
        while ($realtime < first_edge + 10.0 * step + offset - clock_period)
          @(posedge clk);
        reset_pulse(kind != 1, kind != 0);
      end
    join
    value = random_word();
    if (write)
      apb_access(1, RING_BASE_LO, value, result, error, completed, 1);
    else
      apb_access(0, HEADER_COUNT, 0, result, error, completed, 1);
    apb_read(write ? RING_BASE_LO : HEADER_COUNT, result);
  endtask

  task automatic test_bridge();
    logic [31:0] result;
    realtime start;
    int steps;
    start_run();
    ring_reader_on = 0;
    ordered = 0;
    firmware_on = 1;
    firmware_flush = 7;

    // length of one transfer in apb_pclk cycles
    @(posedge apb_pclk);
    start = $realtime;
    apb_read(ID, result);
    steps = int'(($realtime - start) / 10.0) + 1;
    // RC reads with headers flowing, so that a repeated clear loses counts
    pairs_on = 1;
    fork
      while (pairs_on)
        background_pairs(1);
    join_none
    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step < steps; step++)
        bridge_case(kind, 0, step);
    pairs_on = 0;

    // Ring writes wait for a quiet core, because a punt may see a ring write
    // at any point of its transfer.
    quiesce();
    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step < steps; step++)
        bridge_case(kind, 1, step);
    finish_run();
  endtask

  // APB ACCESSES DURING CORE RESET
  localparam int RESET_ACCESS_LIMIT = 8;  // apb_pclk cycles for an access refused during core reset
  localparam int HANDSHAKE_STEPS = 24;     // three clk cycles apart, to past the end of an access
  localparam int HELD_MINIMUM = 1;         // stops with the access in flight acknowledged

  always @(posedge apb_pclk)
    if (checking && clock_held && !rst_n && (hdr_ready || pay_ready || cmd_ready))
      fail("hdr_ready, pay_ready or cmd_ready high while rst_n is low and clk is stopped");

  // Each access starts once the APB side sees the core in reset, and must
  // end with pslverr whether or not clk runs.
  task automatic refused_accesses();
    logic [31:0] result;
    bit error;
    bit completed;
    while ($realtime < core_fall_time + SYNC_NS)
      @(posedge apb_pclk);
    apb_wait_limit = RESET_ACCESS_LIMIT;
    apb_access(0, ID, 0, result, error, completed);
    apb_access(0, FREE_BLOCKS, 0, result, error, completed);
    apb_access(1, RING_BASE_LO, random_word(), result, error, completed);
    apb_access(0, HEADER_COUNT, 0, result, error, completed);
    apb_access(0, 12'h100, 0, result, error, completed);
    apb_wait_limit = APB_TIMEOUT;
  endtask

  // clk starts under the reset, which is held 40 ns more before it ends.
  // At power-up the outputs are unknown until the first clk edge under the
  // reset, so the port checks wait for two edges.
  task automatic restart_core(bit power_up);
    if (power_up)
      checking = 0;
    clock_held = 0;
    wait_cycles(2);
    checking = 1;
    wait_cycles(38);
    #0.3;
    rst_n = 1;
    wait_cycles(12);
    configure_ring(12 + $urandom_range(3));
  endtask

  task automatic test_apb_reset();
    logic [31:0] result;
    bit      error;
    bit      completed;
    realtime stopped;
    realtime ended;
    int      held;

    // Power-up with clk stopped. The reset pins come up high and fall 1 ps
    // later, so that their asynchronous clears see an edge.
    clock_held = 1;
    rst_n = 1;
    apb_presetn = 1;
    #0.001;
    rst_n = 0;
    apb_presetn = 0;
    #20;
    checking = 1;
    #20;
    apb_presetn = 1;
    apb_case = " after power-up with clk stopped";
    refused_accesses();
    restart_core(1);
    apb_read(ID, result);
    background_pairs(20);
    quiesce();

    // A core reset with clk stopped at a point of a running access, from its
    // setup phase to past its end, leaves the bridge anywhere in its handshake.
    // An access that ends without pslverr after clk stopped was acknowledged
    // by the core before the stop, and that acknowledge stays high until clk
    // runs again, so the refused accesses behind it start with it high.
    held = 0;
    for (int step = 0; step < HANDSHAKE_STEPS; step++) begin
      while (apb_busy || configuring)
        @(posedge apb_pclk);
      apb_case = $sformatf(" after clk stopped %0d cycles into an access", 3 * step);
      fork
        begin
          apb_access(0, step % 2 ? FREE_BLOCKS : ID, 0, result, error, completed);
          ended = $realtime;
        end
        begin
          wait (apb_psel);
          wait_cycles(3 * step);
          #0.3;
          clock_held = 1;
          rst_n = 0;
          stopped = $realtime;
        end
      join
      if (completed && !error && ended > stopped)
        held++;
      refused_accesses();
      restart_core(0);
      apb_read(ID, result);
    end
    apb_case = "";
    $display("apb_reset: reached %0d of %0d core resets with clk stopped after the core acknowledged the access in flight", held, HANDSHAKE_STEPS);
    if (held < HELD_MINIMUM)
      fail($sformatf("run did not reach its case: %0d core resets stopped clk with the access in flight acknowledged and not yet ended, at least %0d needed",
                     held, HELD_MINIMUM));
    finish_run();
  endtask

  // COMMAND FRAMES WHILE HEADERS WAIT
  localparam real FAIR_HEADER_CYCLES = 6.86;  // 21 header slots in every 24
  localparam int FAIR_HEADERS = 400;
  localparam int FAIR_POSTS_MINIMUM = 16;     // a post in every 25 header slots

  task automatic test_fairness();
    message_item items[FAIR_HEADERS];
    command_item posts[FAIR_HEADERS];
    longint earlier;
    longint first_cycle;
    longint last_cycle;
    int granted;
    real per_header;
    start_run();
    ordered = 1;

    // receives for every header, and eight unexpected messages that every post must search
    fill_receives(1, FAIR_HEADERS + 20, 0);
    void'(post_overflow(word_of(2, 0, 0), {56{1'b1}}, random_address(), 100000, 0, 0));
    for (int k = 0; k < 8; k++)
      void'(send(2, 1, k, 20));
    quiesce();

    // one-beat headers and searching posts offered together
    ordered = 0;
    earlier = headers_total;
    for (int k = 0; k < FAIR_HEADERS; k++) begin
      items[k] = send(1, 0, k, $urandom_range(32, 1));
      posts[k] = receive_for(word_of(2, 2, k), 64);
    end
    while (headers_total < earlier + FAIR_HEADERS)
      @(posedge clk);
    first_cycle = header_accept_cycle[earlier];
    last_cycle = header_accept_cycle[earlier + FAIR_HEADERS - 1];
    granted = 0;
    foreach (command_times[i])
      if (command_times[i] > first_cycle && command_times[i] < last_cycle)
        granted++;
    per_header = real'(last_cycle - first_cycle) / real'(FAIR_HEADERS - 1);
    $display("fairness: %0d headers at %0.3f cycles each, %0d posts accepted among them", FAIR_HEADERS, per_header, granted);
    if (per_header > FAIR_HEADER_CYCLES)
      fail($sformatf("headers took %0.3f cycles each with searching posts waiting, more than %0.2f", per_header, FAIR_HEADER_CYCLES));
    if (granted < FAIR_POSTS_MINIMUM)
      fail($sformatf("run did not reach its case: %0d posts accepted among %0d waiting headers, at least %0d needed", granted, FAIR_HEADERS, FAIR_POSTS_MINIMUM));
    quiesce();
    for (int k = 0; k < FAIR_HEADERS; k++) begin
      expect_header(items[k], RECEIVE_DONE, 0, 0);
      expect_command(posts[k], 0, 0);
    end
    finish_run();
  endtask

  // POSTS AT THE HEADER RATE
  // Context 3 has an overflow buffer for rank 7, which no header carries,
  // behind a receive for every header. After each header's acceptance one
  // post goes to context 4, whose lists are empty, or to context 3 itself.
  localparam int RATE_HEADERS = 300;
  localparam int RATE_SKIP = 10;          // headers before the measured ones
  localparam int RATE_POSTS_MINIMUM = RATE_HEADERS - RATE_SKIP;  // posts taken ahead of the last header

  string rate_misses = "";
  string rate_unreached = "";

  task automatic header_rate_case(int target, bit overflow);
    message_item items[RATE_HEADERS];
    command_item posts[RATE_HEADERS];
    longint earlier;
    longint last_header;
    real per_header;
    int among;
    string name;
    name = $sformatf("%0s into context %0d", overflow ? "POST_OVERFLOW" : "POST_RECEIVE", target);

    // lists
    ordered = 1;
    for (int k = 0; k < RATE_HEADERS; k++)
      void'(post_receive(word_of(3, 0, k), 56'd0, random_address(), 160 + $urandom_range(40), 16'($urandom)));
    void'(post_overflow(word_of(3, 7, 0), {24'd0, 32'hFFFF_FFFF}, random_address(), 100000, 0, 0));
    quiesce();

    // headers back to back, each followed by its post
    ordered = 0;
    earlier = headers_total;
    for (int k = 0; k < RATE_HEADERS; k++) begin
      items[k] = send(3, 0, k, $urandom_range(160));
      if (overflow)
        posts[k] = overflow_for(word_of(target, 5, k), 1000);
      else
        posts[k] = receive_for(word_of(target, 5, k), 64);
      posts[k].after_header = items[k].id;
    end
    quiesce();
    per_header = real'(header_accept_cycle[earlier + RATE_HEADERS - 1] - header_accept_cycle[earlier + RATE_SKIP])
                 / real'(RATE_HEADERS - 1 - RATE_SKIP);
    last_header = header_cycle_of[items[RATE_HEADERS - 1].id];
    among = 0;
    for (int k = 0; k < RATE_HEADERS; k++)
      if (command_cycle_of[posts[k].id] < last_header)
        among++;
    $display("header rate with a %0s after each header: %0.3f cycles a header, reached %0d of %0d posts taken among the headers",
             name, per_header, among, RATE_HEADERS);
    if (among < RATE_POSTS_MINIMUM)
      rate_unreached = $sformatf("%0s, %0d with a %0s after each", rate_unreached, among, name);
    if (per_header > 6.0)
      rate_misses = $sformatf("%0s, %0.3f with a %0s after each", rate_misses, per_header, name);
    for (int k = 0; k < RATE_HEADERS; k++) begin
      expect_header(items[k], RECEIVE_DONE, 0, 0);
      expect_command(posts[k], 0, 0);
    end
  endtask

  task automatic test_header_rate();
    start_run();
    header_rate_case(4, 0);
    reset_pulse(1, 0);
    wait_cycles(20);
    while (configuring)
      @(posedge clk);
    header_rate_case(4, 1);
    reset_pulse(1, 0);
    wait_cycles(20);
    while (configuring)
      @(posedge clk);
    header_rate_case(3, 1);
    if (rate_misses != "")
      fail($sformatf("headers took more than 6 cycles each%0s", rate_misses));
    if (rate_unreached != "")
      fail($sformatf("run did not reach its case: fewer than %0d of %0d posts taken ahead of the last header%0s",
                     RATE_POSTS_MINIMUM, RATE_HEADERS, rate_unreached));
    finish_run();
  endtask

  // SHORT READY RUNS
  // After a core reset with nothing in flight, one ready input is high one
  // cycle in two or in four, counted from 0 to 5 cycles after the reset ends.
  // A 0-byte header and an unknown command must be taken and their write and
  // events delivered within READY_RUN_LIMIT cycles of the reset's end. That
  // takes about 40 cycles (8 for the ready outputs to rise, one slot, the
  // 14-cycle latency, and up to three cycles of wait for each of the write and
  // the two events), and the limit allows for the holds that those waits add.
  localparam int READY_RUN_LIMIT = 200;

  // The case of a run is reached when its ready input was low in the last
  // cycle of every slot from the start of the pattern to the slot that took
  // the header. Offsets 0 to 5 give that alignment for both periods.
  int ready_tracing = 0;                  // 1 for dma_ready, 2 for evt_ready
  bit ready_low[longint];                 // by the cycle in which the value stands
  int ready_aligned[2][2];                // by stream and period

  always @(negedge clk)
    if (ready_tracing > 0)
      ready_low[cycle + 1] = (ready_tracing == 2) ? !evt_ready : !dma_ready;

  function automatic string ready_text(string name, int period);
    return (period > 0) ? $sformatf("%0s high one cycle in %0d", name, period) : $sformatf("%0s high", name);
  endfunction

  task automatic ready_case(bit on_events, int period, int offset);
    message_item item;
    command_item refused;
    longint released;
    longint last_cycle;
    bit done;
    bit aligned;
    quiesce();
    @(posedge clk);
    #0.3;
    rst_n = 0;
    #(RESET_NS);
    rst_n = 1;
    @(posedge clk);
    released = cycle;
    period_origin = released + offset;
    if (on_events)
      evt_period = period;
    else
      dma_period = period;
    item = send(1, 0, offset, 0);
    refused = unknown_command(4'd11);

    // The pattern drives ready from the next rising edge on, so tracing
    // starts at the second falling edge.
    ready_low.delete();
    repeat (2)
      @(negedge clk);
    ready_tracing = on_events ? 2 : 1;

    done = 0;
    while (!done && cycle - released < READY_RUN_LIMIT) begin
      @(posedge clk);
      done = header_finished.exists(item.id) && command_finished.exists(refused.id)
             && model.writes.size() == 0 && model.events.size() == 0;
    end
    ready_tracing = 0;
    if (!done)
      fail($sformatf("%0s from offset %0d after a core reset: after %0d cycles the header is %0s, the command %0s, and %0d writes and %0d events are left",
                     ready_text(on_events ? "evt_ready" : "dma_ready", period), offset, cycle - released,
                     header_finished.exists(item.id) ? "taken" : "not taken", command_finished.exists(refused.id) ? "taken" : "not taken",
                     model.writes.size(), model.events.size()));
    dma_period = 0;
    evt_period = 0;

    // low in the last cycle of every traced slot before the header's
    if (header_cycle_of.exists(item.id)) begin
      last_cycle = header_cycle_of[item.id] - 1;
      aligned = ready_low.exists(last_cycle);
      for (longint x = last_cycle; ready_low.exists(x); x -= SLOT)
        aligned &= ready_low[x];
      if (aligned)
        ready_aligned[on_events][period / 4]++;
    end
  endtask

  task automatic test_ready_runs();
    start_run();
    ordered = 0;
    for (int on_events = 0; on_events < 2; on_events++)
      for (int period = 2; period <= 4; period += 2)
        for (int offset = 0; offset < SLOT; offset++)
          ready_case(on_events, period, offset);
    $display("ready_runs: reached %0d, %0d, %0d and %0d of %0d runs each low in the last cycle of every slot (dma_ready one in 2, one in 4, evt_ready one in 2, one in 4)",
             ready_aligned[0][0], ready_aligned[0][1], ready_aligned[1][0], ready_aligned[1][1], SLOT);
    foreach (ready_aligned[stream, length])
      if (ready_aligned[stream][length] == 0)
        fail($sformatf("run did not reach its case: no run of %0s was low in the last cycle of every slot before the header was taken",
                       ready_text(stream ? "evt_ready" : "dma_ready", 2 + 2 * length)));
    wait_cycles(CLEAN_WINDOW);
    background_pairs(4);
    finish_run();
  endtask

  // Traffic of messages up to 160 bytes with the east taking one transfer in
  // two or four cycles. Draining all that the engine holds (four deliveries
  // of five beats and 16 events) at one transfer in four cycles takes 144
  // cycles, so an offered header or command must be taken within 300.
  localparam int ACCEPT_LIMIT = 300;

  bit     watching = 0;
  longint next_tag = 0;
  int     pattern_headers[2];             // by period, one in 2 or one in 4
  int     pattern_commands[2];
  int     pattern_stalls[2];
  int     pattern_index;

  always @(posedge clk)
    if (watching && (dma_period > 0 || evt_period > 0)) begin
      pattern_index = (dma_period > 0 ? dma_period : evt_period) / 4;
      if (hdr_valid && pay_valid && hdr_ready)
        pattern_headers[pattern_index]++;
      if (cmd_valid && cmd_ready)
        pattern_commands[pattern_index]++;
      if ((dma_valid && !dma_ready) || (evt_valid && !evt_ready))
        pattern_stalls[pattern_index]++;
    end

  task automatic watch_acceptance();
    longint last_taken;
    last_taken = cycle;
    while (watching) begin
      @(posedge clk);
      if ((hdr_valid && pay_valid && hdr_ready) || (cmd_valid && cmd_ready) || !((hdr_valid && pay_valid) || cmd_valid))
        last_taken = cycle;
      else if (cycle - last_taken > ACCEPT_LIMIT)
        fail($sformatf("no header or command taken for %0d cycles with one offered (%0s, %0s)",
                       cycle - last_taken, ready_text("dma_ready", dma_period), ready_text("evt_ready", evt_period)));
    end
  endtask

  task automatic short_operation();
    message_item item;
    command_item posted;
    logic [63:0] word;
    int length;
    word = word_of($urandom_range(7), $urandom_range(3), int'(next_tag++));
    length = $urandom_range(160);
    case ($urandom_range(9))
      0, 1, 2, 3, 4: begin
        posted = receive_for(word, length);
        item = send_word(word, length);
        item.after_command = posted.id;
      end
      5: begin
        posted = overflow_for(word, 2 * length);
        item = send_word(word, length);
        item.after_command = posted.id;
        posted = receive_for(word, length);
        posted.after_header = item.id;
      end
      6: void'(unknown_command(4'd9));
      7: void'(send(CONTEXTS + $urandom_range(40), 0, 0, length));
      8: void'(send_word(word, length));
      default: wait_cycles($urandom_range(6));
    endcase
    wait_queues(4);
  endtask

  task automatic test_ready_traffic();
    start_run();
    ordered = 0;
    firmware_on = 1;
    firmware_flush = 7;
    watching = 1;
    fork
      watch_acceptance();
    join_none
    for (int period = 2; period <= 4; period += 2)
      for (int offset = 0; offset < period; offset++)
        for (int streams = 1; streams <= 3; streams++) begin
          period_origin = cycle + offset;
          dma_period = streams[0] ? period : 0;
          evt_period = streams[1] ? period : 0;
          for (int i = 0; i < 6; i++)
            short_operation();
        end
    dma_period = 0;
    evt_period = 0;
    $display("ready_traffic: reached %0d headers, %0d command beats and %0d stall cycles with the east taking one transfer in 2, and %0d, %0d and %0d in 4",
             pattern_headers[0], pattern_commands[0], pattern_stalls[0], pattern_headers[1], pattern_commands[1], pattern_stalls[1]);
    for (int length = 0; length < 2; length++)
      if (pattern_headers[length] == 0 || pattern_commands[length] == 0 || pattern_stalls[length] == 0)
        fail($sformatf("run did not reach its case: with the east taking one transfer in %0d, %0d headers and %0d command beats were taken over %0d stall cycles",
                       2 + 2 * length, pattern_headers[length], pattern_commands[length], pattern_stalls[length]));
    wait_cycles(CLEAN_WINDOW);
    background_pairs(4);
    quiesce();
    watching = 0;
    finish_run();
  endtask

  // FREE_BLOCKS WHILE A CARRIED POST IS REFUSED
  // Context 5 is punted with empty lists and handed back. Headers of a
  // context out of range then take every slot, and once 22 or more of them
  // have gone, so that commands are taken again while headers wait, a header
  // of context 5 that matches nothing punts it again. The last beat of a post
  // into context 5 is offered 0 to 3 cycles after that header, so the post is
  // ordered behind it and refused. No block is taken, and FREE_BLOCKS is read
  // back to back throughout.
  //
  // A read samples the pool at one point of its transfer, so each header of
  // context 5 is placed a planned number of cycles after the start of a read,
  // and the plan steps through more than a read's length. apb_pclk edges fall
  // on only two phases of the six-cycle slot grid, so the sweep is repeated
  // after core resets one clk cycle apart, which move the grid.
  //
  // A post taken in the slot of that header is carried in its frame, since
  // context 5 has no overflow list. Only the POST_OVERFLOW cases count towards
  // CARRIED_MINIMUM.
  localparam int LEAD_FIRST = 26;         // cycles from a read's start to the header's slot
  localparam int LEAD_STEPS = 25;         // three cycles apart, over more than a read
  localparam int FILLERS_MINIMUM = 22;    // one more than the header slots that reopen the command share
  localparam int PLAN_FILLERS = FILLERS_MINIMUM - LEAD_FIRST / SLOT;  // taken before a read is picked to time the header
  localparam int CARRIED_MINIMUM = 38;    // every POST_OVERFLOW of the three sweeps

  bit     free_reading = 0;
  longint read_start = -1;
  int     gap_count[5] = '{default: 0};  // posts by cycles after their header, the last for 4 or more
  int     overflow_posts = 0;
  int     carried_posts = 0;

  always @(posedge apb_psel)
    read_start = cycle;

  task automatic free_reader();
    logic [31:0] result;
    while (free_reading)
      apb_read(FREE_BLOCKS, result);
  endtask

  function automatic longint next_slot(longint from);
    return slot_cycle + SLOT * ((from - slot_cycle + SLOT - 1) / SLOT);
  endfunction

  function automatic int logged_event(logic [3:0] kind, logic [63:0] word, logic [3:0] code);
    foreach (event_log[i])
      if (event_log[i].data[127:124] == kind && event_log[i].data[63:0] == word && event_log[i].data[123:120] == code)
        return i;
    return -1;
  endfunction

  function automatic int logged_count(logic [3:0] kind, int context_number, logic [3:0] code);
    int count;
    count = 0;
    foreach (event_log[i])
      if (event_log[i].data[127:124] == kind && event_log[i].data[63:56] == 8'(context_number) && event_log[i].data[123:120] == code)
        count++;
    return count;
  endfunction

  task automatic refused_carry(int lead, int gap, bit overflow);
    command_item back;
    command_item posted;
    message_item item;
    logic [63:0] key;
    longint      first_header;
    longint      watch_from;
    longint      slot;
    longint      next;
    longint      offset;
    int          punt_index;
    int          refused_index;

    // hand-back with no header waiting
    event_log.delete();
    back = hand_back(5, model.punt_count[5], 0);
    while (!command_finished.exists(back.id))
      @(negedge clk);

    // The queue keeps one header behind the one offered, so that every slot
    // takes one up to the slot planned for context 5. The loop runs on the
    // falling edge, after the bench has seen the rising one.
    first_header = headers_total;
    watch_from = -1;
    slot = -1;
    item = null;
    key = word_of(5, 0, 3);
    void'(send(CONTEXTS + 1, 0, 0, 0));
    while (item == null) begin
      @(negedge clk);
      if (slot < 0 && headers_total - first_header >= PLAN_FILLERS) begin
        if (watch_from < 0)
          watch_from = cycle;
        else if (read_start >= watch_from)
          slot = next_slot(read_start + lead);
      end
      if (header_queue.size() == 0 && h_state == H_OFFER) begin
        next = next_slot(cycle + 1) + SLOT;
        if (slot < 0 || next < slot)
          void'(send(CONTEXTS + 1, 0, 0, 0));
        else begin
          item = send(5, 0, 2, 0);
          if (overflow)
            posted = post_overflow(key, 56'd0, random_address(), 100, 0, 0);
          else
            posted = receive_for(key, 10);
          posted.last_at = slot + gap;
          posted.last_after = (gap == 0) ? h_item.id : item.id;
        end
      end
    end

    // Both are taken, the header in its planned slot. A post planned for
    // the header's own cycle waits only for the header before, so it would
    // pass a late one.
    while (!header_finished.exists(item.id) || !command_finished.exists(posted.id))
      @(negedge clk);
    if (header_cycle_of[item.id] != slot)
      fail($sformatf("scenario: header of context 5 accepted at cycle %0d, planned for %0d", header_cycle_of[item.id], slot));
    if (headers_total - first_header - 1 < FILLERS_MINIMUM)
      fail($sformatf("scenario: %0d headers of other contexts ahead of the header of context 5, planned %0d or more",
                     headers_total - first_header - 1, FILLERS_MINIMUM));
    offset = command_cycle_of[posted.id] - header_cycle_of[item.id];
    gap_count[(offset >= 0 && offset < 4) ? offset : 4]++;

    // refusal behind the punt
    while (model.events.size() > 0 || model.writes.size() > 0)
      @(negedge clk);
    punt_index = logged_event(PUNT, item.header[63:0], REASON_LISTS_ENDED);
    refused_index = logged_event(POST_REFUSED, key, REASON_PUNTED);
    if (overflow) begin
      overflow_posts++;
      if (offset >= 0 && offset < SLOT && punt_index >= 0 && refused_index > punt_index)
        carried_posts++;
    end
    expect_command(back, HAND_BACK_DONE, 1);
    expect_header(item, PUNT, REASON_LISTS_ENDED, 0);
    expect_command(posted, POST_REFUSED, REASON_PUNTED);
  endtask

  task automatic test_free_blocks();
    start_run();
    ordered = 0;
    ring_reader_on = 0;
    event_logging = 1;
    for (int point = 0; point < 3; point++) begin
      free_reading = 0;
      while (apb_busy || configuring)
        @(posedge apb_pclk);
      @(posedge apb_pclk);
      wait_cycles(point + 1);
      #0.3;
      rst_n = 0;
      #(RESET_NS);
      rst_n = 1;
      wait_cycles(20);
      void'(send(5, 0, 1, 0));
      quiesce();
      free_blocks_fixed = 256;
      free_reading = 1;
      fork
        free_reader();
      join_none

      // leads over a read's length, each post offset with both kinds of post
      for (int step = 0; step < LEAD_STEPS; step++)
        refused_carry(LEAD_FIRST + 3 * step, step % 4, (step / 4 + point) % 2 == 0);
    end
    free_reading = 0;
    while (apb_busy)
      @(posedge apb_pclk);
    free_blocks_fixed = -1;
    ring_reader_on = 1;
    event_logging = 0;
    $display("free_blocks: posts accepted 0, 1, 2, 3 and 4 or more cycles after their headers: %0d, %0d, %0d, %0d, %0d",
             gap_count[0], gap_count[1], gap_count[2], gap_count[3], gap_count[4]);
    $display("free_blocks: reached %0d of %0d POST_OVERFLOW posts carried in the frame of the header that punts their context",
             carried_posts, overflow_posts);
    if (carried_posts < CARRIED_MINIMUM)
      fail($sformatf("run did not reach its case: %0d of %0d POST_OVERFLOW posts were taken in the slot of the header that punts their context and refused behind its PUNT, at least %0d needed",
                     carried_posts, overflow_posts, CARRIED_MINIMUM));
    finish_run();
  endtask

  // DEPTH REFUSAL
  // Context 6 lands 24 messages, six blocks of its unexpected list. A receive
  // for message 22 is refused, since the search ends before it, and the
  // context goes to firmware, which takes message 22 in software. The posts
  // and the header that follow are refused and punted, and firmware hands the
  // context back with its unexpected list emptied. A new receive for tag 22
  // then waits for the next such message.
  task automatic test_depth_refusal();
    message_item landed[24];
    message_item punted_header;
    message_item later[3];
    command_item deep;
    command_item early[20];
    command_item stale;
    command_item back;
    command_item again[3];
    start_run();
    ordered = 1;
    event_logging = 1;

    // unexpected list past five blocks
    void'(post_overflow(word_of(6, 0, 0), {56{1'b1}}, random_address(), 100000, 0, 0));
    for (int k = 0; k < 24; k++)
      landed[k] = send(6, 1, k, 8 + k);
    quiesce();
    for (int k = 0; k < 24; k++)
      expect_header(landed[k], UNEXPECTED_LANDED, 0, 0);

    // refusal, with the context taken over by firmware
    deep = receive_for(word_of(6, 1, 22), 64);
    quiesce();
    expect_command(deep, POST_REFUSED, REASON_UNEXPECTED_CONTINUES);
    if (!model.punted[6])
      fail("scenario: context 6 not punted by the depth refusal");
    check_state();
    for (int k = 0; k < 20; k++)
      early[k] = receive_for(word_of(6, 1, k), 64);
    punted_header = send(6, 1, 30, 16);
    quiesce();
    for (int k = 0; k < 20; k++)
      expect_command(early[k], POST_REFUSED, REASON_PUNTED);
    expect_header(punted_header, PUNT, REASON_PUNTED, 0);

    // hand-back with the count before the punt, then with the current one
    stale = hand_back(6, 0, 3'b100);
    quiesce();
    back = hand_back(6, model.punt_count[6], 3'b100);
    quiesce();
    expect_command(stale, HAND_BACK_DONE, 0);
    expect_command(back, HAND_BACK_DONE, 1);
    check_state();

    // receives for tag 22 taken in posting order
    for (int k = 0; k < 3; k++)
      again[k] = receive_for(word_of(6, 1, 22), 64);
    for (int k = 0; k < 3; k++)
      later[k] = send(6, 1, 22, 10 * k);
    quiesce();
    for (int k = 0; k < 3; k++) begin
      expect_command(again[k], 0, 0);
      expect_header(later[k], RECEIVE_DONE, 0, 0);
    end
    check_state();
    event_logging = 0;
    $display("depth_refusal: reached refusals with reason 7 %0d, then refusals with reason 2 %0d and punts with reason 2 %0d, in context 6",
             logged_count(POST_REFUSED, 6, REASON_UNEXPECTED_CONTINUES), logged_count(POST_REFUSED, 6, REASON_PUNTED), logged_count(PUNT, 6, REASON_PUNTED));
    finish_run();
  endtask

  // COMMANDS BETWEEN LONG MESSAGES
  // Messages of 4,096 bytes go back to back, and each header is presented
  // during the beats of the message before it, so it waits through slots that
  // the spacing keeps it from taking. A command frame is offered after the
  // second header, and a further command behind it, at offsets across the
  // message. Every slot counts towards the 21 that follow a command frame, so
  // the further command must not wait for 21 headers. The command ahead holds
  // it for three slots of its own and 21 more (144 cycles), and the first of
  // them starts up to a slot after that command is taken, which gives the
  // limit of 150 cycles. A command with no command frame in that span is taken
  // for the next free slot. The last case repeats this with 65,535-byte
  // messages.
  localparam int STREAM_LENGTH = 4096;
  localparam int STREAM_MESSAGES = 6;
  localparam int LARGEST_LENGTH = 65535;
  localparam int LARGEST_MESSAGES = 3;
  localparam int STREAM_CASES = 8;
  localparam int HELD_LIMIT = 25 * SLOT;          // cycles after the command ahead
  localparam int FREE_LIMIT = 2 * SLOT;           // cycles after the offer
  localparam int LAST_COMMAND_DELAY = 40;         // cycles into the last message's beats
  localparam int STREAM_TIMEOUT = 10000;

  int frame_delays[STREAM_CASES] = '{0, 19, 43, 64, 88, 107, 125, 130};   // after the second header
  int held_delays[STREAM_CASES] = '{0, 7, 29, 60, 85, 111, 136, 143};     // after the command frame

  bit           early_headers = 0;
  bit           early_forced = 0;
  logic [127:0] early_header;
  longint       offer_cycle[longint];         // by command, first cycle its first beat can transfer
  string        stream_misses = "";
  string        stream_unreached = "";
  int           held_shortest = 1 << 30;
  int           held_longest = 0;

  // The driver lowers hdr_valid while a message's beats arrive. A parser with
  // the next header queued presents it at once, so that header is forced onto
  // the pins until the driver offers it with its first beat.
  always @(negedge clk) begin
    if (early_headers && h_state == H_BEATS && header_queue.size() > 0) begin
      early_header = header_queue[0].header;
      force hdr_valid = 1'b1;
      force hdr_data = early_header;
      early_forced = 1;
    end else if (early_forced) begin
      release hdr_valid;
      release hdr_data;
      early_forced = 0;
    end
    if (early_headers && c_state == C_BEAT0 && !offer_cycle.exists(c_item.id))
      offer_cycle[c_item.id] = cycle + 1;
  end

  always @(posedge clk)
    if (early_forced && hdr_ready && pay_valid)
      fail("header taken while the beats of the message before it arrive");

  task automatic stream_wait(bit header, longint id, string name);
    longint deadline;
    deadline = cycle + STREAM_TIMEOUT;
    while (header ? !header_finished.exists(id) : !command_finished.exists(id)) begin
      @(posedge clk);
      if (cycle > deadline)
        fail($sformatf("watchdog: %0s not taken within %0d cycles", name, STREAM_TIMEOUT));
    end
  endtask

  function automatic longint command_taken(command_item item);
    return command_times[command_number_of[item.id]];
  endfunction

  function automatic longint header_taken(message_item item);
    return header_times[header_number_of[item.id]];
  endfunction

  // Any command ahead may have taken a frame, so it holds this one unless it
  // was taken long enough before the offer.
  task automatic check_wait(command_item item, string name, int index);
    longint taken;
    longint ahead;
    longint limit;
    taken = command_taken(item);
    ahead = command_times[command_number_of[item.id] - 1];
    limit = offer_cycle[item.id] + FREE_LIMIT + item.beats - 1;
    if (ahead + HELD_LIMIT > limit)
      limit = ahead + HELD_LIMIT;
    if (taken > limit)
      stream_misses = $sformatf("%0s\n  case %0d: %0s offered at cycle %0d, taken at %0d, %0d cycles after the command ahead (limit %0d)",
                                stream_misses, index, name, offer_cycle[item.id], taken, taken - ahead, limit);
  endtask

  task automatic stream_case(int index, int length, int messages, int frame_delay, int held_delay);
    message_item items[];
    command_item frame;
    command_item held;
    command_item last;
    longint frame_taken;
    longint held_taken;
    int tag;
    int between;

    // receives for the messages
    ordered = 1;
    tag = STREAM_MESSAGES * index;
    for (int k = 0; k < messages; k++)
      void'(receive_for(word_of(7, 0, tag + k), length));
    quiesce();

    // messages back to back
    ordered = 0;
    early_headers = 1;
    items = new[messages];
    for (int k = 0; k < messages; k++)
      items[k] = send(7, 0, tag + k, length);

    // command frame, then a command behind it
    stream_wait(1, items[1].id, "second long header");
    wait_cycles(frame_delay);
    if (index % 2 == 0)
      frame = hand_back(9, 0, 3'b111);
    else
      frame = receive_for(word_of(2, 1, index), 64);
    if (index % 4 < 2)
      held = hand_back(10, 0, 3'b000);
    else
      held = unknown_command(4'(12 + index % 4));
    held.idle_before = held_delay;
    stream_wait(0, held.id, "command behind the command frame");

    // command in the last message's beats, with no header behind it
    stream_wait(1, items[messages - 1].id, "last long header");
    wait_cycles(LAST_COMMAND_DELAY);
    last = unknown_command(4'd0);
    stream_wait(0, last.id, "command in the last message's beats");
    early_headers = 0;
    quiesce();

    // waits
    check_wait(frame, "command frame", index);
    check_wait(held, "command behind it", index);
    check_wait(last, "command in the last message", index);
    frame_taken = command_taken(frame);
    held_taken = command_taken(held);
    if (offer_cycle[held.id] >= header_taken(items[messages - 1]))
      stream_unreached = $sformatf("%0s\n  case %0d: command offered at cycle %0d, after the last long header at %0d",
                                   stream_unreached, index, offer_cycle[held.id], header_taken(items[messages - 1]));
    if (held_taken - frame_taken < held_shortest)
      held_shortest = int'(held_taken - frame_taken);
    if (held_taken - frame_taken > held_longest)
      held_longest = int'(held_taken - frame_taken);
    between = 0;
    foreach (items[k])
      if (header_taken(items[k]) > frame_taken && header_taken(items[k]) < held_taken)
        between++;
    $display("long_messages case %0d: frame offered %0d cycles after the second header, waited %0d; next command offered %0d cycles after it, waited %0d, taken %0d cycles after the frame with %0d headers between; last command waited %0d",
             index, offer_cycle[frame.id] - header_taken(items[1]), frame_taken - offer_cycle[frame.id],
             offer_cycle[held.id] - frame_taken, held_taken - offer_cycle[held.id], held_taken - frame_taken, between,
             command_taken(last) - offer_cycle[last.id]);

    // outcomes
    foreach (items[k])
      expect_header(items[k], RECEIVE_DONE, 0, 0);
    expect_command(frame, (index % 2 == 0) ? HAND_BACK_DONE : UNEXPECTED_FOUND, 0);
    if (index % 4 < 2)
      expect_command(held, HAND_BACK_DONE, 0);
    else
      expect_command(held, POST_REFUSED, REASON_OPCODE);
    expect_command(last, POST_REFUSED, REASON_OPCODE);
  endtask

  task automatic test_long_messages();
    start_run();
    cycle_limit = 30000;

    // unexpected messages for the searching posts
    ordered = 1;
    void'(post_overflow(word_of(2, 0, 0), {56{1'b1}}, random_address(), 100000, 0, 0));
    for (int k = 0; k < STREAM_CASES; k++)
      void'(send(2, 1, k, 20));
    quiesce();

    for (int index = 0; index < STREAM_CASES; index++)
      stream_case(index, STREAM_LENGTH, STREAM_MESSAGES, frame_delays[index], held_delays[index]);
    stream_case(STREAM_CASES, LARGEST_LENGTH, LARGEST_MESSAGES, 1000, 70);
    $display("long_messages: commands behind a command frame taken %0d to %0d cycles after it, limit %0d", held_shortest, held_longest, HELD_LIMIT);
    if (stream_misses != "")
      fail($sformatf("commands waited too long between long messages:%0s", stream_misses));
    if (stream_unreached != "")
      fail($sformatf("run did not reach its case, a command behind the frame offered while long headers wait:%0s", stream_unreached));
    finish_run();
  endtask

  // SELECT MASK
  // A receive consumed, or an overflow entry released, at the given position
  // by the header one frame ahead. The header behind has the same match word
  // and must take the next position.
  task automatic masked_pair(int c, int position, bit overflow);
    message_item first;
    message_item second;
    longint      earlier;
    logic [3:0]  kind;

    // lists
    kind = overflow ? UNEXPECTED_LANDED : RECEIVE_DONE;
    for (int i = 1; i < position; i++)
      if (overflow)
        void'(overflow_for(word_of(c, 0, 100 + i), 100000));
      else
        void'(receive_for(word_of(c, 0, 100 + i), 64));
    if (overflow) begin
      void'(post_overflow(word_of(c, 0, 7777), 56'd0, random_address(), 100, 0, 60));   // released by 50 bytes
      void'(post_overflow(word_of(c, 0, 7777), 56'd0, random_address(), 1000, 0, 0));
    end else begin
      void'(receive_for(word_of(c, 0, 7777), 50));
      void'(receive_for(word_of(c, 0, 7777), 50));
    end
    quiesce();

    // consecutive frames
    earlier = headers_total;
    first = send(c, 0, 7777, 50);
    second = send(c, 0, 7777, 40);
    quiesce();
    expect_next_frame(earlier);
    expect_header(first, kind, 0, position);
    if (overflow && !model.header_outcomes[header_number_of[first.id]].released)
      fail($sformatf("scenario: header %0d left its overflow entry live", first.id));
    if (position < 20)
      expect_header(second, kind, 0, position + 1);
    else
      expect_header(second, PUNT, REASON_CHAIN_CONTINUES, 0);

    // A hand-back takes effect only on a punted context, so a header that
    // matches nothing punts it first, and the flush then empties its lists.
    if (!model.punted[c]) begin
      void'(send(c, 0, 9999, 8));
      quiesce();
    end
    void'(hand_back(c, model.punt_count[c], 7));
    quiesce();
    if (model.punted[c])
      fail($sformatf("scenario: context %0d still punted after its hand-back", c));
  endtask

  task automatic test_select_mask();
    cycle_limit = 20000;
    start_run();
    ordered = 1;

    // every position of the walk, in both lists
    for (int position = 1; position <= 20; position++) begin
      masked_pair(position, position, 0);
      masked_pair(CONTEXTS - position, position, 1);
    end
    expect_free(BLOCKS);
    check_state();
    finish_run();
  endtask

  // RECEIVES BESIDE A LANDING HEADER
  // Context 12 has a catch-all overflow buffer, so each of its headers that
  // misses the priority list lands. A lead header of the context is followed
  // by two more in the next two slots, and the last beat of a POST_RECEIVE
  // into the context is offered at a planned offset from the lead header's
  // acceptance, either long after its first beat or right behind it. The key
  // matches the lead header exactly, through a rank or a tag ignore mask, or
  // not at all, and a receive that matches nothing is later taken by a header
  // of its own key.
  //
  // Every case starts with the unexpected list of the context empty. Fillers
  // then land until its block is full, and a receive for every message left
  // empties it again, since only a search that consumes a full block's last
  // entry returns the block.
  //
  // A post offered where cmd_ready is low goes at a later offset, so cases
  // are counted by the offset at which the post was taken. Every offset in
  // the range at which some post was taken must be reached with each key and
  // both beat timings, and so must the lead header's own cycle and the fourth
  // cycle of each slot.
  localparam int BESIDE_CONTEXT = 12;
  localparam int BESIDE_OFFERED = -8;            // first offset offered
  localparam int BESIDE_FIRST = -6;              // offsets counted, from the lead header's acceptance
  localparam int BESIDE_LAST = 15;
  localparam int BESIDE_OFFSETS = BESIDE_LAST - BESIDE_FIRST + 1;
  localparam int BESIDE_LEAD = 16;               // cycles from planning to the lead header's slot
  localparam int BESIDE_REOPEN = 24 * SLOT;      // cycles after the last command

  string beside_kinds[4] = '{"exact key", "rank ignored", "tag ignored", "no match"};
  bit    beside_reached[BESIDE_OFFSETS][4][2];
  int    beside_taken[BESIDE_OFFSETS];
  int    beside_cases = 0;
  int    beside_fillers = 0;
  int    beside_found = 0;
  int    beside_posted = 0;

  task automatic beside_case(int offset, int kind, bit split);
    message_item lead;
    message_item last_header;
    message_item late;
    command_item posted;
    logic [63:0] word;
    logic [63:0] key;
    logic [55:0] mask;
    logic [63:0] left[$];
    longint      slot;
    longint      actual;
    int          list;
    int          b;
    int          pad;

    // Headers that wait keep every command out for 21 slots after a command
    // frame, so the case starts only once the cleanup posts are that far behind.
    while (cycle < command_times[command_times.size() - 1] + BESIDE_REOPEN)
      @(posedge clk);

    // keys
    word = word_of(BESIDE_CONTEXT, 1, 32'h0100_0000 + beside_cases);
    key = word;
    mask = 56'd0;
    case (kind)
      1: begin
        key[55:32] ^= 24'(1 << $urandom_range(23));
        mask = {24'hFF_FFFF, 32'd0};
      end
      2: begin
        key[31:0] ^= 32'(1 << $urandom_range(31));
        mask = {24'd0, 32'hFFFF_FFFF};
      end
      3: if (offset & 1) begin
        key[31:0] ^= 32'(1 << $urandom_range(23));
        mask = {24'hFF_FFFF, 32'd0};
      end else
        key[55:32] ^= 24'(1 << $urandom_range(23));
      default: ;
    endcase

    // lead header offered one cycle ahead of its slot, the post timed against it
    @(negedge clk);
    slot = next_slot(cycle + BESIDE_LEAD);
    lead = send_word(word, $urandom_range(96, 1));
    lead.idle_before = int'(slot - cycle) - 3;
    void'(send(BESIDE_CONTEXT, 2, 32'h0200_0000 + 2 * beside_cases, $urandom_range(96)));
    last_header = send(BESIDE_CONTEXT, 2, 32'h0200_0001 + 2 * beside_cases, $urandom_range(96));
    posted = post_receive(key, mask, random_address(), $urandom_range(128), 16'($urandom));
    posted.last_at = slot + offset;
    posted.last_after = (offset > 0) ? lead.id : -1;
    if (!split)
      posted.idle_before = int'(slot - cycle) + offset - 3;
    beside_cases++;
    while (!header_finished.exists(last_header.id) || !command_finished.exists(posted.id))
      @(negedge clk);

    actual = command_cycle_of[posted.id] - header_cycle_of[lead.id];
    if (actual >= BESIDE_FIRST && actual <= BESIDE_LAST) begin
      beside_reached[actual - BESIDE_FIRST][kind][split] = 1;
      beside_taken[actual - BESIDE_FIRST]++;
    end
    if (kind < 3 && actual >= 0) begin
      expect_header(lead, UNEXPECTED_LANDED, 0, 0);
      expect_command(posted, UNEXPECTED_FOUND, 0);
      beside_found++;
    end else begin
      expect_header(lead, (kind < 3) ? RECEIVE_DONE : UNEXPECTED_LANDED, 0, 0);
      expect_command(posted, 0, 0);
      beside_posted++;
    end

    // fillers up to a whole block, and a header for a receive that missed
    list = model.list_index(BESIDE_CONTEXT, UNEXPECTED_LIST);
    pad = (4 - model.list_length(BESIDE_CONTEXT, UNEXPECTED_LIST) % 4) % 4;
    for (int k = 0; k < pad; k++)
      last_header = send(BESIDE_CONTEXT, 3, 32'h0300_0000 + beside_fillers++, $urandom_range(96));
    late = null;
    if (kind == 3) begin
      late = send_word(key, $urandom_range(96));
      last_header = late;
    end
    while (!header_finished.exists(last_header.id))
      @(negedge clk);
    if (late != null)
      expect_header(late, RECEIVE_DONE, 0, 0);

    // one receive for each message left, posted once the fillers are taken
    b = model.head[list];
    while (b >= 0) begin
      for (int p = 0; p < model.fill[b]; p++)
        if (model.live[b][p])
          left.push_back(model.entries[b][p].key);
      b = model.next_block[b];
    end
    foreach (left[i])
      void'(post_receive(left[i], 56'd0, random_address(), $urandom_range(128), 16'($urandom)));
    quiesce();
    if (model.head[list] >= 0)
      fail($sformatf("scenario: unexpected list of context %0d not emptied after case %0d", BESIDE_CONTEXT, beside_cases - 1));
  endtask

  task automatic test_post_beside_header();
    string missing;
    string idle;
    int counted;
    int reached;
    start_run();
    cycle_limit = 90000;
    foreach (beside_reached[i, j, k])
      beside_reached[i][j][k] = 0;
    foreach (beside_taken[i])
      beside_taken[i] = 0;
    ordered = 1;
    void'(post_overflow(word_of(BESIDE_CONTEXT, 0, 0), {56{1'b1}}, random_address(), 1000000, 0, 0));
    quiesce();

    ordered = 0;
    for (int offset = BESIDE_OFFERED; offset <= BESIDE_LAST; offset++) begin
      for (int kind = 0; kind < 4; kind++)
        for (int split = 0; split < 2; split++)
          beside_case(offset, kind, split);
      apb_quiet_read(FREE_BLOCKS);
    end

    // reach
    missing = "";
    idle = "";
    counted = 0;
    reached = 0;
    for (int offset = BESIDE_FIRST; offset <= BESIDE_LAST; offset++) begin
      if (beside_taken[offset - BESIDE_FIRST] == 0)
        idle = $sformatf("%0s %0d", idle, offset);
      if (beside_taken[offset - BESIDE_FIRST] == 0 && offset % SLOT != 0 && (offset - 3) % SLOT != 0)
        continue;
      for (int kind = 0; kind < 4; kind++)
        for (int split = 0; split < 2; split++) begin
          counted++;
          if (beside_reached[offset - BESIDE_FIRST][kind][split])
            reached++;
          else
            missing = $sformatf("%0s\n  offset %0d, %0s, %0s", missing, offset, beside_kinds[kind], split ? "split beats" : "beats back to back");
        end
    end
    $display("post_beside_header: %0d cases, %0d receives found their message and %0d were posted; reached %0d of %0d offset, key and timing cases from %0d to %0d; no post taken at offsets%0s",
             beside_cases, beside_found, beside_posted, reached, counted, BESIDE_FIRST, BESIDE_LAST, (idle == "") ? " (none)" : idle);
    if (missing != "")
      fail($sformatf("run did not reach its case, receives not taken at these offsets from the lead header:%0s", missing));
    finish_run();
  endtask

  // CARRIED POSTS BESIDE A HEADER OF THEIR CONTEXT
  // A post carried in the frame of a header of its own context is appended
  // in that frame's write cycles while the header empties or punts the same
  // lists. Three families of cases are run:
  //
  // - The header consumes the last live receive of a full priority tail
  //   block, which is released, and a carried POST_RECEIVE needs a new block.
  // - The header lands in the last live entry of a full overflow tail block
  //   and releases it by its minimum free space, and a carried POST_OVERFLOW
  //   needs a new block behind it.
  // - The header is punted and a carried post of its context that needs a
  //   new block is refused behind it.
  //
  // With blocks ahead of the tail, a header of the context one slot earlier
  // takes the last live entry of the first of them. A consumed receive lets
  // that header release them, while a buffer released by its minimum free
  // space leaves them for the case header's search to release. A case is
  // reached when the post's last beat transfers in one of the first three
  // cycles of the header's slot and the header offered behind it is taken
  // in the next slot, so the post took no frame.
  localparam int CARRY_LEAD = 16;                // cycles from planning to the first header's slot
  localparam int CARRY_REOPEN = 24 * SLOT;       // cycles after the last command
  localparam int CARRY_LIVE_TAG = 7777;
  localparam int CARRY_POST_TAG = 8888;
  localparam int CARRY_MISS_TAG = 4444;

  string carry_families[3] = '{"priority tail emptied", "overflow tail emptied", "header punted"};
  int    carry_cases[3] = '{default: 0};
  int    carry_reached[3] = '{default: 0};
  int    carry_offsets[3] = '{default: 0};
  int    carry_total = 0;
  string carry_missed = "";

  function automatic int carry_context();
    return 1 + carry_total % (CONTEXTS - 1);
  endfunction

  // The headers go in consecutive slots, the case header after the one
  // ahead if there is one, then a header of a context out of range.
  task automatic carry_frame(int family, string name, bit frame_ahead, logic [63:0] ahead_word, logic [63:0] word,
                             logic [127:0] first, logic [127:0] second,
                             output message_item ahead, output message_item item, output command_item posted);
    message_item follower;
    longint      slot;
    longint      actual;
    string       miss;

    if (command_times.size() > 0)
      while (cycle < command_times[command_times.size() - 1] + CARRY_REOPEN)
        @(posedge clk);

    // headers and post
    ordered = 0;
    @(negedge clk);
    slot = next_slot(cycle + CARRY_LEAD);
    ahead = null;
    if (frame_ahead) begin
      ahead = send_word(ahead_word, 50);
      ahead.idle_before = int'(slot - cycle) - 3;
      slot += SLOT;
    end
    item = send_word(word, 50);
    if (!frame_ahead)
      item.idle_before = int'(slot - cycle) - 3;
    follower = send(CONTEXTS + 1, 0, carry_total, 0);
    posted = command(first, second, 2);
    posted.last_at = slot + carry_total % 3;
    posted.last_after = (carry_total % 3 > 0) ? item.id : -1;
    while (!header_finished.exists(follower.id) || !command_finished.exists(posted.id))
      @(negedge clk);
    ordered = 1;

    // reach
    miss = "";
    actual = command_cycle_of[posted.id] - header_cycle_of[item.id];
    if (header_cycle_of[item.id] != slot)
      miss = $sformatf("header taken at cycle %0d, planned %0d", header_cycle_of[item.id], slot);
    else if (frame_ahead && header_cycle_of[ahead.id] != slot - SLOT)
      miss = $sformatf("header ahead taken %0d cycles before the case header", slot - header_cycle_of[ahead.id]);
    else if (actual < 0 || actual > 2)
      miss = $sformatf("last beat of the post %0d cycles after the header", actual);
    else if (header_cycle_of[follower.id] != slot + SLOT)
      miss = $sformatf("header behind taken %0d cycles after the case header, so the post took a frame", header_cycle_of[follower.id] - slot);
    carry_cases[family]++;
    carry_total++;
    if (miss == "") begin
      carry_reached[family]++;
      carry_offsets[actual]++;
    end else
      carry_missed = $sformatf("%0s\n  %0s, %0s: %0s", carry_missed, carry_families[family], name, miss);
  endtask

  function automatic logic [127:0] carry_first(logic [3:0] opcode, logic [63:0] key);
    return {opcode, 4'($urandom), 56'd0, key};
  endfunction

  task automatic carry_clean(int c, int free_before);
    message_item missed;
    command_item back;
    if (!model.punted[c]) begin
      missed = send(c, 0, CARRY_MISS_TAG, 0);
      quiesce();
      expect_header(missed, PUNT, REASON_LISTS_ENDED, 0);
    end
    expect_free(free_before);
    back = hand_back(c, model.punt_count[c], 7);
    expect_free(BLOCKS);
    expect_command(back, HAND_BACK_DONE, 1);
  endtask

  // PRIORITY TAIL EMPTIED
  task automatic emptied_priority(int ahead, int live_slot, bit overflow);
    message_item killer;
    message_item item;
    message_item found;
    message_item later;
    command_item posted;
    logic [63:0] next_key;
    logic [63:0] last_key;
    int          c;
    string       name;
    c = carry_context();
    name = $sformatf("context %0d, %0d blocks ahead, live slot %0d, %0s overflow buffer", c, ahead, live_slot, overflow ? "with" : "no");

    // lists
    ordered = 1;
    for (int b = 0; b < ahead; b++)
      for (int p = 0; p < 4; p++)
        void'(receive_for(word_of(c, 1 + b, p), 64));
    for (int p = 0; p < 4; p++)
      void'(receive_for(word_of(c, 0, (p == live_slot) ? CARRY_LIVE_TAG : p), 64));
    if (overflow)
      void'(post_overflow(word_of(c, 9, 0), 56'd0, random_address(), 100000, 0, 0));

    // every receive consumed but the tail's live one and the last of the first block
    for (int b = 0; b < ahead; b++)
      for (int p = 0; p < 4; p++)
        if (b > 0 || p < 3)
          void'(send(c, 1 + b, p, 20));
    for (int p = 0; p < 4; p++)
      if (p != live_slot)
        void'(send(c, 0, p, 20));
    quiesce();

    // case frame
    next_key = word_of(c, 0, CARRY_POST_TAG);
    carry_frame(0, name, ahead > 0, word_of(c, 1, 3), word_of(c, 0, CARRY_LIVE_TAG),
                carry_first(POST_RECEIVE, next_key), {16'($urandom), 24'd0, 24'(100), random_address()},
                killer, item, posted);
    quiesce();
    if (ahead > 0)
      expect_header(killer, RECEIVE_DONE, 0, 4);
    expect_header(item, RECEIVE_DONE, 0, live_slot + 1);
    expect_command(posted, 0, 0);
    expect_free(BLOCKS - 1 - overflow);

    // new receive in a block of its own
    last_key = word_of(c, 0, CARRY_POST_TAG + 1);
    found = send_word(next_key, 40);
    void'(receive_for(last_key, 64));
    later = send_word(last_key, 40);
    quiesce();
    expect_header(found, RECEIVE_DONE, 0, 1);
    expect_header(later, RECEIVE_DONE, 0, 2);
    carry_clean(c, BLOCKS - 1 - overflow);
  endtask

  // OVERFLOW TAIL EMPTIED
  // Every overflow buffer holds 100 bytes with a minimum free space of 60,
  // so a 50-byte landing releases it.
  task automatic emptied_overflow(int ahead, int live_slot);
    message_item killer;
    message_item item;
    message_item found;
    message_item again;
    command_item posted;
    logic [63:0] next_key;
    int          c;
    int          landed;
    string       name;
    c = carry_context();
    name = $sformatf("context %0d, %0d blocks ahead, live slot %0d", c, ahead, live_slot);

    // lists
    ordered = 1;
    for (int b = 0; b < ahead; b++)
      for (int p = 0; p < 4; p++)
        void'(post_overflow(word_of(c, 1 + b, p), 56'd0, random_address(), 100, 0, 60));
    for (int p = 0; p < 4; p++)
      void'(post_overflow(word_of(c, 0, (p == live_slot) ? CARRY_LIVE_TAG : p), 56'd0, random_address(), 100, 0, 60));

    // every buffer released but the tail's live one and the last of the first block
    for (int b = 0; b < ahead; b++)
      for (int p = 0; p < 4; p++)
        if (b > 0 || p < 3)
          void'(send(c, 1 + b, p, 50));
    for (int p = 0; p < 4; p++)
      if (p != live_slot)
        void'(send(c, 0, p, 50));
    quiesce();

    // case frame
    next_key = word_of(c, 0, CARRY_POST_TAG);
    carry_frame(1, name, ahead > 0, word_of(c, 1, 3), word_of(c, 0, CARRY_LIVE_TAG),
                carry_first(POST_OVERFLOW, next_key), {16'd0, 24'd0, 24'(100000), random_address()},
                killer, item, posted);
    quiesce();
    if (ahead > 0)
      expect_header(killer, UNEXPECTED_LANDED, 0, 4);
    expect_header(item, UNEXPECTED_LANDED, 0, 4 * ahead + live_slot + 1);
    if (!model.header_outcomes[header_number_of[item.id]].released)
      fail($sformatf("scenario: header %0d left its overflow entry live", item.id));
    expect_command(posted, 0, 0);

    // The emptied tail stays in the list until the next search reads it.
    landed = 4 * ahead + 4;
    expect_free(BLOCKS - 2 - (landed + 3) / 4);
    found = send_word(next_key, 40);
    again = send_word(next_key, 40);
    quiesce();
    expect_header(found, UNEXPECTED_LANDED, 0, 5);
    expect_header(again, UNEXPECTED_LANDED, 0, 1);
    landed += 2;
    carry_clean(c, BLOCKS - 1 - (landed + 3) / 4);
  endtask

  // HEADER PUNTED
  // The target list is empty or has one full block of live entries. With
  // the context already punted the header is punted without a search.
  task automatic punted_carry(bit overflow, bit full, bit already);
    message_item unused;
    message_item item;
    message_item fresh;
    message_item refused;
    command_item posted;
    command_item back;
    logic [63:0] key;
    logic [63:0] fresh_key;
    logic [3:0]  kind;
    int          c;
    int          free_before;
    string       name;
    c = carry_context();
    name = $sformatf("context %0d, %0s into %0s list, %0s", c, overflow ? "POST_OVERFLOW" : "POST_RECEIVE",
                     full ? "a full" : "an empty", already ? "context punted" : "lists ended");

    // lists
    ordered = 1;
    if (full)
      for (int p = 0; p < 4; p++)
        if (overflow)
          void'(post_overflow(word_of(c, 1, p), 56'd0, random_address(), 100000, 0, 0));
        else
          void'(receive_for(word_of(c, 1, p), 64));
    if (already)
      void'(send(c, 0, CARRY_MISS_TAG, 0));
    quiesce();
    free_before = model.free_blocks();

    // case frame, FREE_BLOCKS read throughout
    free_blocks_fixed = free_before;
    free_reading = 1;
    fork
      free_reader();
    join_none
    key = word_of(c, 2, 7);
    carry_frame(2, name, 0, '0, word_of(c, 0, 6666),
                carry_first(overflow ? POST_OVERFLOW : POST_RECEIVE, key), {16'($urandom), 24'd0, 24'(100000), random_address()},
                unused, item, posted);
    quiesce();
    free_reading = 0;
    while (apb_busy)
      @(posedge apb_pclk);
    free_blocks_fixed = -1;
    expect_header(item, PUNT, already ? REASON_PUNTED : REASON_LISTS_ENDED, 0);
    expect_command(posted, POST_REFUSED, REASON_PUNTED);
    expect_free(free_before);

    // after the hand-back a fresh entry takes the place the post would have taken
    kind = overflow ? UNEXPECTED_LANDED : RECEIVE_DONE;
    fresh_key = word_of(c, 2, 8);
    back = hand_back(c, model.punt_count[c], 0);
    if (overflow)
      void'(post_overflow(fresh_key, 56'd0, random_address(), 100000, 0, 0));
    else
      void'(receive_for(fresh_key, 64));
    fresh = send_word(fresh_key, 40);
    refused = send_word(key, 40);
    quiesce();
    expect_command(back, HAND_BACK_DONE, 1);
    expect_header(fresh, kind, 0, full ? 5 : 1);
    expect_header(refused, PUNT, REASON_LISTS_ENDED, 0);
    carry_clean(c, BLOCKS - (full ? 2 : 1) - overflow);
  endtask

  task automatic test_carried_beside_header();
    string summary;
    int    all_cases;
    int    all_reached;
    cycle_limit = 60000;
    start_run();
    ordered = 1;

    for (int ahead = 0; ahead < 3; ahead++)
      for (int live_slot = 0; live_slot < 4; live_slot++)
        for (int overflow = 0; overflow < 2; overflow++)
          emptied_priority(ahead, live_slot, overflow);
    for (int ahead = 0; ahead < 3; ahead++)
      for (int live_slot = 0; live_slot < 4; live_slot++)
        emptied_overflow(ahead, live_slot);
    for (int overflow = 0; overflow < 2; overflow++)
      for (int full = 0; full < 2; full++)
        for (int already = 0; already < 2; already++)
          punted_carry(overflow, full, already);

    // reach
    summary = "";
    all_cases = 0;
    all_reached = 0;
    for (int f = 0; f < 3; f++) begin
      summary = $sformatf("%0s%0s%0s %0d of %0d", summary, (f > 0) ? ", " : "", carry_families[f], carry_reached[f], carry_cases[f]);
      all_cases += carry_cases[f];
      all_reached += carry_reached[f];
    end
    $display("carried_beside_header: reached %0d of %0d cases (%0s); posts taken 0, 1 and 2 cycles into the header's slot: %0d, %0d, %0d",
             all_reached, all_cases, summary, carry_offsets[0], carry_offsets[1], carry_offsets[2]);
    if (carry_missed != "")
      fail($sformatf("run did not reach its case, posts not carried in the frame of their header:%0s", carry_missed));
    finish_run();
  endtask

  // POSTS BESIDE LANDING HEADERS
  // Every header of context 16 lands in one overflow buffer, which it hits at
  // the first position searched. One post into context 17 goes with each
  // header, its last beat in the header's acceptance cycle or three cycles
  // later. The list that the posts extend already holds 0 to 3 entries, so
  // the post's position in its block takes each alignment against the append
  // of the header one slot ahead. A lead header starts the appends, so with a
  // list that starts empty the first post falls on the position where that
  // append would go and moves it one position on, and the alignment stays
  // at 3 from then on.
  //
  // In the ordering cases only four headers have a post, each followed by a
  // header of the post's key. They are 30 slots apart, so a post that takes
  // a frame of its own cannot hold back the next one, and the slot ahead of
  // each post carries no command, so its last beat can meet offset 0.
  localparam int LANDING_SOURCE = 16;
  localparam int LANDING_TARGET = 17;
  localparam int LANDING_RANK = 3;
  localparam int LANDING_POST_RANK = 5;
  localparam int LANDING_FILLER_RANK = 9;
  localparam int LANDING_HEADERS = 200;
  localparam int LANDING_SKIP = 10;              // headers before the measured ones
  localparam int LANDING_POSTS_MINIMUM = 190;    // posts taken ahead of the last header
  localparam int LANDING_ORDER_HEADERS = 100;
  localparam int LANDING_REOPEN = 24 * SLOT;     // cycles after the last command
  localparam int LANDING_BUFFER = 100;           // released by a 50-byte landing
  localparam int LANDING_MIN_FREE = 60;
  localparam int LANDING_RECEIVE = 200;

  int          landing_checked[4] = '{8, 37, 66, 95};  // one of each append position
  message_item landing_items[$];                     // lead header first
  command_item landing_posts[$];
  int          landing_header_of[$];                 // index in landing_items of each post's header
  int          landing_append[longint];              // append position by acceptance cycle
  bit          landing_reached[2][2][4];             // kind, ordering case, alignment
  string       landing_misses = "";

  function automatic string landing_kind(bit overflow);
    return overflow ? "POST_OVERFLOW" : "POST_RECEIVE";
  endfunction

  function automatic command_item landing_post(bit overflow, logic [63:0] key);
    if (overflow)
      return post_overflow(key, 56'd0, random_address(), LANDING_BUFFER, 0, LANDING_MIN_FREE);
    return post_receive(key, 56'd0, random_address(), LANDING_RECEIVE, 16'($urandom));
  endfunction

  task automatic landing_restart();
    reset_pulse(1, 0);
    wait_cycles(20);
    while (configuring)
      @(posedge clk);
  endtask

  task automatic landing_lists(bit overflow, int fill);
    ordered = 1;
    void'(post_overflow(word_of(LANDING_SOURCE, LANDING_RANK, 0), {24'd0, 32'hFFFF_FFFF}, random_address(), 24'hFF_FFFF, 0, 64));
    for (int i = 0; i < fill; i++)
      void'(landing_post(overflow, word_of(LANDING_TARGET, LANDING_FILLER_RANK, i)));
    quiesce();
    while (cycle < command_times[command_times.size() - 1] + LANDING_REOPEN)
      @(posedge clk);
  endtask

  // Offset 0 is planned one slot after the header ahead, because the last
  // beat must already be on the pins when the post's own header is taken.
  task automatic landing_timing(int offset);
    message_item base;
    foreach (landing_posts[k]) begin
      base = landing_items[landing_header_of[k] - ((offset == 0) ? 1 : 0)];
      while (!header_cycle_of.exists(base.id))
        @(negedge clk);
      landing_posts[k].last_at = header_cycle_of[base.id] + ((offset == 0) ? SLOT : offset);
    end
  endtask

  task automatic landing_offer(bit overflow, int offset, int headers, bit ordering);
    message_item item;
    command_item posted;
    int          checked;

    landing_items.delete();
    landing_posts.delete();
    landing_header_of.delete();
    ordered = 0;
    landing_items.push_back(send(LANDING_SOURCE, LANDING_RANK, 32'hFFFF_0000, $urandom_range(160)));
    checked = 0;
    for (int k = 0; k < headers; k++) begin
      landing_items.push_back(send(LANDING_SOURCE, LANDING_RANK, k, $urandom_range(160)));
      if (ordering && (checked == 4 || k != landing_checked[checked]))
        continue;
      posted = landing_post(overflow, word_of(LANDING_TARGET, LANDING_POST_RANK, k));
      posted.last_at = FOREVER;
      landing_posts.push_back(posted);
      landing_header_of.push_back(landing_items.size() - 1);
      if (ordering) begin
        item = send_word(posted.beat[0][63:0], overflow ? 50 : $urandom_range(160));
        item.after_command = posted.id;
        landing_items.push_back(item);
        checked++;
      end
    end
    fork
      landing_timing(offset);
    join_none
    while (!header_finished.exists(landing_items[landing_items.size() - 1].id)
           || !command_finished.exists(landing_posts[landing_posts.size() - 1].id))
      @(negedge clk);
    quiesce();

    // appends of the landing headers, each list empty at the start
    landing_append.delete();
    place_landings();
    foreach (landing_items[i]) begin
      item = landing_items[i];
      if (item.header[63:56] == 8'(LANDING_SOURCE))
        expect_header(item, UNEXPECTED_LANDED, 0, 1);
      if (model.header_outcomes[header_number_of[item.id]].kind != UNEXPECTED_LANDED)
        continue;
      landing_append[header_cycle_of[item.id]] = landing_would[item.id];
    end
    foreach (landing_posts[k])
      expect_command(landing_posts[k], 0, 0);
  endtask

  // Post position in its block less the position where the append one slot
  // ahead of the post's slot would go, or 4 when that slot holds no landing
  // header. At 0 the append moves one position on.
  function automatic int landing_alignment(int k, int fill);
    longint taken;
    longint ahead;
    taken = command_cycle_of[landing_posts[k].id];
    ahead = taken - ((taken - slot_cycle) % SLOT + SLOT) % SLOT - SLOT;
    if (!landing_append.exists(ahead))
      return 4;
    return ((fill + k) % 4 - landing_append[ahead] + 4) % 4;
  endfunction

  function automatic longint landing_offset(int k);
    return command_cycle_of[landing_posts[k].id] - header_cycle_of[landing_items[landing_header_of[k]].id];
  endfunction

  // Every landed header of context 16 is taken back by a receive of its own
  // word. They go in acceptance order, so each hits in the head block, at
  // the position where its append went.
  task automatic landing_found(string name);
    command_item found[$];
    message_item sources[$];
    outcome_t    result;
    ordered = 1;
    foreach (landing_items[i])
      if (landing_items[i].header[63:56] == 8'(LANDING_SOURCE)) begin
        found.push_back(post_receive(landing_items[i].header[63:0], 56'd0, random_address(), LANDING_RECEIVE, 16'($urandom)));
        sources.push_back(landing_items[i]);
      end
    quiesce();

    foreach (found[i]) begin
      expect_command(found[i], UNEXPECTED_FOUND, 0);
      result = model.command_outcomes[command_number_of[found[i].id]];
      if (result.position != landing_placed[sources[i].id] + 1)
        fail($sformatf("scenario: receive %0d of %0s found its message at position %0d, intended %0d", i, name, result.position, landing_placed[sources[i].id] + 1));
    end
    $display("post_beside_landing %0s: %0d receives found their landed headers", name, found.size());
  endtask

  // A buffer released by its minimum free space leaves its block for the
  // next search, which then finds its hit behind four dead positions.
  task automatic landing_check(bit overflow, int fill);
    message_item checks[$];
    logic [63:0] key;
    int          position;
    ordered = 1;
    for (int i = 0; i < fill + LANDING_HEADERS; i++) begin
      key = (i < fill) ? word_of(LANDING_TARGET, LANDING_FILLER_RANK, i) : word_of(LANDING_TARGET, LANDING_POST_RANK, i - fill);
      checks.push_back(send_word(key, overflow ? 50 : $urandom_range(160)));
    end
    quiesce();
    foreach (checks[i]) begin
      position = i % 4 + 1;
      if (overflow && i > 0 && i % 4 == 0)
        position = 5;
      expect_header(checks[i], overflow ? UNEXPECTED_LANDED : RECEIVE_DONE, 0, position);
      if (overflow && !model.header_outcomes[header_number_of[checks[i].id]].released)
        fail($sformatf("scenario: header %0d left its overflow entry live", checks[i].id));
    end
  endtask

  task automatic landing_stream(bit overflow, int fill, int offset);
    string  name;
    longint last;
    longint actual;
    real    per_header;
    int     among;
    int     timing[7];
    int     aligned[5];
    int     a;
    name = $sformatf("%0s, %0d entries ahead, offset %0d", landing_kind(overflow), fill, offset);

    landing_lists(overflow, fill);
    landing_offer(overflow, offset, LANDING_HEADERS, 0);

    // rate and reach
    last = header_cycle_of[landing_items[LANDING_HEADERS].id];
    per_header = real'(last - header_cycle_of[landing_items[1 + LANDING_SKIP].id]) / real'(LANDING_HEADERS - 1 - LANDING_SKIP);
    among = 0;
    timing = '{default: 0};
    aligned = '{default: 0};
    foreach (landing_posts[k]) begin
      if (command_cycle_of[landing_posts[k].id] < last)
        among++;
      actual = landing_offset(k);
      timing[(actual >= 0 && actual < SLOT) ? actual : SLOT]++;
      a = landing_alignment(k, fill);
      aligned[a]++;
      if (a < 4 && actual >= 0 && actual < SLOT)
        landing_reached[overflow][0][a] = 1;
    end
    $display("post_beside_landing %0s: %0.3f cycles a header, %0d of %0d posts taken among the headers; posts taken 0 to 5 cycles after their header and later: %0d, %0d, %0d, %0d, %0d, %0d, %0d; alignment 0 to 3 and none: %0d, %0d, %0d, %0d, %0d",
             name, per_header, among, LANDING_HEADERS, timing[0], timing[1], timing[2], timing[3], timing[4], timing[5], timing[6],
             aligned[0], aligned[1], aligned[2], aligned[3], aligned[4]);
    if (per_header > 6.0 || among < LANDING_POSTS_MINIMUM)
      landing_misses = $sformatf("%0s\n  %0s: %0.3f cycles a header, %0d of %0d posts taken among the headers",
                                 landing_misses, name, per_header, among, LANDING_HEADERS);

    landing_found(name);
    landing_check(overflow, fill);
  endtask

  // A header of the target context, with the key of the post ahead of it,
  // goes right behind the post and must find it.
  task automatic landing_order(bit overflow, int fill, int offset);
    message_item item;
    longint      taken;
    longint      slots;
    longint      actual;
    int          k;
    int          a;
    string       name;
    name = $sformatf("%0s, %0d entries ahead, offset %0d", landing_kind(overflow), fill, offset);

    landing_lists(overflow, fill);
    landing_offer(overflow, offset, LANDING_ORDER_HEADERS, 1);

    k = 0;
    foreach (landing_items[i]) begin
      item = landing_items[i];
      if (item.header[63:56] != 8'(LANDING_TARGET))
        continue;
      while (landing_posts[k].beat[0][63:0] != item.header[63:0])
        k++;
      expect_header(item, overflow ? UNEXPECTED_LANDED : RECEIVE_DONE, 0, fill + k + 1);
      taken = command_cycle_of[landing_posts[k].id];
      slots = (header_cycle_of[item.id] - (taken - ((taken - slot_cycle) % SLOT + SLOT) % SLOT)) / SLOT;
      actual = landing_offset(k);
      a = landing_alignment(k, fill);
      $display("post_beside_landing ordering %0s: post %0d at block position %0d, alignment %0d, taken %0d cycles after its header; header of its key %0d slots later",
               name, k, (fill + k) % 4 + 1, a, actual, slots);
      if (a < 4 && actual >= 0 && actual < SLOT && header_cycle_of[landing_items[i - 1].id] <= taken)
        landing_reached[overflow][1][a] = 1;
    end
  endtask

  task automatic test_post_beside_landing();
    string unreached;
    bit    started;
    cycle_limit = 180000;
    start_run();
    foreach (landing_reached[i, j, a])
      landing_reached[i][j][a] = 0;

    started = 0;
    for (int overflow = 0; overflow < 2; overflow++)
      for (int fill = 0; fill < 4; fill++)
        for (int offset = 0; offset <= 3; offset += 3) begin
          if (started)
            landing_restart();
          started = 1;
          landing_stream(overflow, fill, offset);
        end
    for (int overflow = 0; overflow < 2; overflow++)
      for (int fill = 0; fill < 4; fill++)
        for (int offset = 0; offset <= 3; offset += 3) begin
          landing_restart();
          landing_order(overflow, fill, offset);
        end

    // reach
    unreached = "";
    for (int overflow = 0; overflow < 2; overflow++)
      for (int ordering = 0; ordering < 2; ordering++)
        for (int a = 0; a < 4; a++)
          if (!landing_reached[overflow][ordering][a])
            unreached = $sformatf("%0s\n  %0s %0s, alignment %0d", unreached, landing_kind(overflow), ordering ? "ordering case" : "stream", a);
    if (landing_misses != "" || unreached != "")
      fail($sformatf("%0s%0s%0s%0s", (landing_misses == "") ? "" : "headers took more than 6 cycles each or posts fell behind:", landing_misses,
                     (unreached == "") ? "" : "\nrun did not reach its case, no post taken in the slot of its header at:", unreached));
    finish_run();
  endtask

  // POSTS BESIDE TWO LANDING CONTEXTS
  // Headers of contexts 20 and 21 go in turn, each landing in the catch-all
  // overflow buffer of its context, and each header but the lead has one
  // post into context 22 in its slot. Context 21 lands 0 to 3 messages first,
  // so its unexpected tail runs that many positions ahead of the tail of
  // context 20. A post on the position where the append of the slot ahead
  // would go moves that append one position on, so the two tails drift
  // apart. Every stream at 0 and 1 ahead must move an append, and the run
  // must put some post on the position where both neighbouring appends
  // would go, which only a stream whose tails start together reaches.
  localparam int PAIR_FIRST = 20;
  localparam int PAIR_SECOND = 21;
  localparam int PAIR_TARGET = 22;
  localparam int PAIR_HEADERS = 100;             // headers with a post, behind the lead

  message_item pair_early[$];                    // landed on the second context before the stream
  message_item pair_items[$];                    // lead header first
  command_item pair_posts[$];                    // post k goes with pair_items[k + 1]
  string       pair_misses = "";
  string       pair_unreached = "";
  int          pair_meetings = 0;

  function automatic string pair_name(int ahead, int fill, int delay, bit overflow);
    return $sformatf("%0s %0d cycles after its header, %0d ahead, %0d entries in the target list",
                     landing_kind(overflow), delay, ahead, fill);
  endfunction

  // Delay 0 is planned one slot after the header ahead, so the last beat is
  // already on the pins when the post's own header is taken. A slot carries
  // the beats of one command only, so after the first post the first beat
  // waits for the slot of its header, and the post is taken a cycle late.
  task automatic pair_timing(int delay);
    message_item base;
    foreach (pair_posts[k]) begin
      base = pair_items[(delay == 0) ? k : k + 1];
      while (!header_cycle_of.exists(base.id))
        @(negedge clk);
      pair_posts[k].last_at = header_cycle_of[base.id] + ((delay == 0) ? SLOT : delay);
    end
  endtask

  task automatic pair_lists(int ahead, int fill, bit overflow);
    ordered = 1;
    void'(post_overflow(word_of(PAIR_FIRST, LANDING_RANK, 0), {24'd0, 32'hFFFF_FFFF}, random_address(), 24'hFF_FFFF, 0, 64));
    void'(post_overflow(word_of(PAIR_SECOND, LANDING_RANK, 0), {24'd0, 32'hFFFF_FFFF}, random_address(), 24'hFF_FFFF, 0, 64));
    for (int i = 0; i < fill; i++)
      void'(landing_post(overflow, word_of(PAIR_TARGET, LANDING_FILLER_RANK, i)));
    pair_early.delete();
    for (int i = 0; i < ahead; i++)
      pair_early.push_back(send(PAIR_SECOND, LANDING_RANK, 32'hFFFF_0000 + i, $urandom_range(160)));
    quiesce();
    while (cycle < command_times[command_times.size() - 1] + LANDING_REOPEN)
      @(posedge clk);
  endtask

  // Every landed message is taken back in landing order by a receive of its
  // own word, so each is found in the head block of its list, at the
  // position where its append went.
  task automatic pair_found(string name);
    message_item landed[2][$];
    command_item found[2][$];
    outcome_t    result;
    foreach (pair_early[i])
      landed[1].push_back(pair_early[i]);
    foreach (pair_items[i])
      landed[i % 2].push_back(pair_items[i]);
    ordered = 1;
    for (int c = 0; c < 2; c++)
      foreach (landed[c][i])
        found[c].push_back(post_receive(landed[c][i].header[63:0], 56'd0, random_address(), LANDING_RECEIVE, 16'($urandom)));
    quiesce();

    for (int c = 0; c < 2; c++)
      foreach (found[c][i]) begin
        expect_header(landed[c][i], UNEXPECTED_LANDED, 0, 1);
        expect_command(found[c][i], UNEXPECTED_FOUND, 0);
        result = model.command_outcomes[command_number_of[found[c][i].id]];
        if (result.position != landing_placed[landed[c][i].id] + 1)
          fail($sformatf("scenario: receive %0d of context %0d (%0s) found its message at position %0d, intended %0d",
                         i, c ? PAIR_SECOND : PAIR_FIRST, name, result.position, landing_placed[landed[c][i].id] + 1));
      end
  endtask

  // The target list must hold the fillers and then the posts in order. A
  // released overflow buffer stays in its block until the next search, which
  // then hits behind four dead positions.
  task automatic pair_target_check(int fill, bit overflow);
    message_item checks[$];
    logic [63:0] key;
    int          position;
    ordered = 1;
    for (int i = 0; i < fill + PAIR_HEADERS; i++) begin
      key = (i < fill) ? word_of(PAIR_TARGET, LANDING_FILLER_RANK, i) : word_of(PAIR_TARGET, LANDING_POST_RANK, i - fill);
      checks.push_back(send_word(key, overflow ? 50 : $urandom_range(160)));
    end
    quiesce();
    foreach (checks[i]) begin
      position = i % 4 + 1;
      if (overflow && i > 0 && i % 4 == 0)
        position = 5;
      expect_header(checks[i], overflow ? UNEXPECTED_LANDED : RECEIVE_DONE, 0, position);
      if (overflow && !model.header_outcomes[header_number_of[checks[i].id]].released)
        fail($sformatf("scenario: header %0d left its overflow entry live", checks[i].id));
    end
  endtask

  task automatic pair_stream(int ahead, int fill, int delay, bit overflow);
    string       name;
    command_item post;
    int          append[longint];                // position where each unexpected append would go, by acceptance cycle
    longint      first;
    longint      last;
    longint      taken;
    longint      slot;
    longint      miss_cycle;
    longint      offset;
    string       miss;
    real         per_header;
    int          carried;
    int          meeting;
    int          moved;
    int          target;
    int          timing[5];
    name = pair_name(ahead, fill, delay, overflow);

    pair_lists(ahead, fill, overflow);

    // headers back to back, one post in the slot of each
    ordered = 0;
    pair_items.delete();
    pair_posts.delete();
    pair_items.push_back(send(PAIR_FIRST, LANDING_RANK, 32'hFFFF_1000, $urandom_range(160)));
    for (int k = 0; k < PAIR_HEADERS; k++) begin
      pair_items.push_back(send((k % 2 == 0) ? PAIR_SECOND : PAIR_FIRST, LANDING_RANK, k, $urandom_range(160)));
      post = landing_post(overflow, word_of(PAIR_TARGET, LANDING_POST_RANK, k));
      post.last_at = FOREVER;
      pair_posts.push_back(post);
    end
    fork
      pair_timing(delay);
    join_none
    while (!header_finished.exists(pair_items[PAIR_HEADERS].id) || !command_finished.exists(pair_posts[PAIR_HEADERS - 1].id))
      @(negedge clk);
    quiesce();

    // spacing, then posts taken in the slot of their header
    miss = "";
    miss_cycle = FOREVER;
    first = header_cycle_of[pair_items[0].id];
    last = header_cycle_of[pair_items[PAIR_HEADERS].id];
    per_header = real'(last - first) / real'(PAIR_HEADERS);
    for (int i = 1; i <= PAIR_HEADERS; i++)
      if (header_cycle_of[pair_items[i].id] - header_cycle_of[pair_items[i - 1].id] != SLOT) begin
        miss_cycle = header_cycle_of[pair_items[i].id];
        miss = $sformatf("header %0d accepted %0d cycles after the one ahead", i, miss_cycle - header_cycle_of[pair_items[i - 1].id]);
        break;
      end
    carried = 0;
    timing = '{default: 0};
    foreach (pair_posts[k]) begin
      taken = command_cycle_of[pair_posts[k].id];
      offset = taken - header_cycle_of[pair_items[k + 1].id];
      timing[(offset >= 0 && offset < 4) ? offset : 4]++;
      if (offset >= delay && offset < 4)
        carried++;
      else if (taken < miss_cycle) begin
        miss_cycle = taken;
        miss = $sformatf("post %0d taken %0d cycles after its header", k, offset);
      end
    end

    // posts on the position where both neighbouring appends would go
    place_landings();
    foreach (pair_items[i]) begin
      expect_header(pair_items[i], UNEXPECTED_LANDED, 0, 1);
      append[header_cycle_of[pair_items[i].id]] = landing_would[pair_items[i].id];
    end
    meeting = 0;
    foreach (pair_posts[k]) begin
      expect_command(pair_posts[k], 0, 0);
      taken = command_cycle_of[pair_posts[k].id];
      slot = taken - ((taken - slot_cycle) % SLOT + SLOT) % SLOT;
      target = (fill + k) % 4;
      if (append.exists(slot) && append.exists(slot - SLOT) && append[slot] == target && append[slot - SLOT] == target)
        meeting++;
    end

    $display("post_beside_two_landing %0s: cycles_per_header %0.3f, %0d of %0d posts carried, %0d posts on the position of both neighbouring appends; posts taken 0 to 3 cycles after their header and later: %0d, %0d, %0d, %0d, %0d",
             name, per_header, carried, PAIR_HEADERS, meeting, timing[0], timing[1], timing[2], timing[3], timing[4]);
    if (miss != "")
      pair_misses = $sformatf("%0s\n  %0s: cycles_per_header %0.3f, %0d of %0d posts carried, first miss at cycle %0d: %0s",
                              pair_misses, name, per_header, carried, PAIR_HEADERS, miss_cycle, miss);
    pair_meetings += meeting;
    moved = 0;
    foreach (moved_slots[i])
      if (moved_slots[i] > slot_index(first) && moved_slots[i] <= slot_index(last) + 1)
        moved++;
    if (ahead < 2 && moved == 0)
      pair_unreached = $sformatf("%0s\n  %0s: no moved append", pair_unreached, name);

    pair_found(name);
    pair_target_check(fill, overflow);
  endtask

  task automatic test_post_beside_two_landing();
    bit started;
    cycle_limit = 400000;
    start_run();
    started = 0;
    for (int ahead = 0; ahead < 4; ahead++)
      for (int fill = 0; fill < 4; fill++)
        for (int delay = 0; delay <= 3; delay += 3)
          for (int overflow = 0; overflow < 2; overflow++) begin
            if (started)
              landing_restart();
            started = 1;
            pair_stream(ahead, fill, delay, overflow);
          end
    $display("post_beside_two_landing: %0d posts on the position where both neighbouring appends would go", pair_meetings);
    if (pair_meetings == 0)
      pair_unreached = $sformatf("%0s\n  no stream with a post on the position where both neighbouring appends would go", pair_unreached);
    if (pair_misses != "" || pair_unreached != "")
      fail($sformatf("%0s%0s%0s%0s", (pair_misses == "") ? "" : "headers took more than 6 cycles each or posts were not carried:", pair_misses,
                     (pair_unreached == "") ? "" : "\nrun did not reach its case:", pair_unreached));
    finish_run();
  endtask

  // RING WRITES DURING A PUNT
  // A punt of 2,048 beats starts 1,000 lines before the end of a ring of
  // 4,096 lines, so it wraps at beat 1,000. A ring register is written while
  // its beats go out, or between its decision and its first transfer while
  // dma_ready is held low. Every beat must go to the ring of the decision.
  //
  // The east monitor takes as candidates every ring value written from a few
  // cycles before the punt's acceptance up to its first transfer, and only
  // asks that all beats of the punt use one of them. A write that ends after
  // the decision but before the first transfer is one of those candidates,
  // so the lines are also checked here against the ring of the decision.
  localparam int RING_TEST_SIZE = 12;
  localparam int RING_TEST_LINES = 1 << RING_TEST_SIZE;
  localparam int RING_TEST_START = RING_TEST_LINES - 1000;
  localparam int RING_TEST_BEATS = 2048;
  localparam int RING_TEST_DELAY = 200;          // cycles from acceptance to the write during the beats
  localparam int RING_TEST_DECIDED = 10;         // cycles from acceptance to a write after the decision
  localparam int RING_TEST_HOLD = 40;            // cycles dma_ready stays low after that write

  bit          ring_watch_on = 0;
  logic [58:0] ring_watch_base;
  int          ring_watch_count;
  longint      ring_watch_cycle[RING_TEST_BEATS];
  logic [58:0] ring_watch_line[RING_TEST_BEATS];
  string       ring_unreached = "";

  function automatic logic [58:0] ring_test_line(int beat);
    return ring_watch_base + 59'((RING_TEST_START + beat) % RING_TEST_LINES);
  endfunction

  // Sampled at the falling edge, so the transfer is at the next rising edge.
  always @(negedge clk)
    if (ring_watch_on && rst_n && dma_valid && dma_ready) begin
      if (ring_watch_count >= RING_TEST_BEATS)
        fail("DMA write beyond the beats of the punt");
      else begin
        if (dma_addr != ring_test_line(ring_watch_count))
          fail($sformatf("punt beat %0d written to line %h, expected line %0d of the ring of its decision (%h)",
                         ring_watch_count, dma_addr, (RING_TEST_START + ring_watch_count) % RING_TEST_LINES, ring_test_line(ring_watch_count)));
        ring_watch_cycle[ring_watch_count] = cycle + 1;
        ring_watch_line[ring_watch_count] = dma_addr;
        ring_watch_count++;
      end
    end

  function automatic string ring_test_text(int beat);
    logic [58:0] line;
    line = ring_watch_line[beat] - ring_watch_base;
    if (line < 59'(RING_TEST_LINES))
      return $sformatf("line %0d", line);
    return $sformatf("host line %h, outside the ring", ring_watch_line[beat]);
  endfunction

  function automatic string ring_test_name(int index);
    case (index)
      0: return "RING_BASE_LO during the beats";
      1: return "RING_BASE_HI during the beats";
      2: return "RING_SIZE 13 during the beats";
      3: return "RING_SIZE 14 during the beats";
      4: return "RING_SIZE 15 during the beats";
      5: return "RING_BASE_LO before the first transfer";
      default: return "RING_SIZE 13 before the first transfer";
    endcase
  endfunction

  // A fresh ring, then two punts of contexts out of range that leave
  // RING_WPTR 1,000 lines short of the end. Firmware frees their lines.
  task automatic ring_test_setup(output logic [63:0] base);
    landing_restart();
    base = random_address() & ~64'h1F;
    apb_write(RING_BASE_LO, base[31:0]);
    apb_write(RING_BASE_HI, base[63:32]);
    write_ring_size(RING_TEST_SIZE);
    ordered = 0;
    void'(send(CONTEXTS + 1, 0, 0, 32 * RING_TEST_BEATS - 1));
    void'(send(CONTEXTS + 1, 0, 1, 32 * (RING_TEST_START - RING_TEST_BEATS)));
    quiesce();
    while (apb_busy || rptr_issued != firmware_wptr)
      @(posedge clk);
    apb_quiet_read(RING_WPTR);
    if (model.ring_wptr != RING_TEST_START)
      fail($sformatf("scenario: RING_WPTR %0d ahead of the punt, intended %0d", model.ring_wptr, RING_TEST_START));
  endtask

  task automatic ring_test_write(int index, logic [63:0] base);
    logic [31:0] value;
    case (index)
      0, 5: begin
        value = random_word();
        while (value[31:5] == base[31:5])
          value = random_word();
        apb_write(RING_BASE_LO, value);
      end
      1: begin
        value = random_word();
        while (value == base[63:32])
          value = random_word();
        apb_write(RING_BASE_HI, value);
      end
      2, 6: write_ring_size(13);
      3: write_ring_size(14);
      default: write_ring_size(15);
    endcase
  endtask

  task automatic ring_test_case(int index);
    string       name;
    logic [63:0] base;
    message_item item;
    longint      accepted;
    longint      started;
    longint      ended;
    bit          reached;
    name = ring_test_name(index);

    ring_test_setup(base);
    ring_watch_base = base[63:5];
    ring_watch_count = 0;
    ring_watch_on = 1;
    item = send(CONTEXTS + 2, 0, index, 32 * RING_TEST_BEATS - 1);
    while (!header_finished.exists(item.id))
      @(negedge clk);
    accepted = header_cycle_of[item.id];

    // the write, during the beats or ahead of the first
    if (index < 5) begin
      while (cycle < accepted + RING_TEST_DELAY)
        @(posedge clk);
      started = cycle;
      ring_test_write(index, base);
      ended = cycle;
    end else begin
      while (cycle < accepted + RING_TEST_DECIDED)
        @(posedge clk);
      dma_force_low = 1;
      started = cycle;
      ring_test_write(index, base);
      ended = cycle;
      wait_cycles(RING_TEST_HOLD);
      dma_force_low = 0;
    end
    quiesce();
    ring_watch_on = 0;

    expect_header(item, PUNT, REASON_CONTEXT_RANGE, 0);
    if (ring_watch_count != RING_TEST_BEATS)
      fail($sformatf("%0s: %0d DMA writes seen, the punt has %0d", name, ring_watch_count, RING_TEST_BEATS));
    if (index < 5)
      reached = started > ring_watch_cycle[0] && ended < ring_watch_cycle[RING_TEST_LINES - RING_TEST_START];
    else
      reached = started >= accepted + RING_TEST_DECIDED && ended < ring_watch_cycle[0];
    if (!reached)
      ring_unreached = $sformatf("%0s\n  %0s: write from cycle %0d to %0d, punt accepted at %0d, first transfer at %0d, wrap at %0d",
                                 ring_unreached, name, started, ended, accepted, ring_watch_cycle[0], ring_watch_cycle[RING_TEST_LINES - RING_TEST_START]);
    $display("ring_write_during_punt %0s: write in cycles %0d to %0d after acceptance, ring at %h; beat 0 at %0s, beat %0d at %0s, beat %0d at %0s",
             name, started - accepted, ended - accepted, base, ring_test_text(0),
             RING_TEST_LINES - RING_TEST_START, ring_test_text(RING_TEST_LINES - RING_TEST_START),
             RING_TEST_BEATS - 1, ring_test_text(RING_TEST_BEATS - 1));
  endtask

  task automatic test_ring_write_during_punt();
    cycle_limit = 120000;
    start_run();
    for (int index = 0; index < 7; index++)
      ring_test_case(index);
    if (ring_unreached != "")
      fail($sformatf("run did not reach its case, the write did not end inside its window:%0s", ring_unreached));
    finish_run();
  endtask

  // SEARCHES BEHIND A MOVED APPEND
  // The streams of the section above, cut into points. At each point a few
  // headers go back to back, each with a post into the target list, and a
  // receive for one of the last messages is offered for the next slot, with
  // or without a header of its own in that slot. Each point ends with a
  // pause of 42 slots, because commands wait 21 slots behind a command frame
  // while headers arrive, and the next posts would then fall behind their
  // headers.
  //
  // A post on the position where the append of the slot ahead would go moves
  // that append one position on, in the write cycle just ahead of the search.
  // Headers of two contexts in turn soon reach a state where every append is
  // moved, so the cases with other alignments are found only in the first
  // slots of a point. The level of the target list and the points of each
  // stream are therefore chosen per stream. The planner plays the slots of
  // a point under this rule, trying runs of 2 to 12 headers with and without
  // a header beside the search. The streams of three contexts put a receive
  // for the header of the search's own slot right behind an append moved
  // past a chosen position, two points each.
  localparam int BEHIND_THIRD = 23;               // third landing context
  localparam int BEHIND_WARM_LIMIT = 12;
  localparam int BEHIND_PAUSE = 42 * SLOT;
  localparam int BEHIND_POSITIONS = 20;           // positions a receive searches
  localparam int BEHIND_FLUSH = 4;                // unexpected list only

  // two contexts, by ahead and group
  localparam int BEHIND_FILL [2][4] = '{'{2, 0, 1, 3}, '{0, 0, 1, 3}};

  // Each point is the relation times ten plus the alignment, -1 for none. A
  // hand-back follows the points of the odd groups.
  localparam int BEHIND_PLAN [2][4][3] = '{'{'{20, 10, -1}, '{21, 11, -1}, '{22, 12, -1}, '{13, 23, -1}},
                                           '{'{20, 10, -1}, '{13, 21, 11}, '{22, 12, -1}, '{13, 23, -1}}};

  class behind_point;
    int          relation;                        // slots from the landing header to the search, 0 to 2
    int          alignment;                       // with three contexts, the position passed by the moved append
    bit          header_beside;                   // a header in the search's own slot
    bit          exposed;                         // three contexts, the landing of its own slot
    bit          hand_back;
    int          target_context;                  // index of the landing context
    int          delay;                           // cycle of the slot in which the last beat is due
    message_item earlier;
    message_item previous;
    message_item target;
    command_item post;                            // the post of the previous slot
    command_item search;
  endclass

  typedef struct {
    int landing;                                  // index of the landing context
    int would;                                    // position in its block where the append would go
    int position;                                 // from the start of the list, passed positions included
    int post;                                     // position in its block that the slot's post fills
    int moved;                                    // position that the append of the slot ahead passed, or -1
  } behind_slot_t;

  behind_point behind_points[$];
  message_item behind_items[$];                   // lead header first with two contexts
  command_item behind_posts[$];
  bit          behind_searched[longint];          // headers already taken back by a search
  int          behind_contexts;                   // landing contexts in turn
  int          behind_count[3];                   // positions taken on each context, passed ones included
  int          behind_planned[3];                 // the same after the planned point
  int          behind_waiting;                    // context of the lead header, open to a move by the next post
  int          behind_posted;                     // posts planned into the target list
  int          behind_next;
  int          behind_tag;
  bit          behind_reached[2][3][4];           // ahead, relation, alignment
  bit          behind_moved_position[4];          // three contexts, position passed right ahead of the search
  bit          behind_moved_context[3];
  bit          behind_hand_back_moved;
  string       behind_misses = "";

  function automatic int behind_context(int c);
    return (c < 2) ? PAIR_FIRST + c : BEHIND_THIRD;
  endfunction

  function automatic longint slot_start(longint at);
    return at - ((at - slot_cycle) % SLOT + SLOT) % SLOT;
  endfunction

  // Plays the slots of a point, and tells whether it reaches its case.
  function automatic bit behind_fits(behind_point p, int warm, bit beside, int fill);
    int           count[3];
    int           posted;
    int           c;
    int           waiting;
    bit           punted;
    behind_slot_t slot;
    behind_slot_t own;
    behind_slot_t previous;
    behind_slot_t earlier;
    behind_slot_t slots[$];
    count = behind_count;
    posted = behind_posted;
    c = behind_next;
    waiting = behind_waiting;

    // headers with a post each, then the punted header of a hand-back
    for (int k = 0; k < warm + (p.hand_back ? 1 : 0); k++) begin
      punted = p.hand_back && k == warm;
      slot.post = (posted + fill) % 4;
      posted++;
      slot.moved = -1;
      if (waiting >= 0 && (count[waiting] - 1) % 4 == slot.post) begin
        slot.moved = slot.post;
        count[waiting]++;
      end
      waiting = -1;
      slot.landing = punted ? p.target_context : c;
      slot.would = -1;
      slot.position = -1;
      if (!punted) begin
        slot.would = count[c] % 4;
        slot.position = count[c];
        count[c]++;
        waiting = c;
        c = (c + 1) % behind_contexts;
      end
      slots.push_back(slot);
    end
    if (slots.size() < 2)
      return 0;

    // the header beside the search
    own.position = BEHIND_POSITIONS;
    if (beside) begin
      own.landing = c;
      own.position = count[c];
      count[c]++;
    end
    behind_planned = count;
    previous = slots[slots.size() - 1];
    earlier = slots[slots.size() - 2];

    if (p.hand_back)
      return earlier.landing == p.target_context && previous.moved >= 0 && earlier.position + 1 < BEHIND_POSITIONS;
    if (p.exposed)
      return beside && previous.moved == p.alignment && own.position < BEHIND_POSITIONS;
    if (p.relation == 1)
      return previous.position < BEHIND_POSITIONS && (previous.post - previous.would + 4) % 4 == p.alignment;
    return earlier.position + ((previous.moved >= 0) ? 1 : 0) < BEHIND_POSITIONS
           && (previous.post - earlier.would + 4) % 4 == p.alignment;
  endfunction

  // Headers up to the pair of the point, or -1 when none fits. A header
  // beside the search is tried second.
  function automatic int behind_plan(behind_point p, int fill);
    bit beside;
    for (int warm = p.hand_back ? 1 : 2; warm <= BEHIND_WARM_LIMIT; warm++)
      for (int option = 0; option < 2; option++) begin
        beside = p.exposed || (!p.hand_back && option == 1);
        if (behind_fits(p, warm, beside, fill)) begin
          p.header_beside = beside;
          return warm;
        end
      end
    return -1;
  endfunction

  task automatic behind_search_timing(behind_point p);
    while (!header_cycle_of.exists(p.previous.id))
      @(negedge clk);
    p.search.last_at = header_cycle_of[p.previous.id] + SLOT + p.delay;
  endtask

  task automatic behind_offer(behind_point p, int warm, bit overflow);
    message_item item;
    command_item post;
    message_item heads[$];
    bit          punted;
    int          c;
    ordered = 0;

    // headers back to back, one post in the slot of each
    for (int i = 1; i <= warm + (p.hand_back ? 1 : 0); i++) begin
      punted = p.hand_back && i > warm;
      c = punted ? p.target_context : behind_next;
      item = send(behind_context(c), punted ? LANDING_FILLER_RANK : LANDING_RANK, behind_tag++, $urandom_range(160));
      post = landing_post(overflow, word_of(PAIR_TARGET, LANDING_POST_RANK, behind_posted));
      post.after_header = item.id;
      behind_items.push_back(item);
      behind_posts.push_back(post);
      behind_posted++;
      heads.push_back(item);
      if (!punted)
        behind_next = (c + 1) % behind_contexts;
    end
    p.previous = heads[heads.size() - 1];
    p.earlier = heads[heads.size() - 2];
    p.post = behind_posts[behind_posts.size() - 1];

    if (p.header_beside) begin
      item = send(behind_context(behind_next), LANDING_RANK, behind_tag++, $urandom_range(160));
      behind_items.push_back(item);
      behind_next = (behind_next + 1) % behind_contexts;
    end
    p.target = (p.relation == 0) ? item : ((p.relation == 1) ? p.previous : p.earlier);
    if (!p.hand_back)
      p.target_context = (p.target.header[63:56] == 8'(BEHIND_THIRD)) ? 2 : int'(p.target.header[63:56]) - PAIR_FIRST;

    // the search, or the hand-back
    if (p.hand_back)
      p.search = hand_back(behind_context(p.target_context), int'(model.punt_count[behind_context(p.target_context)]) + 1, BEHIND_FLUSH);
    else begin
      p.search = post_receive(p.target.header[63:0], 56'd0, random_address(), LANDING_RECEIVE, 16'($urandom));
      p.search.last_at = FOREVER;
      fork
        behind_search_timing(p);
      join_none
      behind_searched[p.target.id] = 1;
    end
    p.search.after_header = p.previous.id;

    while (!command_finished.exists(p.search.id))
      @(negedge clk);
    while (cycle < command_cycle_of[p.search.id] + BEHIND_PAUSE)
      @(posedge clk);

    // an answer that never comes would otherwise only stop the watchdog
    if (model.events.size() > 0)
      fail($sformatf("%0s taken at cycle %0d, %0d cycles after the landing header %0d of context %0d, gave no event in %0d cycles (expected %0s)",
                     p.hand_back ? "HAND_BACK" : "receive", command_cycle_of[p.search.id], command_cycle_of[p.search.id] - header_cycle_of[p.target.id],
                     p.target.id, behind_context(p.target_context), BEHIND_PAUSE, event_text(model.events[0].data)));
  endtask

  function automatic longint behind_answer(longint taken, logic [3:0] kind);
    foreach (event_log[i])
      if (event_log[i].cycle > taken && event_log[i].data[127:124] == kind)
        return event_log[i].cycle - taken;
    return -1;
  endfunction

  function automatic int behind_slot(longint at, longint first);
    return int'((slot_start(at) - first) / SLOT);
  endfunction

  function automatic string behind_relation(int relation);
    case (relation)
      0: return "of its own slot";
      1: return "of the slot ahead";
      default: return "two slots ahead";
    endcase
  endfunction

  task automatic behind_stream(int contexts, int ahead, int group);
    string       name;
    behind_point p;
    bit          overflow;
    bit          three;
    int          fill;
    int          warm;
    int          listed;
    int          posts[$];
    int          c;
    int          s;
    int          target_slot;
    int          target_bank;
    int          post_bank;
    int          alignment;
    int          moved;
    int          passed;
    bit          behind;
    longint      first;
    longint      taken;
    longint      flushed_before;
    int          flushed_context;
    message_item item;
    command_item found[$];
    message_item checks[$];
    int          position;
    three = contexts == 3;
    fill = three ? ((group % 2 == 0) ? 3 : 1) : BEHIND_FILL[ahead][group];
    overflow = three ? group / 2 : (group + ahead) % 2;
    passed = (group + group / 2) % 2;
    if (three)
      name = $sformatf("three contexts in step, %0d entries in the target list, %0s posts, appends moved past positions %0d and %0d",
                       fill, landing_kind(overflow), passed + 1, passed + 3);
    else
      name = $sformatf("%0d ahead, %0d entries in the target list, %0s posts", ahead, fill, landing_kind(overflow));

    ordered = 1;
    if (three)
      void'(post_overflow(word_of(BEHIND_THIRD, LANDING_RANK, 0), {24'd0, 32'hFFFF_FFFF}, random_address(), 24'hFF_FFFF, 0, 64));
    pair_lists(ahead, fill, overflow);
    behind_points.delete();
    behind_items.delete();
    behind_posts.delete();
    behind_searched.delete();
    behind_contexts = contexts;
    behind_count = three ? '{0, 0, 0} : '{1, ahead, 0};
    behind_waiting = three ? -1 : 0;
    behind_posted = 0;
    behind_next = three ? 0 : 1;

    // the points
    event_log.delete();
    event_logging = 1;
    if (!three)
      behind_items.push_back(send(PAIR_FIRST, LANDING_RANK, 32'hFFFF_1000, $urandom_range(160)));
    for (int i = 0; i < 4; i++) begin
      p = new;
      p.target_context = (group == 1) ? 0 : 1;
      p.delay = 1 + (group + i) % 3;
      if (three) begin
        if (i == 2)
          break;
        p.relation = 0;
        p.alignment = passed + 2 * i;
        p.exposed = 1;
      end else if (i < 3 && BEHIND_PLAN[ahead][group][i] >= 0) begin
        p.relation = BEHIND_PLAN[ahead][group][i] / 10;
        p.alignment = BEHIND_PLAN[ahead][group][i] % 10;
      end else if (group % 2 == 1 && (behind_points.size() == 0 || !behind_points[behind_points.size() - 1].hand_back)) begin
        p.hand_back = 1;
        p.relation = 2;
        p.alignment = 0;
      end else
        break;
      warm = behind_plan(p, fill);
      if (warm < 0) begin
        fail($sformatf("scenario: point %0d of %0s fits no run of up to %0d headers within %0d positions", i, name, BEHIND_WARM_LIMIT, BEHIND_POSITIONS));
        return;
      end
      behind_offer(p, warm, overflow);
      behind_points.push_back(p);
      behind_count = behind_planned;
      behind_waiting = -1;
    end
    quiesce();
    event_logging = 0;

    // landing positions, and the posts in the slots
    first = slot_start(header_cycle_of[behind_items[0].id]);
    listed = fill;
    place_landings();
    foreach (pair_early[i])
      expect_header(pair_early[i], UNEXPECTED_LANDED, 0, 1);
    foreach (behind_items[i]) begin
      item = behind_items[i];
      if (item.header[55:32] != 24'(LANDING_RANK)) begin
        expect_header(item, PUNT, REASON_LISTS_ENDED, 0);
        continue;
      end
      expect_header(item, UNEXPECTED_LANDED, 0, 1);
    end
    foreach (behind_posts[k]) begin
      expect_command(behind_posts[k], 0, 0);
      s = behind_slot(command_cycle_of[behind_posts[k].id], first);
      while (posts.size() <= s)
        posts.push_back(-1);
      posts[s] = listed % 4;
      listed++;
    end

    // each point against the landing it looks for
    flushed_context = -1;
    flushed_before = FOREVER;
    foreach (behind_points[i]) begin
      p = behind_points[i];
      taken = command_cycle_of[p.search.id];
      s = behind_slot(taken, first);
      c = p.target_context;
      if (p.hand_back) begin
        expect_command(p.search, HAND_BACK_DONE, 1);
        flushed_context = c;
        flushed_before = header_cycle_of[p.previous.id];
      end else
        expect_command(p.search, UNEXPECTED_FOUND, 0);
      target_slot = behind_slot(header_cycle_of[p.target.id], first);
      target_bank = landing_would[p.target.id];
      post_bank = posts[behind_slot(header_cycle_of[p.previous.id], first)];
      alignment = (post_bank < 0) ? -1 : (post_bank - target_bank + 4) % 4;
      behind = s == behind_slot(header_cycle_of[p.previous.id], first) + 1
               && behind_slot(header_cycle_of[p.previous.id], first) == behind_slot(header_cycle_of[p.earlier.id], first) + 1
               && behind_slot(command_cycle_of[p.post.id], first) == behind_slot(header_cycle_of[p.previous.id], first)
               && target_slot == s - p.relation;
      moved = moved_in(slot_index(taken) - 1);

      if (p.hand_back) begin
        $display("search_beside_held_key %0s: HAND_BACK of context %0d with flush, taken %0d cycles after the landing header of context %0d, %0d after the punted header; post of the punted header's slot at position %0d, landing at %0d; %0s; answered %0d cycles after it was taken",
                 name, behind_context(c), taken - header_cycle_of[p.earlier.id], behind_context(c), taken - header_cycle_of[p.previous.id],
                 post_bank + 1, target_bank + 1, (moved >= 0) ? $sformatf("append moved past position %0d right ahead", moved + 1) : "no append moved right ahead",
                 behind_answer(taken, HAND_BACK_DONE));
        if (behind && alignment == 0 && moved >= 0)
          behind_hand_back_moved = 1;
        continue;
      end
      $display("search_beside_held_key %0s: receive for the context %0d header %0s, taken %0d cycles (%0d slots) after it, %0s; post of the slot ahead at position %0d, landing at %0d, alignment %0d; %0s; answered %0d cycles after it was taken",
               name, behind_context(c), behind_relation(p.relation), taken - header_cycle_of[p.target.id],
               s - target_slot, p.header_beside ? "a header in its own slot" : "no header in its own slot",
               post_bank + 1, target_bank + 1, alignment,
               (moved >= 0) ? $sformatf("append moved past position %0d right ahead", moved + 1) : "no append moved right ahead",
               behind_answer(taken, UNEXPECTED_FOUND));
      if (!behind)
        behind_misses = $sformatf("%0s\n  %0s, point %0d: search taken %0d cycles after the header ahead, post taken %0d cycles after its header, landing header %0d slots ahead",
                                  behind_misses, name, i, taken - header_cycle_of[p.previous.id], command_cycle_of[p.post.id] - header_cycle_of[p.previous.id], s - target_slot);
      else if (three) begin
        if (moved >= 0)
          behind_moved_position[moved] = 1;
      end else begin
        if (alignment >= 0)
          behind_reached[ahead][p.relation][alignment] = 1;
        if (moved >= 0)
          behind_moved_context[c] = 1;
      end
    end

    // every landed message left, found in landing order
    ordered = 1;
    for (int k = 0; k < contexts; k++) begin
      foreach (pair_early[i])
        if (k == 1 && flushed_context != 1)
          found.push_back(post_receive(pair_early[i].header[63:0], 56'd0, random_address(), LANDING_RECEIVE, 16'($urandom)));
      foreach (behind_items[i]) begin
        item = behind_items[i];
        c = (item.header[63:56] == 8'(BEHIND_THIRD)) ? 2 : int'(item.header[63:56]) - PAIR_FIRST;
        if (c != k || item.header[55:32] != 24'(LANDING_RANK) || behind_searched.exists(item.id))
          continue;
        if (c == flushed_context && header_cycle_of[item.id] < flushed_before)
          continue;
        found.push_back(post_receive(item.header[63:0], 56'd0, random_address(), LANDING_RECEIVE, 16'($urandom)));
      end
    end
    quiesce();
    foreach (found[i])
      expect_command(found[i], UNEXPECTED_FOUND, 0);

    // fillers and posts of the target list in order
    for (int i = 0; i < fill + behind_posted; i++)
      checks.push_back(send_word(word_of(PAIR_TARGET, (i < fill) ? LANDING_FILLER_RANK : LANDING_POST_RANK, (i < fill) ? i : i - fill),
                                 overflow ? 50 : $urandom_range(160)));
    quiesce();
    foreach (checks[i]) begin
      position = i % 4 + 1;
      if (overflow && i > 0 && i % 4 == 0)
        position = 5;
      expect_header(checks[i], overflow ? UNEXPECTED_LANDED : RECEIVE_DONE, 0, position);
    end
    apb_quiet_read(FREE_BLOCKS);
    $display("search_beside_held_key %0s: %0d headers, %0d searches, %0d receives found the rest, %0d target entries in order",
             name, behind_items.size(), behind_points.size(), found.size(), checks.size());
  endtask

  task automatic test_search_beside_held_key();
    bit    started;
    string unreached;
    cycle_limit = 200000;
    start_run();

    // Tags run on from stream to stream, so no message of an earlier stream
    // has the key of a later search.
    behind_tag = 0;
    started = 0;
    for (int ahead = 0; ahead < 2; ahead++)
      for (int group = 0; group < 4; group++) begin
        if (started)
          landing_restart();
        started = 1;
        behind_stream(2, ahead, group);
      end
    for (int group = 0; group < 4; group++) begin
      landing_restart();
      behind_stream(3, 0, group);
    end

    // reach
    unreached = "";
    for (int ahead = 0; ahead < 2; ahead++)
      for (int relation = 1; relation <= 2; relation++)
        for (int a = 0; a < 4; a++)
          if (!behind_reached[ahead][relation][a])
            unreached = $sformatf("%0s\n  two contexts, %0d ahead, landing %0s, alignment %0d", unreached, ahead, behind_relation(relation), a);
    for (int c = 0; c < 2; c++)
      if (!behind_moved_context[c])
        unreached = $sformatf("%0s\n  two contexts, a search of context %0d right behind a moved append", unreached, PAIR_FIRST + c);
    if (!behind_hand_back_moved)
      unreached = $sformatf("%0s\n  two contexts, a hand-back right behind a moved append", unreached);
    for (int b = 0; b < 4; b++)
      if (!behind_moved_position[b])
        unreached = $sformatf("%0s\n  three contexts, a search right behind an append moved past position %0d", unreached, b + 1);
    if (unreached != "")
      fail($sformatf("run did not reach its case, no search right behind the pair of slots at:%0s%0s%0s", unreached,
                     (behind_misses == "") ? "" : "\npoints off their slots:", behind_misses));
    else
      $display("search_beside_held_key reached every case, among them a search right behind an append moved past each of the four positions");
    finish_run();
  endtask

  // RING PUNTS IN THE DELIVERY QUEUE
  // A long punt and four short ones behind it, with the stall rhythm of
  // four_deliveries, so the short punts wait in the aligner's queue before the
  // long stall is released. The second beat of a crossing punt can miss its
  // slot under the rhythm, so the long stall starts only once the last short
  // punt is accepted. The queue depth itself is not seen from the ports. The ring
  // has 4,096 lines, and RING_WPTR is set beforehand so that one short punt
  // crosses the ring's end, or so that one ends on the last line and the next
  // starts at line 0. Every case also runs with dma_ready high throughout.
  localparam int QUEUED_RING_SIZE = 12;
  localparam int QUEUED_RING_LINES = 1 << QUEUED_RING_SIZE;
  localparam int QUEUED_LENGTHS [4] = '{20, 17, 9, 283};
  localparam int QUEUED_CROSS_LENGTH = 50;                  // a crossing punt ahead of another one
  localparam int QUEUED_CROSS_LINES [4] = '{1, 1, 1, 5};    // lines before the end at which the crossing punt starts

  typedef struct {
    logic [63:0] word;
    int          length;
    int          first_line;
    int          beats;
  } queued_punt_t;

  bit           queued_watch_on = 0;
  logic [58:0]  queued_base;
  queued_punt_t queued_punts[5];
  int           queued_write_count;
  int           queued_event_count;
  int           queued_punt_index;
  int           queued_beat;
  string        queued_name;

  // Sampled at the falling edge, so the transfer is at the next rising edge.
  always @(negedge clk)
    if (queued_watch_on && rst_n) begin
      if (dma_valid && dma_ready) begin
        if (queued_punt_index >= 5)
          fail($sformatf("%0s: DMA write beyond the five punts, line %h", queued_name, dma_addr));
        else begin
          if (dma_addr != queued_base + 59'((queued_punts[queued_punt_index].first_line + queued_beat) % QUEUED_RING_LINES))
            fail($sformatf("%0s: punt %0d beat %0d written to host line %h (ring line %0d), expected ring line %0d",
                           queued_name, queued_punt_index, queued_beat, dma_addr, dma_addr - queued_base,
                           (queued_punts[queued_punt_index].first_line + queued_beat) % QUEUED_RING_LINES));
          if (dma_last != (queued_beat == queued_punts[queued_punt_index].beats - 1))
            fail($sformatf("%0s: punt %0d beat %0d has dma_last %0d", queued_name, queued_punt_index, queued_beat, dma_last));
          queued_write_count++;
          queued_beat++;
          if (queued_beat == queued_punts[queued_punt_index].beats) begin
            queued_beat = 0;
            queued_punt_index++;
          end
        end
      end
      if (evt_valid && evt_ready) begin
        if (queued_event_count >= 5)
          fail($sformatf("%0s: event beyond the five punts: %s", queued_name, event_text(evt_data)));
        else if (evt_data[127:124] != PUNT || evt_data[123:120] != REASON_CONTEXT_RANGE
                 || evt_data[63:0] != queued_punts[queued_event_count].word
                 || evt_data[79:64] != 16'(queued_punts[queued_event_count].length)
                 || evt_data[95:80] != 16'(queued_punts[queued_event_count].first_line))
          fail($sformatf("%0s: event %0d is %s, expected PUNT reason 4 with ring line %0d for word %h",
                         queued_name, queued_event_count, event_text(evt_data),
                         queued_punts[queued_event_count].first_line, queued_punts[queued_event_count].word));
        queued_event_count++;
      end
    end

  function automatic string queued_case_name(bit stalled, bit exact, int position);
    if (exact)
      return $sformatf("%0s, punt %0d ends on the last line", stalled ? "queued" : "dma_ready high", position);
    return $sformatf("%0s, punt %0d crosses the end", stalled ? "queued" : "dma_ready high", position);
  endfunction

  // Punts of out-of-range contexts bring RING_WPTR to the given line, and
  // firmware then frees their lines.
  task automatic queued_ring_to(int line);
    int left;
    int beats;
    left = (line - int'(model.ring_wptr)) & (QUEUED_RING_LINES - 1);
    while (left > 0) begin
      beats = (left > 2000) ? left / 2 : left;
      void'(send(CONTEXTS + 7, 0, left, 32 * beats));
      left -= beats;
    end
    quiesce();
    while (apb_busy || 16'(firmware_wptr - rptr_issued) >= 16'd64)
      @(posedge clk);
    wait_cycles(2 * FREE_DELAY);
    if ((int'(model.ring_wptr) & (QUEUED_RING_LINES - 1)) != line)
      fail($sformatf("scenario: RING_WPTR at ring line %0d, intended %0d", int'(model.ring_wptr) & (QUEUED_RING_LINES - 1), line));
  endtask

  // Position 1 to 4 is the short punt that crosses the end, or that ends on
  // the last line when exact is set.
  task automatic queued_case(bit stalled, bit exact, int position);
    message_item items[5];
    int          lengths[5];
    int          line;
    int          target;
    logic [95:0] pattern;
    longint      earlier;
    int          step;
    int          index;

    queued_name = queued_case_name(stalled, exact, position);
    lengths = '{LONG_LENGTH, QUEUED_LENGTHS[0], QUEUED_LENGTHS[1], QUEUED_LENGTHS[2], QUEUED_LENGTHS[3]};
    if (!exact && position < 4)
      lengths[position] = QUEUED_CROSS_LENGTH;

    // start line of the long punt
    if (exact)
      target = QUEUED_RING_LINES - beats_of(lengths[position]);
    else
      target = QUEUED_RING_LINES - QUEUED_CROSS_LINES[position - 1];
    for (int n = 0; n < position; n++)
      target -= beats_of(lengths[n]);
    queued_ring_to(target & (QUEUED_RING_LINES - 1));

    line = target & (QUEUED_RING_LINES - 1);
    for (int n = 0; n < 5; n++) begin
      queued_punts[n].word = word_of(CONTEXTS + 8 + n, position, 8 * int'(exact) + n);
      queued_punts[n].length = lengths[n];
      queued_punts[n].beats = beats_of(lengths[n]);
      queued_punts[n].first_line = line;
      line = (line + queued_punts[n].beats) % QUEUED_RING_LINES;
    end
    queued_write_count = 0;
    queued_event_count = 0;
    queued_punt_index = 0;
    queued_beat = 0;
    queued_watch_on = 1;

    // headers, with the stall pattern timed from the long one
    ordered = 0;
    earlier = headers_total;
    for (int n = 0; n < 5; n++)
      items[n] = send_word(queued_punts[n].word, lengths[n]);
    while (headers_total == earlier)
      @(posedge clk);
    if (stalled) begin
      pattern = '0;
      for (int i = 0; i < 96; i++) begin
        step = i + 2 - LONG_SPACING;
        if (step == -1 || (step >= 0 && (step % SLOT == 0 || step % SLOT == 3 || step % SLOT == 5)))
          pattern[i] = 1;
      end
      dma_pattern = pattern;
      dma_pattern_start = header_accept_cycle[earlier] + 1;
      while (!header_finished.exists(items[4].id))
        @(negedge clk);
      for (index = int'(cycle - dma_pattern_start) + 1; index < 96; index++)
        dma_pattern[index] = 1;
    end
    quiesce();
    dma_pattern_start = -1;
    queued_watch_on = 0;

    // outcome and reach
    for (int n = 0; n < 5; n++)
      expect_header(items[n], PUNT, REASON_CONTEXT_RANGE, 0);
    if (queued_punt_index != 5 || queued_event_count != 5)
      fail($sformatf("%0s: %0d punts written and %0d events seen, expected 5 of each", queued_name, queued_punt_index, queued_event_count));
    $display("ring_punts_queued %0s: long punt at ring line %0d, short punts at %0d, %0d, %0d, %0d accepted %0d, %0d, %0d, %0d cycles after it, %0d writes",
             queued_name, queued_punts[0].first_line, queued_punts[1].first_line, queued_punts[2].first_line,
             queued_punts[3].first_line, queued_punts[4].first_line,
             header_accept_cycle[earlier + 1] - header_accept_cycle[earlier], header_accept_cycle[earlier + 2] - header_accept_cycle[earlier],
             header_accept_cycle[earlier + 3] - header_accept_cycle[earlier], header_accept_cycle[earlier + 4] - header_accept_cycle[earlier],
             queued_write_count);
  endtask

  task automatic test_ring_punts_queued();
    logic [63:0] base;
    cycle_limit = 150000;
    start_run();
    quiesce();
    base = random_address() & ~64'h1F;
    apb_write(RING_BASE_LO, base[31:0]);
    apb_write(RING_BASE_HI, base[63:32]);
    write_ring_size(QUEUED_RING_SIZE);
    queued_base = base[63:5];
    for (int stalled = 1; stalled >= 0; stalled--) begin
      for (int position = 1; position <= 4; position++)
        queued_case(stalled, 0, position);
      for (int position = 1; position <= 3; position++)
        queued_case(stalled, 1, position);
    end
    finish_run();
  endtask

  // POSTS INTO TWO LISTS BESIDE TWO LANDING CONTEXTS
  // Contexts A and B land in turn in catch-all overflow buffers, and each
  // header but the lead has one post in its slot, into D1 and D2 in turn. B
  // lands 0 to 3 messages first and D1 and D2 hold 0 to 3 entries, so the
  // four tails move one position every two slots, and each stream starts at
  // one relative position of the four. A post on the position where the
  // append of the slot ahead would go moves that append one position on, so
  // the landing tails drift against the posted ones. The run must move
  // appends in two write cycles in a row.
  //
  // Eight streams share a core reset, each on its own set of four contexts,
  // with three idle slots ahead of each lead header, so no append at the end
  // of a stream meets a post of the next one. The landed messages and the
  // target lists of all eight are checked after the last stream.
  localparam int POSTING_SETS = 8;
  localparam int POSTING_HEADERS = 16;           // headers with a post, behind the lead
  localparam int POSTING_GAP = 3 * SLOT;         // idle cycles ahead of each lead header

  class posting_stream;
    int          set;
    int          ahead;
    int          fill[2];
    int          delay;
    bit          overflow;
    message_item early[$];                       // landed on B before the stream
    message_item items[$];                       // lead header first
    command_item posts[$];                       // post k goes with items[k + 1]
    real         per_header;
    int          carried;
    int          moves;                          // write cycles that move an append
    int          pairs;                          // of them, those right behind another
    longint      miss_cycle;
    string       miss;
  endclass

  int     posting_tag = 0;
  string  posting_misses = "";
  int     posting_moves = 0;
  int     posting_pairs = 0;
  bit     posting_positions[4];                   // positions that a move passed, for the summary

  // context of a role: 0 for A, 1 for B, 2 for D1, 3 for D2
  function automatic int posting_context(posting_stream p, int role);
    return 4 * p.set + role;
  endfunction

  function automatic string posting_name(posting_stream p);
    return $sformatf("%0s %0d cycles after its header, B %0d ahead of A, D1 at %0d entries, D2 at %0d entries",
                     landing_kind(p.overflow), p.delay, p.ahead, p.fill[0], p.fill[1]);
  endfunction

  task automatic posting_lists(posting_stream p);
    for (int c = 0; c < 2; c++)
      void'(post_overflow(word_of(posting_context(p, c), LANDING_RANK, 0), {24'd0, 32'hFFFF_FFFF}, random_address(), 24'hFF_FFFF, 0, 64));
    for (int d = 0; d < 2; d++)
      for (int i = 0; i < p.fill[d]; i++)
        void'(landing_post(p.overflow, word_of(posting_context(p, 2 + d), LANDING_FILLER_RANK, i)));
    for (int i = 0; i < p.ahead; i++)
      p.early.push_back(send(posting_context(p, 1), LANDING_RANK, posting_tag++, $urandom_range(160)));
  endtask

  // Delay 0 is planned one slot after the header ahead, as in pair_timing.
  task automatic posting_timing(posting_stream p);
    message_item base;
    foreach (p.posts[k]) begin
      base = p.items[(p.delay == 0) ? k : k + 1];
      while (!header_cycle_of.exists(base.id))
        @(negedge clk);
      p.posts[k].last_at = header_cycle_of[base.id] + ((p.delay == 0) ? SLOT : p.delay);
    end
  endtask

  task automatic posting_offer(posting_stream p);
    message_item item;
    command_item post;
    ordered = 0;
    item = send(posting_context(p, 0), LANDING_RANK, posting_tag++, $urandom_range(160));
    item.idle_before = POSTING_GAP;
    p.items.push_back(item);
    for (int k = 0; k < POSTING_HEADERS; k++) begin
      p.items.push_back(send(posting_context(p, (k % 2 == 0) ? 1 : 0), LANDING_RANK, posting_tag++, $urandom_range(160)));
      post = landing_post(p.overflow, word_of(posting_context(p, 2 + k % 2), LANDING_POST_RANK, k / 2));
      post.last_at = FOREVER;
      p.posts.push_back(post);
    end
    fork
      posting_timing(p);
    join_none
    while (!header_finished.exists(p.items[POSTING_HEADERS].id) || !command_finished.exists(p.posts[POSTING_HEADERS - 1].id))
      @(negedge clk);
  endtask

  // spacing, posts in the slot of their header, and moved appends
  task automatic posting_measure(posting_stream p);
    longint first;
    longint last;
    longint taken;
    longint offset;
    p.miss = "";
    p.miss_cycle = FOREVER;
    first = header_cycle_of[p.items[0].id];
    p.per_header = real'(header_cycle_of[p.items[POSTING_HEADERS].id] - first) / real'(POSTING_HEADERS);
    for (int i = 1; i <= POSTING_HEADERS; i++)
      if (header_cycle_of[p.items[i].id] - header_cycle_of[p.items[i - 1].id] != SLOT) begin
        p.miss_cycle = header_cycle_of[p.items[i].id];
        p.miss = $sformatf("header %0d accepted %0d cycles after the one ahead", i, p.miss_cycle - header_cycle_of[p.items[i - 1].id]);
        break;
      end
    p.carried = 0;
    foreach (p.posts[k]) begin
      taken = command_cycle_of[p.posts[k].id];
      offset = taken - header_cycle_of[p.items[k + 1].id];
      if (offset >= p.delay && offset < 4)
        p.carried++;
      else if (taken < p.miss_cycle) begin
        p.miss_cycle = taken;
        p.miss = $sformatf("post %0d taken %0d cycles after its header", k, offset);
      end
    end

    p.moves = 0;
    p.pairs = 0;
    last = slot_index(header_cycle_of[p.items[POSTING_HEADERS].id]) + 1;
    foreach (moved_slots[i])
      if (moved_slots[i] > slot_index(first) && moved_slots[i] <= last) begin
        p.moves++;
        posting_positions[moved_positions[i]] = 1;
        if (moved_in(moved_slots[i] - 1) >= 0)
          p.pairs++;
      end
  endtask

  // Every landed message is taken back in landing order by a receive of its
  // own word, and found at the position where its append went. The target
  // lists are read in order by headers of their keys. A released overflow
  // buffer stays in its block until the next search, which then hits behind
  // four dead positions.
  task automatic posting_check(posting_stream batch[$]);
    message_item landed[$];
    command_item found[$];
    message_item checks[$];
    int          order[$];
    int          count;
    int          position;
    outcome_t    result;
    ordered = 1;
    foreach (batch[b]) begin
      for (int c = 0; c < 2; c++) begin
        count = 0;
        if (c == 1)
          foreach (batch[b].early[i]) begin
            landed.push_back(batch[b].early[i]);
            order.push_back(count++);
          end
        foreach (batch[b].items[i])
          if (i % 2 == c) begin
            landed.push_back(batch[b].items[i]);
            order.push_back(count++);
          end
      end
    end
    foreach (landed[i])
      found.push_back(post_receive(landed[i].header[63:0], 56'd0, random_address(), LANDING_RECEIVE, 16'($urandom)));
    quiesce();
    foreach (found[i]) begin
      expect_header(landed[i], UNEXPECTED_LANDED, 0, 1);
      expect_command(found[i], UNEXPECTED_FOUND, 0);
      result = model.command_outcomes[command_number_of[found[i].id]];
      if (result.position != landing_placed[landed[i].id] + 1)
        fail($sformatf("scenario: receive for message %0d of context %0d found it at position %0d, intended %0d",
                       order[i], landed[i].header[63:56], result.position, landing_placed[landed[i].id] + 1));
    end

    order.delete();
    foreach (batch[b])
      for (int d = 0; d < 2; d++)
        for (int i = 0; i < batch[b].fill[d] + POSTING_HEADERS / 2; i++) begin
          checks.push_back(send_word(word_of(posting_context(batch[b], 2 + d), (i < batch[b].fill[d]) ? LANDING_FILLER_RANK : LANDING_POST_RANK,
                                             (i < batch[b].fill[d]) ? i : i - batch[b].fill[d]),
                                     batch[b].overflow ? 50 : $urandom_range(160)));
          order.push_back(i);
        end
    quiesce();
    foreach (checks[i]) begin
      position = order[i] % 4 + 1;
      if (batch[0].overflow && order[i] > 0 && order[i] % 4 == 0)
        position = 5;
      expect_header(checks[i], batch[0].overflow ? UNEXPECTED_LANDED : RECEIVE_DONE, 0, position);
      if (batch[0].overflow && !model.header_outcomes[header_number_of[checks[i].id]].released)
        fail($sformatf("scenario: header %0d left its overflow entry live", checks[i].id));
    end
  endtask

  task automatic posting_batch(posting_stream batch[$]);
    ordered = 1;
    foreach (batch[b])
      posting_lists(batch[b]);
    quiesce();
    while (cycle < command_times[command_times.size() - 1] + LANDING_REOPEN)
      @(posedge clk);

    foreach (batch[b])
      posting_offer(batch[b]);
    quiesce();
    place_landings();
    foreach (batch[b]) begin
      posting_measure(batch[b]);
      foreach (batch[b].posts[k])
        expect_command(batch[b].posts[k], 0, 0);
      posting_moves += batch[b].moves;
      posting_pairs += batch[b].pairs;
    end
    posting_check(batch);
  endtask

  // one line for the 16 target positions of a kind, a delay and a distance
  task automatic posting_summary(posting_stream group[$]);
    real   fastest;
    real   slowest;
    int    carried;
    int    reached;
    int    failing;
    string first_miss;
    fastest = 1.0e9;
    slowest = 0.0;
    carried = 0;
    reached = 0;
    failing = 0;
    first_miss = "";
    foreach (group[g]) begin
      if (group[g].per_header < fastest)
        fastest = group[g].per_header;
      if (group[g].per_header > slowest)
        slowest = group[g].per_header;
      carried += group[g].carried;
      if (group[g].moves > 0)
        reached++;
      if (group[g].miss != "") begin
        if (failing == 0)
          first_miss = $sformatf("; first miss (D1 at %0d, D2 at %0d) at cycle %0d: %0s",
                                 group[g].fill[0], group[g].fill[1], group[g].miss_cycle, group[g].miss);
        failing++;
        posting_misses = $sformatf("%0s\n  %0s: cycles_per_header %0.3f, %0d of %0d posts carried, first miss at cycle %0d: %0s",
                                   posting_misses, posting_name(group[g]), group[g].per_header, group[g].carried, POSTING_HEADERS,
                                   group[g].miss_cycle, group[g].miss);
      end
    end
    $display("post_beside_two_posting %0s %0d cycles after its header, B %0d ahead of A: cycles_per_header %0.3f to %0.3f, %0d of %0d posts carried, %0d of %0d streams failed, %0d moved an append%0s",
             landing_kind(group[0].overflow), group[0].delay, group[0].ahead, fastest, slowest, carried, group.size() * POSTING_HEADERS,
             failing, group.size(), reached, first_miss);
  endtask

  task automatic test_post_beside_two_posting();
    posting_stream p;
    posting_stream batch[$];
    posting_stream group[$];
    bit            started;
    cycle_limit = 600000;
    start_run();
    started = 0;
    for (int overflow = 0; overflow < 2; overflow++)
      for (int delay = 0; delay <= 3; delay += 3)
        for (int ahead = 0; ahead < 4; ahead++) begin
          group.delete();
          for (int target = 0; target < 16; target++) begin
            p = new;
            p.set = batch.size();
            p.ahead = ahead;
            p.fill = '{target / 4, target % 4};
            p.delay = delay;
            p.overflow = overflow;
            batch.push_back(p);
            group.push_back(p);
            if (batch.size() == POSTING_SETS) begin
              if (started)
                landing_restart();
              started = 1;
              posting_batch(batch);
              batch.delete();
            end
          end
          posting_summary(group);
        end

    $display("post_beside_two_posting: %0d write cycles moved an append, %0d of them right behind another; positions passed:%0s%0s%0s%0s",
             posting_moves, posting_pairs, posting_positions[0] ? " 1" : "", posting_positions[1] ? " 2" : "",
             posting_positions[2] ? " 3" : "", posting_positions[3] ? " 4" : "");
    if (posting_misses != "")
      fail($sformatf("headers took more than 6 cycles each or posts were not carried:%0s", posting_misses));
    if (posting_pairs == 0)
      fail("run did not reach its case, no two write cycles in a row that each move an append");
    finish_run();
  endtask

  // SEARCHES SHARING THE SLOTS WITH LANDING HEADERS
  // One to three contexts land in turn in catch-all overflow buffers, with
  // short headers offered back to back, so a header waits in every slot.
  // Commands go back to back in rounds: one to three receives into context
  // D, which has no header and is carried, then one receive into context S,
  // whose unexpected list holds two blocks, so it searches and misses. A
  // receive into D on the position where the append of the slot ahead would
  // go moves that append one position on, and the run must put a search
  // right behind such a move at each of the four positions. Commands must
  // keep to one slot in eight, their empty slots
  // included, so the headers between the first and the last search go at
  // 48/7 cycles a header or better.
  //
  // A search taken in a header's slot reaches the next header four slots
  // later, after its empty slot, its frame and the empty slot behind. Each
  // search costs four slots once the headers stop, so only the head of each
  // landing list is taken back: every message up to the fourth header after
  // the first search that took longer, and at least up to the second search.
  // The rest is checked by its events.
  localparam int SHARE_FIRST = 20;               // landing contexts 20 to 22
  localparam int SHARE_SEARCHED = 24;
  localparam int SHARE_TARGET = 25;
  localparam int SHARE_SEARCH_RANK = 2;
  localparam int SHARE_MESSAGES = 8;             // landed on S before the stream
  localparam int SHARE_ROUNDS = 11;              // ten rounds from the first search to the last
  localparam int SHARE_TAIL = 4;                 // headers after the last search
  localparam int SHARE_QUEUED = 3;               // headers kept waiting in the driver's queue
  localparam int SHARE_SEARCH_SLOTS = 4;         // from a search to the next header

  message_item share_items[$];
  bit          share_feeding = 0;
  int          share_tag = 0;
  string       share_misses = "";
  int          share_gaps[$];                     // slots from each search to the next header
  int          share_behind = 0;                  // searches right behind a moved append
  bit          share_positions[4];                // positions passed by those moves

  task automatic share_feed(int landing);
    int next;
    next = 0;
    while (share_feeding) begin
      while (header_queue.size() < SHARE_QUEUED) begin
        share_items.push_back(send(SHARE_FIRST + next % landing, LANDING_RANK, share_tag++, $urandom_range(32)));
        next++;
      end
      @(posedge clk);
    end
  endtask

  task automatic share_stream(int landing, int carried, int fill);
    string       name;
    message_item early[$];
    message_item checks[$];
    message_item landed[$];
    command_item receives[$];
    command_item searches[$];
    command_item found[$];
    int          order[$];
    int          count;
    longint      start;
    longint      finish;
    longint      taken;
    longint      after;
    longint      found_until;
    int          held_back;
    int          behind;
    int          slots;
    int          headers;
    int          gap;
    string       gap_text;
    real         per_header;
    outcome_t    result;
    name = $sformatf("%0d landing %0s, %0d carried receives a round, D at %0d entries",
                     landing, (landing == 1) ? "context" : "contexts", carried, fill);

    // lists
    ordered = 1;
    for (int c = 0; c < landing; c++)
      void'(post_overflow(word_of(SHARE_FIRST + c, LANDING_RANK, 0), {24'd0, 32'hFFFF_FFFF}, random_address(), 24'hFF_FFFF, 0, 64));
    void'(post_overflow(word_of(SHARE_SEARCHED, LANDING_RANK, 0), {24'd0, 32'hFFFF_FFFF}, random_address(), 24'hFF_FFFF, 0, 64));
    for (int i = 0; i < fill; i++)
      receives.push_back(post_receive(word_of(SHARE_TARGET, LANDING_FILLER_RANK, i), 56'd0, random_address(), LANDING_RECEIVE, 16'($urandom)));
    for (int i = 0; i < SHARE_MESSAGES; i++)
      early.push_back(send(SHARE_SEARCHED, LANDING_RANK, share_tag++, $urandom_range(32)));
    quiesce();
    while (cycle < command_times[command_times.size() - 1] + LANDING_REOPEN)
      @(posedge clk);

    // rounds of commands beside headers that always wait
    ordered = 0;
    share_items.delete();
    share_feeding = 1;
    fork
      share_feed(landing);
    join_none
    while (share_items.size() == 0 || !header_cycle_of.exists(share_items[0].id))
      @(posedge clk);
    for (int r = 0; r < SHARE_ROUNDS; r++) begin
      for (int i = 0; i < carried; i++)
        receives.push_back(post_receive(word_of(SHARE_TARGET, LANDING_POST_RANK, carried * r + i), 56'd0, random_address(), LANDING_RECEIVE, 16'($urandom)));
      searches.push_back(post_receive(word_of(SHARE_SEARCHED, SHARE_SEARCH_RANK, r), 56'd0, random_address(), LANDING_RECEIVE, 16'($urandom)));
    end
    while (!command_finished.exists(searches[SHARE_ROUNDS - 1].id))
      @(posedge clk);
    count = headers_total;
    while (headers_total < count + SHARE_TAIL)
      @(posedge clk);
    share_feeding = 0;
    quiesce();

    // share of the slots, over whole rounds
    start = slot_start(command_cycle_of[searches[0].id]);
    finish = slot_start(command_cycle_of[searches[SHARE_ROUNDS - 1].id]);
    slots = int'((finish - start) / SLOT);
    headers = 0;
    foreach (share_items[i])
      if (header_cycle_of.exists(share_items[i].id) && header_cycle_of[share_items[i].id] >= start && header_cycle_of[share_items[i].id] < finish)
        headers++;
    per_header = real'(finish - start) / real'(headers);

    // slots from each search to the next header, and searches right behind a moved append
    place_landings();
    gap_text = "";
    held_back = -1;
    behind = 0;
    foreach (searches[r]) begin
      taken = command_cycle_of[searches[r].id];
      if (moved_in(slot_index(taken) - 1) >= 0) begin
        behind++;
        share_positions[moved_in(slot_index(taken) - 1)] = 1;
      end
      after = FOREVER;
      foreach (share_items[i])
        if (header_cycle_of.exists(share_items[i].id) && header_cycle_of[share_items[i].id] > taken && header_cycle_of[share_items[i].id] < after)
          after = header_cycle_of[share_items[i].id];
      gap = int'((after - slot_start(taken)) / SLOT);
      share_gaps.push_back(gap);
      if (gap > SHARE_SEARCH_SLOTS && held_back < 0)
        held_back = r;
      gap_text = $sformatf("%0s %0d", gap_text, gap);
    end
    share_behind += behind;
    if (held_back < 1)
      held_back = 1;
    if (7 * slots > 8 * headers)
      share_misses = $sformatf("%0s\n  %0s: cycles_per_header %0.3f, %0d slots for %0d headers", share_misses, name, per_header, slots, headers);

    // outcomes
    foreach (receives[i])
      expect_command(receives[i], 0, 0);
    foreach (searches[r])
      expect_command(searches[r], 0, 0);

    // the head of each landing list taken back in landing order
    count = 0;
    found_until = FOREVER;
    foreach (share_items[i])
      if (header_cycle_of[share_items[i].id] > command_cycle_of[searches[held_back].id]) begin
        count++;
        if (count == 4) begin
          found_until = header_cycle_of[share_items[i].id];
          break;
        end
      end
    ordered = 1;
    for (int c = 0; c <= landing; c++) begin
      count = 0;
      if (c == landing)
        foreach (early[i]) begin
          landed.push_back(early[i]);
          order.push_back(count++);
        end
      else
        foreach (share_items[i])
          if (share_items[i].header[63:56] == 8'(SHARE_FIRST + c) && header_cycle_of[share_items[i].id] <= found_until) begin
            landed.push_back(share_items[i]);
            order.push_back(count++);
          end
    end
    foreach (landed[i])
      found.push_back(post_receive(landed[i].header[63:0], 56'd0, random_address(), LANDING_RECEIVE, 16'($urandom)));
    quiesce();
    foreach (found[i]) begin
      expect_header(landed[i], UNEXPECTED_LANDED, 0, 1);
      expect_command(found[i], UNEXPECTED_FOUND, 0);
      result = model.command_outcomes[command_number_of[found[i].id]];
      if (result.position != landing_placed[landed[i].id] + 1)
        fail($sformatf("scenario: receive for message %0d of context %0d (%0s) found it at position %0d, intended %0d",
                       order[i], landed[i].header[63:56], name, result.position, landing_placed[landed[i].id] + 1));
    end

    // receives of D and S in order
    order.delete();
    for (int i = 0; i < fill + carried * SHARE_ROUNDS; i++) begin
      checks.push_back(send_word(word_of(SHARE_TARGET, (i < fill) ? LANDING_FILLER_RANK : LANDING_POST_RANK, (i < fill) ? i : i - fill), $urandom_range(160)));
      order.push_back(i);
    end
    for (int r = 0; r < SHARE_ROUNDS; r++) begin
      checks.push_back(send_word(word_of(SHARE_SEARCHED, SHARE_SEARCH_RANK, r), $urandom_range(160)));
      order.push_back(r);
    end
    quiesce();
    foreach (checks[i])
      expect_header(checks[i], RECEIVE_DONE, 0, order[i] % 4 + 1);

    $display("search_share %0s: cycles_per_header %0.3f (%0d slots, %0d headers over %0d rounds); slots from each search to the next header:%0s; %0d searches right behind a moved append; %0d of %0d messages taken back, up to search %0d",
             name, per_header, slots, headers, SHARE_ROUNDS - 1, gap_text, behind, found.size(), share_items.size() + SHARE_MESSAGES, held_back);
  endtask

  task automatic test_search_share();
    int    stalled;
    bit    started;
    cycle_limit = 600000;
    start_run();
    started = 0;
    for (int landing = 1; landing <= 3; landing++)
      for (int carried = 1; carried <= 3; carried++)
        for (int fill = 0; fill < 4; fill++) begin
          if (started)
            landing_restart();
          started = 1;
          share_stream(landing, carried, fill);
        end

    // searches that took longer, and searches right behind a moved append
    stalled = 0;
    foreach (share_gaps[i])
      if (share_gaps[i] > SHARE_SEARCH_SLOTS)
        stalled++;
    $display("search_share: %0d of %0d searches reached the next header more than %0d slots after their own",
             stalled, share_gaps.size(), SHARE_SEARCH_SLOTS);
    $display("search_share: %0d of %0d searches right behind a moved append; positions passed:%0s%0s%0s%0s",
             share_behind, share_gaps.size(), share_positions[0] ? " 1" : "", share_positions[1] ? " 2" : "",
             share_positions[2] ? " 3" : "", share_positions[3] ? " 4" : "");
    if (share_misses != "")
      fail($sformatf("commands took more than one slot in eight while headers waited:%0s", share_misses));
    if (!(share_positions[0] && share_positions[1] && share_positions[2] && share_positions[3]))
      fail("run did not reach its case, no search right behind an append moved past one of the four positions");
    finish_run();
  endtask

  // POSTS INTO MANY LISTS BESIDE MANY LANDING CONTEXTS
  // N landing contexts each have one catch-all overflow buffer and an
  // unexpected list 0 to 3 entries into its block, and N posted contexts hold
  // 0 to 3 entries in their priority or overflow list. A lead header and
  // then 12 rounds of headers, 0 to 160 bytes, go back to back from the
  // landing contexts in turn, and every header behind the lead has one post
  // in its slot into the posted contexts in turn. So every append can meet a
  // post on its position in the write cycle that follows it.
  //
  // For each N, 16 level streams run first, in which all 2N lists stand at
  // the same level, for each level, both kinds of post and both delays. Then
  // a fixed sample of 32 list settings is run, in which each list takes every
  // level eight times, in random order from a seed of its own. The samples
  // take both kinds of post and both delays in turn. Streams
  // share a core reset as long as their contexts fit. A stream fails unless
  // its headers go six cycles apart and its posts are carried. Afterwards
  // every landed message is found again, at the position where its append
  // went, and the posted lists are read back in order.
  localparam int MANY_SAMPLES = 32;
  localparam int MANY_ROUNDS = 12;
  localparam int MANY_LEVEL_ROUNDS = 12;
  localparam int MANY_GAP = 3 * SLOT;            // idle cycles ahead of each lead header
  localparam int MANY_LARGEST = 8;

  class many_stream;
    int          count;                          // landing contexts, and as many posted ones
    int          base;                           // first context
    int          sample;
    int          level;                          // -1 for a sampled stream
    int          rounds;
    int          early[MANY_LARGEST];            // unexpected entries of each landing context
    int          fill[MANY_LARGEST];             // entries of each posted context
    int          delay;
    bit          overflow;
    message_item early_items[$];
    message_item items[$];                       // lead header first
    command_item posts[$];                       // post k goes with items[k + 1]
    real         per_header;
    int          carried;
    int          moves;
    longint      miss_cycle;
    string       miss;
  endclass

  int          many_counts[5] = '{3, 4, 5, 6, 8};
  int          many_tag = 0;
  int          many_moves = 0;
  string       many_misses = "";
  int          many_levels[2 * MANY_LARGEST][MANY_SAMPLES];
  logic [31:0] many_random_state;

  function automatic int many_random(int range);
    many_random_state ^= many_random_state << 13;
    many_random_state ^= many_random_state >> 17;
    many_random_state ^= many_random_state << 5;
    return int'(many_random_state % 32'(range));
  endfunction

  // Each list takes every level eight times, shuffled from a seed for each N.
  function automatic void many_sample(int count);
    int order[MANY_SAMPLES];
    int k;
    int swap;
    many_random_state = 32'h9E37_79B9 ^ 32'(count * 7919);
    for (int list = 0; list < 2 * count; list++) begin
      for (int i = 0; i < MANY_SAMPLES; i++)
        order[i] = i % 4;
      for (int i = MANY_SAMPLES - 1; i > 0; i--) begin
        k = many_random(i + 1);
        swap = order[i];
        order[i] = order[k];
        order[k] = swap;
      end
      for (int i = 0; i < MANY_SAMPLES; i++)
        many_levels[list][i] = order[i];
    end
  endfunction

  function automatic int many_landing(many_stream p, int i);
    return p.base + i;
  endfunction

  function automatic int many_posted(many_stream p, int i);
    return p.base + p.count + i;
  endfunction

  function automatic string many_name(many_stream p);
    string text;
    if (p.level >= 0)
      text = $sformatf("N=%0d level %0d", p.count, p.level);
    else
      text = $sformatf("N=%0d sample %0d", p.count, p.sample);
    text = $sformatf("%0s, %0s %0d cycles after its header, unexpected lists at", text, landing_kind(p.overflow), p.delay);
    for (int i = 0; i < p.count; i++)
      text = $sformatf("%0s %0d", text, p.early[i]);
    text = $sformatf("%0s, posted lists at", text);
    for (int i = 0; i < p.count; i++)
      text = $sformatf("%0s %0d", text, p.fill[i]);
    return text;
  endfunction

  // Delay 0 is planned one slot after the header ahead, as in pair_timing.
  task automatic many_timing(many_stream p);
    message_item base;
    foreach (p.posts[k]) begin
      base = p.items[(p.delay == 0) ? k : k + 1];
      while (!header_cycle_of.exists(base.id))
        @(negedge clk);
      p.posts[k].last_at = header_cycle_of[base.id] + ((p.delay == 0) ? SLOT : p.delay);
    end
  endtask

  task automatic many_offer(many_stream p);
    message_item item;
    command_item post;
    int          headers;
    headers = p.rounds * p.count;
    ordered = 0;
    item = send(many_landing(p, 0), LANDING_RANK, many_tag++, $urandom_range(160));
    item.idle_before = MANY_GAP;
    p.items.push_back(item);
    for (int k = 0; k < headers; k++) begin
      p.items.push_back(send(many_landing(p, (k + 1) % p.count), LANDING_RANK, many_tag++, $urandom_range(160)));
      post = landing_post(p.overflow, word_of(many_posted(p, k % p.count), LANDING_POST_RANK, k / p.count));
      post.last_at = FOREVER;
      p.posts.push_back(post);
    end
    fork
      many_timing(p);
    join_none
    while (!header_finished.exists(p.items[headers].id) || !command_finished.exists(p.posts[headers - 1].id))
      @(negedge clk);
  endtask

  task automatic many_measure(many_stream p);
    longint first;
    longint last;
    longint taken;
    longint offset;
    int     headers;
    headers = p.rounds * p.count;
    p.miss = "";
    p.miss_cycle = FOREVER;
    first = header_cycle_of[p.items[0].id];
    last = header_cycle_of[p.items[headers].id];
    p.per_header = real'(last - first) / real'(headers);
    for (int i = 1; i <= headers; i++)
      if (header_cycle_of[p.items[i].id] - header_cycle_of[p.items[i - 1].id] != SLOT) begin
        p.miss_cycle = header_cycle_of[p.items[i].id];
        p.miss = $sformatf("header %0d accepted %0d cycles after the one ahead", i, p.miss_cycle - header_cycle_of[p.items[i - 1].id]);
        break;
      end
    p.carried = 0;
    foreach (p.posts[k]) begin
      taken = command_cycle_of[p.posts[k].id];
      offset = taken - header_cycle_of[p.items[k + 1].id];
      if (offset >= p.delay && offset < 4)
        p.carried++;
      else if (taken < p.miss_cycle) begin
        p.miss_cycle = taken;
        p.miss = $sformatf("post %0d taken %0d cycles after its header", k, offset);
      end
    end
    p.moves = 0;
    foreach (moved_slots[i])
      if (moved_slots[i] > slot_index(first) && moved_slots[i] <= slot_index(last) + 1)
        p.moves++;
  endtask

  // Messages go back in landing order, each found at the position where its
  // append went. The posted lists are read in order by headers of their keys.
  task automatic many_check(many_stream batch[$]);
    message_item landed[$];
    command_item found[$];
    message_item checks[$];
    int          order[$];
    bit          overflow[$];
    int          count;
    int          position;
    outcome_t    result;
    ordered = 1;
    foreach (batch[b])
      for (int c = 0; c < batch[b].count; c++) begin
        count = 0;
        foreach (batch[b].early_items[i])
          if (batch[b].early_items[i].header[63:56] == 8'(many_landing(batch[b], c))) begin
            landed.push_back(batch[b].early_items[i]);
            order.push_back(count++);
          end
        foreach (batch[b].items[i])
          if (batch[b].items[i].header[63:56] == 8'(many_landing(batch[b], c))) begin
            landed.push_back(batch[b].items[i]);
            order.push_back(count++);
          end
      end
    foreach (landed[i])
      found.push_back(post_receive(landed[i].header[63:0], 56'd0, random_address(), LANDING_RECEIVE, 16'($urandom)));
    quiesce();
    foreach (found[i]) begin
      expect_header(landed[i], UNEXPECTED_LANDED, 0, 1);
      expect_command(found[i], UNEXPECTED_FOUND, 0);
      result = model.command_outcomes[command_number_of[found[i].id]];
      if (result.position != landing_placed[landed[i].id] + 1)
        fail($sformatf("scenario: receive for message %0d of context %0d found it at position %0d, intended %0d",
                       order[i], landed[i].header[63:56], result.position, landing_placed[landed[i].id] + 1));
    end

    order.delete();
    foreach (batch[b])
      for (int d = 0; d < batch[b].count; d++)
        for (int i = 0; i < batch[b].fill[d] + batch[b].rounds; i++) begin
          checks.push_back(send_word(word_of(many_posted(batch[b], d), (i < batch[b].fill[d]) ? LANDING_FILLER_RANK : LANDING_POST_RANK,
                                             (i < batch[b].fill[d]) ? i : i - batch[b].fill[d]),
                                     batch[b].overflow ? 50 : $urandom_range(160)));
          order.push_back(i);
          overflow.push_back(batch[b].overflow);
        end
    quiesce();
    foreach (checks[i]) begin
      position = order[i] % 4 + 1;
      if (overflow[i] && order[i] > 0 && order[i] % 4 == 0)
        position = 5;
      expect_header(checks[i], overflow[i] ? UNEXPECTED_LANDED : RECEIVE_DONE, 0, position);
      if (overflow[i] && !model.header_outcomes[header_number_of[checks[i].id]].released)
        fail($sformatf("scenario: header %0d left its overflow entry live", checks[i].id));
    end
  endtask

  // Posts and buffers first and the early landings last, so no post is
  // carried beside an early landing.
  task automatic many_batch(many_stream batch[$]);
    ordered = 1;
    foreach (batch[b]) begin
      for (int c = 0; c < batch[b].count; c++)
        void'(post_overflow(word_of(many_landing(batch[b], c), LANDING_RANK, 0), {24'd0, 32'hFFFF_FFFF}, random_address(), 24'hFF_FFFF, 0, 64));
      for (int d = 0; d < batch[b].count; d++)
        for (int i = 0; i < batch[b].fill[d]; i++)
          void'(landing_post(batch[b].overflow, word_of(many_posted(batch[b], d), LANDING_FILLER_RANK, i)));
    end
    foreach (batch[b])
      for (int c = 0; c < batch[b].count; c++)
        for (int i = 0; i < batch[b].early[c]; i++)
          batch[b].early_items.push_back(send(many_landing(batch[b], c), LANDING_RANK, many_tag++, $urandom_range(160)));
    quiesce();
    while (cycle < command_times[command_times.size() - 1] + LANDING_REOPEN)
      @(posedge clk);

    foreach (batch[b])
      many_offer(batch[b]);
    quiesce();
    place_landings();
    foreach (batch[b]) begin
      many_measure(batch[b]);
      foreach (batch[b].posts[k])
        expect_command(batch[b].posts[k], 0, 0);
      many_moves += batch[b].moves;
    end
    many_check(batch);
  endtask

  task automatic many_summary(many_stream group[$]);
    real   fastest[2];
    real   slowest[2];
    int    streams[2];
    int    failing[2];
    int    carried;
    int    posts;
    int    moves;
    int    kind;
    string first_miss;
    fastest = '{1.0e9, 1.0e9};
    slowest = '{0.0, 0.0};
    streams = '{0, 0};
    failing = '{0, 0};
    carried = 0;
    posts = 0;
    moves = 0;
    first_miss = "";
    foreach (group[g]) begin
      kind = (group[g].level >= 0) ? 0 : 1;
      streams[kind]++;
      if (group[g].per_header < fastest[kind])
        fastest[kind] = group[g].per_header;
      if (group[g].per_header > slowest[kind])
        slowest[kind] = group[g].per_header;
      carried += group[g].carried;
      posts += group[g].posts.size();
      moves += group[g].moves;
      if (group[g].miss != "") begin
        if (failing[0] + failing[1] == 0)
          first_miss = $sformatf("; first miss (%0s) at cycle %0d: %0s", many_name(group[g]), group[g].miss_cycle, group[g].miss);
        failing[kind]++;
        many_misses = $sformatf("%0s\n  %0s: cycles_per_header %0.3f, %0d of %0d posts carried, first miss at cycle %0d: %0s",
                                many_misses, many_name(group[g]), group[g].per_header, group[g].carried, group[g].posts.size(),
                                group[g].miss_cycle, group[g].miss);
      end
    end
    $display("post_beside_many_posting N=%0d: level streams cycles_per_header %0.3f to %0.3f, %0d of %0d failed; sampled streams cycles_per_header %0.3f to %0.3f, %0d of %0d failed; %0d of %0d posts carried, %0d of %0d streams failed, %0d write cycles moved an append%0s",
             group[0].count, fastest[0], slowest[0], failing[0], streams[0], fastest[1], slowest[1], failing[1], streams[1],
             carried, posts, failing[0] + failing[1], group.size(), moves, first_miss);
  endtask

  task automatic test_post_beside_many_posting();
    many_stream p;
    many_stream batch[$];
    many_stream group[$];
    many_stream streams[$];
    int         fits;
    bit         started;
    cycle_limit = 1000000;
    start_run();
    started = 0;
    foreach (many_counts[n]) begin
      many_sample(many_counts[n]);
      fits = CONTEXTS / (2 * many_counts[n]);
      group.delete();
      streams.delete();

      // Level streams
      for (int level = 0; level < 4; level++)
        for (int setting = 0; setting < 4; setting++) begin
          p = new;
          p.count = many_counts[n];
          p.level = level;
          p.sample = -1;
          p.rounds = MANY_LEVEL_ROUNDS;
          p.overflow = setting % 2;
          p.delay = (setting / 2 == 0) ? 0 : 3;
          for (int i = 0; i < p.count; i++) begin
            p.early[i] = level;
            p.fill[i] = level;
          end
          streams.push_back(p);
        end

      // Sampled streams
      for (int sample = 0; sample < MANY_SAMPLES; sample++) begin
        p = new;
        p.count = many_counts[n];
        p.level = -1;
        p.sample = sample;
        p.rounds = MANY_ROUNDS;
        p.overflow = sample % 2;
        p.delay = ((sample / 2) % 2 == 0) ? 0 : 3;
        for (int i = 0; i < p.count; i++) begin
          p.early[i] = many_levels[i][sample];
          p.fill[i] = many_levels[p.count + i][sample];
        end
        streams.push_back(p);
      end

      // Level and sampled streams go in batches of their own.
      foreach (streams[s]) begin
        p = streams[s];
        p.base = 2 * p.count * batch.size();
        batch.push_back(p);
        group.push_back(p);
        if (batch.size() == fits || s == streams.size() - 1 || (p.level >= 0 && streams[s + 1].level < 0)) begin
          if (started)
            landing_restart();
          started = 1;
          many_batch(batch);
          batch.delete();
        end
      end
      many_summary(group);
    end

    $display("post_beside_many_posting: %0d write cycles moved an append", many_moves);
    if (many_misses != "")
      fail($sformatf("headers took more than 6 cycles each or posts were not carried:%0s", many_misses));
    if (many_moves == 0)
      fail("run did not reach its case, no write cycle that moves an append");
    finish_run();
  endtask

  // SKIP FROM THE FOURTH POSITION WITH A SHORT POOL
  // Landing context L holds three messages in its unexpected tail block and
  // posted context P three entries in its tail block. A header of L appends
  // at the fourth position, and a post into P offered in the slot of the
  // next header fills the fourth position of P, so a carried post moves the
  // append into a new block. The filler context takes the pool down to 0, 1
  // or 2 blocks first. The post must go to a slot of its own when the pool
  // holds no block, or one while the second header can be appended, and be
  // carried otherwise. The second header is of L, of context A, whose
  // unexpected list has room, or of context N, which has no overflow list.
  // Each stream starts from a core reset.
  localparam int SKIP_FILLER = 0;
  localparam int SKIP_LANDING = 1;
  localparam int SKIP_POSTED = 2;
  localparam int SKIP_OTHER = 3;
  localparam int SKIP_PLAIN = 4;
  localparam int SKIP_PLAIN_RANK = 7;
  localparam int SKIP_LIST_BLOCKS = 6;           // blocks of the lists of L, P, A and N
  localparam int SKIP_GAP = 3 * SLOT;

  int    skip_carried_moves[3] = '{default: 0};  // by pool, carried posts that moved the append
  int    skip_own_slots[3] = '{default: 0};      // by pool, posts sent to a slot of their own
  int    skip_streams = 0;

  function automatic string skip_second(int kind);
    case (kind)
      0: return "L";
      1: return "A";
      default: return "N";
    endcase
  endfunction

  function automatic void skip_miss(string name, string text);
    fail($sformatf("scenario (%0s): %0s", name, text));
  endfunction

  task automatic skip_free(string name, int blocks);
    logic [31:0] result;
    expect_free(blocks);
    apb_read(FREE_BLOCKS, result);
    if (result != 32'(blocks))
      skip_miss(name, $sformatf("FREE_BLOCKS read %0d, intended %0d", result, blocks));
  endtask

  task automatic skip_second_timing(command_item post, message_item second, int delay);
    while (!header_cycle_of.exists(second.id))
      @(negedge clk);
    post.last_at = header_cycle_of[second.id] + delay;
  endtask

  task automatic skip_stream(int pool, int kind, bit overflow);
    string       name;
    int          delay;
    int          fillers;
    int          punts_before;
    int          moves_before;
    int          after;
    bit          appendable;
    bit          carried;
    longint      taken;
    logic [63:0] plain_word;
    message_item early[$];
    message_item other_early;
    message_item lead;
    message_item second;
    command_item post;
    command_item back;
    message_item landed[$];
    int          intended[$];
    command_item found[$];
    message_item checks[$];
    outcome_t    result;

    delay = overflow ? 1 : 3;
    name = $sformatf("pool %0d, second header of %0s, %0s %0d cycles after it", pool, skip_second(kind), landing_kind(overflow), delay);
    appendable = kind != 2;
    carried = pool == 2 || (pool == 1 && !appendable);
    plain_word = word_of(SKIP_PLAIN, SKIP_PLAIN_RANK, 1);

    // filler blocks, then the lists
    ordered = 1;
    fillers = 4 * (BLOCKS - SKIP_LIST_BLOCKS - pool - 1) + 1;
    for (int i = 0; i < fillers; i++)
      void'(post_overflow(word_of(SKIP_FILLER, 1, i), 56'd0, random_address(), 64, 0, 0));
    void'(post_overflow(word_of(SKIP_LANDING, LANDING_RANK, 0), {24'd0, 32'hFFFF_FFFF}, random_address(), 24'hFF_FFFF, 0, 64));
    void'(post_overflow(word_of(SKIP_OTHER, LANDING_RANK, 0), {24'd0, 32'hFFFF_FFFF}, random_address(), 24'hFF_FFFF, 0, 64));
    for (int i = 0; i < 3; i++)
      void'(landing_post(overflow, word_of(SKIP_POSTED, LANDING_FILLER_RANK, i)));
    void'(post_receive(plain_word, 56'd0, random_address(), LANDING_RECEIVE, 16'($urandom)));
    for (int i = 0; i < 3; i++)
      early.push_back(send(SKIP_LANDING, LANDING_RANK, i, $urandom_range(160)));
    other_early = send(SKIP_OTHER, LANDING_RANK, 0, $urandom_range(160));
    quiesce();
    foreach (early[i])
      expect_header(early[i], UNEXPECTED_LANDED, 0, 1);
    expect_header(other_early, UNEXPECTED_LANDED, 0, 1);
    skip_free(name, pool);
    while (cycle < command_times[command_times.size() - 1] + LANDING_REOPEN)
      @(posedge clk);

    // lead header, second header and the post into P
    ordered = 0;
    punts_before = model.punts;
    moves_before = model.moves;
    lead = send(SKIP_LANDING, LANDING_RANK, 3, $urandom_range(160));
    lead.idle_before = SKIP_GAP;
    case (kind)
      0: second = send(SKIP_LANDING, LANDING_RANK, 4, $urandom_range(160));
      1: second = send(SKIP_OTHER, LANDING_RANK, 1, $urandom_range(160));
      default: second = send_word(plain_word, $urandom_range(160));
    endcase
    post = landing_post(overflow, word_of(SKIP_POSTED, LANDING_POST_RANK, 0));
    post.after_header = lead.id;
    post.last_after = second.id;
    post.last_at = FOREVER;
    fork
      skip_second_timing(post, second, delay);
    join_none
    while (!header_finished.exists(second.id) || !command_finished.exists(post.id))
      @(negedge clk);
    quiesce();

    // slot of the post and the headers
    if (header_cycle_of[second.id] - header_cycle_of[lead.id] != SLOT)
      skip_miss(name, $sformatf("second header accepted %0d cycles after the lead", header_cycle_of[second.id] - header_cycle_of[lead.id]));
    // A post for a slot of its own may still be taken in a header's slot,
    // as a search is, so only the carried one is held to its slot here.
    taken = command_cycle_of[post.id];
    if (carried && !(slot_index(taken) == slot_index(header_cycle_of[second.id]) && taken - header_cycle_of[second.id] >= delay))
      skip_miss(name, $sformatf("post taken %0d cycles after the second header, intended in its slot", taken - header_cycle_of[second.id]));

    // outcomes and the pool
    expect_header(lead, UNEXPECTED_LANDED, 0, 1);
    case (kind)
      0: expect_header(second, (pool == 0) ? PUNT : UNEXPECTED_LANDED, REASON_POOL_EMPTY, (pool == 0) ? 0 : 1);
      1: expect_header(second, UNEXPECTED_LANDED, 0, 1);
      default: expect_header(second, RECEIVE_DONE, 0, 1);
    endcase
    expect_command(post, 0, 0);
    if (model.punts - punts_before != ((kind == 0 && pool == 0) ? 1 : 0))
      skip_miss(name, $sformatf("%0d headers punted, intended %0d", model.punts - punts_before, (kind == 0 && pool == 0) ? 1 : 0));
    if (model.moves - moves_before != (carried ? 1 : 0))
      skip_miss(name, $sformatf("%0d appends moved, intended %0d", model.moves - moves_before, carried ? 1 : 0));
    after = pool - (carried ? 1 : 0) - ((kind == 0 && pool == 1 && !carried) ? 1 : 0);
    skip_free(name, after);
    if (carried && model.moves > moves_before)
      skip_carried_moves[pool]++;

    // landed messages back in order, each at its position
    ordered = 1;
    if (kind == 0 && pool == 0) begin
      back = hand_back(SKIP_LANDING, model.punt_count[SKIP_LANDING], 0);
      quiesce();
      expect_command(back, HAND_BACK_DONE, 1);
    end
    foreach (early[i]) begin
      landed.push_back(early[i]);
      intended.push_back(i + 1);
    end
    landed.push_back(lead);
    intended.push_back(carried ? 1 : 4);
    if (kind == 0 && pool > 0) begin
      landed.push_back(second);
      intended.push_back(carried ? 2 : 1);
    end
    landed.push_back(other_early);
    intended.push_back(1);
    if (kind == 1) begin
      landed.push_back(second);
      intended.push_back(2);
    end

    // The pool is read after every receive, so a moved append shows in the
    // release of its first block.
    foreach (landed[i]) begin
      found.push_back(post_receive(landed[i].header[63:0], 56'd0, random_address(), LANDING_RECEIVE, 16'($urandom)));
      quiesce();
      apb_quiet_read(FREE_BLOCKS);
    end
    foreach (found[i]) begin
      expect_command(found[i], UNEXPECTED_FOUND, 0);
      result = model.command_outcomes[command_number_of[found[i].id]];
      if (result.position != intended[i])
        skip_miss(name, $sformatf("receive for message %0d of context %0d found it at position %0d, intended %0d",
                                  i, landed[i].header[63:56], result.position, intended[i]));
    end

    // P read back in order
    for (int i = 0; i < 4; i++)
      checks.push_back(send(SKIP_POSTED, (i < 3) ? LANDING_FILLER_RANK : LANDING_POST_RANK, (i < 3) ? i : 0,
                            overflow ? 50 : $urandom_range(160)));
    quiesce();
    foreach (checks[i]) begin
      expect_header(checks[i], overflow ? UNEXPECTED_LANDED : RECEIVE_DONE, 0, i + 1);
      if (overflow && !model.header_outcomes[header_number_of[checks[i].id]].released)
        skip_miss(name, $sformatf("header %0d left its overflow entry live", checks[i].id));
    end

    skip_streams++;
    if (!carried)
      skip_own_slots[pool]++;
    $display("skip_short_pool %0s: post %0s, taken %0d cycles after the second header, %0d appends moved, FREE_BLOCKS %0d before and %0d after",
             name, carried ? "carried" : "in a slot of its own", taken - header_cycle_of[second.id], model.moves - moves_before, pool, after);
  endtask

  task automatic test_skip_short_pool();
    bit started;
    cycle_limit = 2000000;
    start_run();
    started = 0;
    for (int pool = 0; pool < 3; pool++)
      for (int kind = 0; kind < 3; kind++)
        for (int overflow = 0; overflow < 2; overflow++) begin
          if (started)
            landing_restart();
          started = 1;
          skip_stream(pool, kind, overflow);
        end

    $display("skip_short_pool: %0d streams; carried posts that moved the append at pool 0, 1, 2: %0d, %0d, %0d; posts in a slot of their own at pool 0, 1, 2: %0d, %0d, %0d",
             skip_streams, skip_carried_moves[0], skip_carried_moves[1], skip_carried_moves[2],
             skip_own_slots[0], skip_own_slots[1], skip_own_slots[2]);
    if (skip_carried_moves[1] == 0 || skip_carried_moves[2] == 0 || skip_own_slots[0] == 0 || skip_own_slots[1] == 0)
      fail("run did not reach its case, no skip from the fourth position at pool 1 or 2, or no post in a slot of its own at pool 0 or 1");
    finish_run();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int c = 0; c < CONTEXTS; c++) begin
      firmware_punts[c] = 0;
      firmware_pending[c] = 0;
    end
    for (int i = 0; i < 3; i++) begin
      count_low[i] = 0;
      count_high[i] = 0;
      count_pending_limit[i] = -1;
    end
    for (int i = 0; i < 4; i++) begin
      ring_alternative_valid[i] = 0;
      ring_alternative[i] = 0;
    end
    model = new;
    case (test_name)
      "workload": test_workload(0);
      "workload_catch_all": test_workload(1);
      "random": test_random();
      "stalls": test_stalls();
      "window": test_window();
      "order": test_order();
      "lengths": test_lengths();
      "blocks": test_blocks();
      "events": test_events();
      "wrap": test_wrap();
      "resets": test_resets();
      "bridge": test_bridge();
      "apb_reset": test_apb_reset();
      "fairness": test_fairness();
      "header_rate": test_header_rate();
      "ready_runs": test_ready_runs();
      "ready_traffic": test_ready_traffic();
      "free_blocks": test_free_blocks();
      "depth_refusal": test_depth_refusal();
      "long_messages": test_long_messages();
      "select_mask": test_select_mask();
      "post_beside_header": test_post_beside_header();
      "carried_beside_header": test_carried_beside_header();
      "post_beside_landing": test_post_beside_landing();
      "post_beside_two_landing": test_post_beside_two_landing();
      "ring_write_during_punt": test_ring_write_during_punt();
      "search_beside_held_key": test_search_beside_held_key();
      "ring_punts_queued": test_ring_punts_queued();
      "post_beside_two_posting": test_post_beside_two_posting();
      "search_share": test_search_share();
      "post_beside_many_posting": test_post_beside_many_posting();
      "skip_short_pool": test_skip_short_pool();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
