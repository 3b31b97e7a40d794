package tme_reference;

  localparam int CONTEXTS = 32;
  localparam int BLOCKS = 256;
  localparam int LISTS = 3;
  localparam int SEARCH_BLOCKS = 5;
  localparam int CASCADE_BLOCKS = 4;

  // LISTS OF A CONTEXT
  localparam int PRIORITY_LIST = 0;
  localparam int OVERFLOW_LIST = 1;
  localparam int UNEXPECTED_LIST = 2;

  // OPCODES
  localparam logic [3:0] POST_RECEIVE = 4'd1;
  localparam logic [3:0] POST_OVERFLOW = 4'd2;
  localparam logic [3:0] HAND_BACK = 4'd3;

  // EVENT TYPES
  localparam logic [3:0] RECEIVE_DONE = 4'd1;
  localparam logic [3:0] UNEXPECTED_LANDED = 4'd2;
  localparam logic [3:0] UNEXPECTED_FOUND = 4'd3;
  localparam logic [3:0] PUNT = 4'd4;
  localparam logic [3:0] POST_REFUSED = 4'd5;
  localparam logic [3:0] OVERFLOW_RELEASED = 4'd6;
  localparam logic [3:0] HAND_BACK_DONE = 4'd7;

  // REASONS
  localparam logic [3:0] REASON_CHAIN_CONTINUES = 4'd1;
  localparam logic [3:0] REASON_PUNTED = 4'd2;
  localparam logic [3:0] REASON_POOL_EMPTY = 4'd3;
  localparam logic [3:0] REASON_CONTEXT_RANGE = 4'd4;
  localparam logic [3:0] REASON_LISTS_ENDED = 4'd5;
  localparam logic [3:0] REASON_OPCODE = 4'd6;
  localparam logic [3:0] REASON_UNEXPECTED_CONTINUES = 4'd7;

  // REGISTERS
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONFIG = 12'h004;
  localparam logic [11:0] RING_BASE_LO = 12'h008;
  localparam logic [11:0] RING_BASE_HI = 12'h00C;
  localparam logic [11:0] RING_SIZE = 12'h010;
  localparam logic [11:0] RING_WPTR = 12'h014;
  localparam logic [11:0] FREE_BLOCKS = 12'h018;
  localparam logic [11:0] PUNTED_0 = 12'h01C;
  localparam logic [11:0] PUNTED_1 = 12'h020;
  localparam logic [11:0] HEADER_COUNT = 12'h024;
  localparam logic [11:0] PUNT_COUNT = 12'h028;
  localparam logic [11:0] COMMAND_COUNT = 12'h02C;
  localparam logic [11:0] RING_RPTR = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h4B54_0001;

  typedef struct {
    logic [63:0] key;         // receive or buffer key, or the match word of an unexpected message
    logic [63:0] mask;
    logic [63:0] address;     // buffer address, or landing address
    logic [23:0] length;
    logic [23:0] offset;
    logic [15:0] extra;       // receive cookie or minimum free space
    logic [15:0] written;
    logic [15:0] sequence_number;
    bit          truncated;
    longint      last_write;  // serial of the landing's last DMA write
  } entry_t;

  typedef struct {
    logic [58:0]  line;
    logic [255:0] data;
    logic [31:0]  strobe;
    bit           last;
    bit           first;
    longint       serial;
    int           ring_position;  // unmasked ring line of a punt write, or -1
    longint       decided;        // cycle of the header's acceptance
  } write_t;

  typedef struct {
    logic [127:0] data;
    longint       after_write;  // serial that must transfer first, or -1
    int           ring_position;  // unmasked ring line in field B of a punt, or -1
  } event_t;

  typedef struct {
    logic [3:0] kind;
    logic [3:0] reason;
    int         position;       // search position of the hit, from 1
    bit         released;
  } outcome_t;

  // an unexpected append that the post of the next slot may still move
  typedef struct {
    int     list;
    int     block;
    int     position;
    longint slot;
  } open_append_t;

  function automatic bit key_matches(logic [63:0] word, logic [63:0] key, logic [63:0] mask);
    return ((word ^ key) & ~mask) == 64'd0;
  endfunction

  class tme_reference_model;

    // BLOCK POOL
    entry_t entries[BLOCKS][4];
    bit     live[BLOCKS][4];
    int     fill[BLOCKS];
    int     next_block[BLOCKS];
    int     free_stack[BLOCKS];
    int     free_count;

    // LISTS, INDEXED BY CONTEXT * LISTS + LIST
    int head[CONTEXTS * LISTS];
    int tail[CONTEXTS * LISTS];
    int chain_blocks[CONTEXTS * LISTS];

    bit          punted[CONTEXTS];
    logic [15:0] punt_count[CONTEXTS];

    // REGISTERS
    logic [31:0] ring_base_low;
    logic [31:0] ring_base_high;
    logic [3:0]  ring_size;
    logic [15:0] ring_wptr;
    logic [15:0] ring_rptr;

    logic [15:0] sequence_number;
    longint      now;              // cycle of the transfer being processed
    int          headers;
    int          punts;
    int          commands;

    bit           beat_pending;
    logic [127:0] first_beat;

    // EXPECTED OUTPUTS
    longint   write_serial;     // not cleared by reset, so serials stay unique
    write_t   writes[$];
    event_t   events[$];
    outcome_t header_outcomes[$];
    outcome_t command_outcomes[$];

    // SLOTS AND MOVED APPENDS
    bit           slot_known;
    longint       slot_now;            // slot of the transfer being processed
    int           phase_now;           // its cycle within the slot, from 0
    longint       pool_slot;           // slot whose pool test reads pool_start
    int           pool_start;          // free blocks after the posts and appends of earlier slots
    longint       refused_block_slot;  // slot of a carried post that needed a block and was refused
    longint       header_slot;         // slot of the last header
    int           header_context;
    logic [63:0]  header_word;
    bit           header_appendable;   // its context had an overflow list at its context step
    open_append_t open_appends[$];
    int           moves;
    longint       moved_slot[$];       // slot of each header whose append moved
    int           moved_position[$];   // position that it passed, 0 to 3
    int           moved_list[$];
    string        model_error;

    // search of the current header or command
    int walk_block[SEARCH_BLOCKS];
    int walk_list[SEARCH_BLOCKS];
    int walk_count;

    function new();
      write_serial = 0;
      reset();
    endfunction

    function void reset();
      free_count = 0;
      for (int b = BLOCKS - 1; b >= 0; b--) begin
        free_stack[free_count] = b;
        free_count++;
        fill[b] = 0;
        next_block[b] = -1;
        for (int p = 0; p < 4; p++)
          live[b][p] = 0;
      end
      for (int l = 0; l < CONTEXTS * LISTS; l++) begin
        head[l] = -1;
        tail[l] = -1;
        chain_blocks[l] = 0;
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        punted[c] = 0;
        punt_count[c] = 0;
      end
      ring_base_low = 0;
      ring_base_high = 0;
      ring_size = 15;
      ring_wptr = 0;
      ring_rptr = 0;
      sequence_number = 0;
      headers = 0;
      punts = 0;
      commands = 0;
      beat_pending = 0;
      slot_known = 0;
      slot_now = 0;
      phase_now = 0;
      pool_slot = -1;
      pool_start = 0;
      refused_block_slot = -1;
      header_slot = -1;
      header_context = -1;
      header_word = 0;
      header_appendable = 0;
      open_appends.delete();
      moves = 0;
      moved_slot.delete();
      moved_position.delete();
      moved_list.delete();
      model_error = "";
      writes.delete();
      events.delete();
      header_outcomes.delete();
      command_outcomes.delete();
    endfunction

    // REGISTER VIEW
    function logic [31:0] free_blocks();
      return 32'(free_count);
    endfunction

    function logic [31:0] punted_word(int half);
      logic [31:0] word;
      word = 0;
      for (int i = 0; i < 32; i++)
        if (half * 32 + i < CONTEXTS)
          word[i] = punted[half * 32 + i];
      return word;
    endfunction

    function void write_register(logic [11:0] address, logic [31:0] data);
      case (address)
        RING_BASE_LO: ring_base_low = {data[31:5], 5'd0};
        RING_BASE_HI: ring_base_high = data;
        RING_SIZE: ring_size = data[3:0];
        RING_RPTR: ring_rptr = data[15:0];
        default: ;
      endcase
    endfunction

    // POOL AND LISTS
    function int list_index(int context_number, int list);
      return context_number * LISTS + list;
    endfunction

    function int list_length(int context_number, int list);
      int b;
      int n;
      n = 0;
      b = head[list_index(context_number, list)];
      while (b >= 0) begin
        n += fill[b];
        b = next_block[b];
      end
      return n;
    endfunction

    function int take_block();
      int b;
      free_count--;
      b = free_stack[free_count];
      fill[b] = 0;
      next_block[b] = -1;
      for (int p = 0; p < 4; p++)
        live[b][p] = 0;
      return b;
    endfunction

    function void give_block(int b);
      free_stack[free_count] = b;
      free_count++;
    endfunction

    function bit needs_block(int list);
      return head[list] < 0 || fill[tail[list]] == 4;
    endfunction

    function bit block_dead(int b);
      return fill[b] == 4 && !live[b][0] && !live[b][1] && !live[b][2] && !live[b][3];
    endfunction

    function void append(int list, entry_t entry);
      int b;
      if (needs_block(list)) begin
        b = take_block();
        if (head[list] < 0)
          head[list] = b;
        else
          next_block[tail[list]] = b;
        tail[list] = b;
        chain_blocks[list]++;
      end
      b = tail[list];
      entries[b][fill[b]] = entry;
      live[b][fill[b]] = 1;
      fill[b]++;
    endfunction

    // A position that an unexpected append passed is filled but never live.
    function void append_position(int list, entry_t entry, bit is_live);
      if (needs_block(list) && free_count == 0) begin
        model_error = "a moved append found the pool empty";
        return;
      end
      append(list, entry);
      live[tail[list]][fill[tail[list]] - 1] = is_live;
    endfunction

    // SLOTS
    // The bench gives the slot of every header and command beat before the
    // call. An append stays open until the command of the next slot is known.
    function void at(longint cycle_now, bit known, longint slot, int phase);
      now = cycle_now;
      slot_known = known;
      if (!known)
        return;
      slot_now = slot;
      phase_now = phase;
      while (open_appends.size() > 0 && open_appends[0].slot < slot - 1)
        void'(open_appends.pop_front());
      if (pool_slot != slot) begin
        pool_slot = slot;
        pool_start = free_count - ((refused_block_slot == slot - 1) ? 1 : 0);
      end
    endfunction

    function int open_ahead();
      foreach (open_appends[i])
        if (open_appends[i].slot == slot_now - 1)
          return i;
      return -1;
    endfunction

    // The open append of the slot ahead is final once this slot's command is known.
    function void close_ahead();
      int i;
      i = open_ahead();
      if (slot_known && i >= 0)
        open_appends.delete(i);
    endfunction

    // The append and everything behind it in its list go one position on.
    function void move_append(int index);
      open_append_t first;
      entry_t       kept[$];
      bit           kept_live[$];
      entry_t       blank;
      int           b;
      int           p;
      int           following;
      int           k;
      first = open_appends[index];
      b = first.block;
      p = first.position;
      while (b >= 0) begin
        for (int q = p; q < fill[b]; q++) begin
          kept.push_back(entries[b][q]);
          kept_live.push_back(live[b][q]);
        end
        following = next_block[b];
        if (b != first.block) begin
          give_block(b);
          chain_blocks[first.list]--;
        end
        b = following;
        p = 0;
      end
      fill[first.block] = first.position;
      next_block[first.block] = -1;
      tail[first.list] = first.block;

      blank = '{key: 64'd0, mask: 64'd0, address: 64'd0, length: 24'd0, offset: 24'd0, extra: 16'd0,
                written: 16'd0, sequence_number: 16'd0, truncated: 0, last_write: -1};
      append_position(first.list, blank, 0);
      k = 0;
      foreach (kept[i]) begin
        append_position(first.list, kept[i], kept_live[i]);
        while (k < open_appends.size() && (open_appends[k].list != first.list || open_appends[k].slot < first.slot))
          k++;
        if (k < open_appends.size()) begin
          open_appends[k].block = tail[first.list];
          open_appends[k].position = fill[tail[first.list]] - 1;
          k++;
        end
      end
      moves++;
      moved_slot.push_back(first.slot);
      moved_position.push_back(first.position);
      moved_list.push_back(first.list);
    endfunction

    // A POST_RECEIVE searches when its unexpected list holds a block, or
    // when the header of its own slot is of its context, can be appended and
    // matches it. A last beat in the fourth cycle of the slot counts as a match.
    function bit receive_searches(int context_number, logic [63:0] key, logic [63:0] mask);
      if (head[list_index(context_number, UNEXPECTED_LIST)] >= 0)
        return 1;
      return slot_known && header_slot == slot_now && header_context == context_number && header_appendable
             && (phase_now == 3 || key_matches(header_word, key, mask));
    endfunction

    // A post is carried in its slot unless the pool is short and it needs a
    // new block or moves the append of the slot ahead into one.
    function bit post_carried(bit searching, bit needs, int position);
      int  pool;
      bit  appendable;
      bit  into_new;
      int  i;
      if (searching)
        return 0;
      if (!slot_known)
        return 1;
      pool = (pool_slot == slot_now) ? pool_start : free_count;
      appendable = header_slot == slot_now && header_appendable;
      i = open_ahead();
      into_new = i >= 0 && open_appends[i].position == 3 && position == 3;
      return !((pool == 0 || (pool == 1 && appendable)) && (needs || into_new));
    endfunction

    function bit read_early(int b);
      for (int i = 0; i < walk_count && i < CASCADE_BLOCKS; i++)
        if (walk_block[i] == b)
          return 1;
      return 0;
    endfunction

    // After its hit is consumed, a search releases the head of each list it read
    // while that block is full, dead and one of its first four block reads.
    function void release_from_head(int list);
      int b;
      while (head[list] >= 0) begin
        b = head[list];
        if (!read_early(b) || !block_dead(b))
          break;
        head[list] = next_block[b];
        if (head[list] < 0)
          tail[list] = -1;
        chain_blocks[list]--;
        give_block(b);
      end
    endfunction

    function void empty_list(int list);
      int b;
      int following;
      b = head[list];
      while (b >= 0) begin
        following = next_block[b];
        give_block(b);
        b = following;
      end
      head[list] = -1;
      tail[list] = -1;
      chain_blocks[list] = 0;
    endfunction

    function void walk(int first_list, int second_list);
      int b;
      walk_count = 0;
      b = head[first_list];
      while (b >= 0 && walk_count < SEARCH_BLOCKS) begin
        walk_block[walk_count] = b;
        walk_list[walk_count] = first_list;
        walk_count++;
        b = next_block[b];
      end
      if (second_list < 0)
        return;
      b = head[second_list];
      while (b >= 0 && walk_count < SEARCH_BLOCKS) begin
        walk_block[walk_count] = b;
        walk_list[walk_count] = second_list;
        walk_count++;
        b = next_block[b];
      end
    endfunction

    // first live position whose entry matches, in walk order
    function void find(logic [63:0] word, logic [63:0] mask, bit message_key, output int hit, output int slot, output int position);
      int b;
      hit = -1;
      slot = -1;
      position = 0;
      for (int i = 0; i < walk_count; i++) begin
        b = walk_block[i];
        for (int p = 0; p < fill[b]; p++) begin
          position++;
          if (live[b][p] && (message_key ? key_matches(entries[b][p].key, word, mask) : key_matches(word, entries[b][p].key, entries[b][p].mask))) begin
            hit = i;
            slot = p;
            return;
          end
        end
      end
      position = 0;
    endfunction

    // OUTPUTS
    function void emit(logic [3:0] kind, logic [63:0] word, logic [15:0] field_a, logic [15:0] field_b, logic [23:0] field_c, logic [3:0] code, longint after_write);
      event_t e;
      e.data = {kind, code, field_c, field_b, field_a, word};
      e.after_write = after_write;
      e.ring_position = -1;
      events.push_back(e);
    endfunction

    function void write_buffer(logic [63:0] start, int count, input byte unsigned payload[]);
      write_t w;
      int skew;
      int lines;
      int index;
      skew = int'(start[4:0]);
      lines = (count == 0) ? 1 : (skew + count + 31) / 32;
      for (int i = 0; i < lines; i++) begin
        w.line = start[63:5] + 59'(i);
        w.data = '0;
        w.strobe = '0;
        for (int j = 0; j < 32; j++) begin
          index = i * 32 + j - skew;
          if (index >= 0 && index < count) begin
            w.data[8 * j +: 8] = payload[index];
            w.strobe[j] = 1'b1;
          end
        end
        w.first = (i == 0);
        w.last = (i == lines - 1);
        w.serial = write_serial;
        w.ring_position = -1;
        w.decided = now;
        write_serial++;
        writes.push_back(w);
      end
    endfunction

    function void punt(logic [63:0] word, int length, logic [15:0] number, input byte unsigned payload[], logic [3:0] reason, int context_number);
      write_t w;
      int beats;
      int ring_mask;
      int line;
      int first_line;
      int first_position;
      beats = (length == 0) ? 1 : (length + 31) / 32;
      ring_mask = (1 << ring_size) - 1;
      first_position = int'(ring_wptr);
      first_line = first_position & ring_mask;
      for (int k = 0; k < beats; k++) begin
        line = (int'(ring_wptr) + k) & ring_mask;
        w.line = {ring_base_high, ring_base_low[31:5]} + 59'(line);
        w.data = '0;
        w.strobe = '0;
        for (int j = 0; j < 32; j++)
          if (32 * k + j < length) begin
            w.data[8 * j +: 8] = payload[32 * k + j];
            w.strobe[j] = 1'b1;
          end
        w.first = (k == 0);
        w.last = (k == beats - 1);
        w.serial = write_serial;
        w.ring_position = int'(ring_wptr) + k;
        w.decided = now;
        write_serial++;
        writes.push_back(w);
      end
      ring_wptr += 16'(beats);
      if (context_number >= 0) begin
        punted[context_number] = 1;
        punt_count[context_number]++;
      end
      punts++;
      emit(PUNT, word, 16'(length), 16'(first_line), {8'd0, number}, reason, write_serial - 1);
      events[events.size() - 1].ring_position = first_position;
    endfunction

    // HEADERS
    // Returns the serial of the header's first DMA write.
    function longint header(logic [127:0] data, input byte unsigned payload[]);
      logic [63:0] word;
      int          context_number;
      int          length;
      logic [15:0] number;
      longint      first;
      outcome_t    result;
      word = data[63:0];
      context_number = int'(data[63:56]);
      length = int'(data[79:64]);
      header_slot = slot_now;
      header_context = context_number;
      header_word = word;
      header_appendable = context_number < CONTEXTS && head[list_index(context_number, OVERFLOW_LIST)] >= 0;
      number = sequence_number;
      first = write_serial;
      sequence_number++;
      headers++;
      result = '{kind: PUNT, reason: 0, position: 0, released: 0};
      if (context_number >= CONTEXTS) begin
        punt(word, length, number, payload, REASON_CONTEXT_RANGE, -1);
        result.reason = REASON_CONTEXT_RANGE;
      end else if (punted[context_number]) begin
        punt(word, length, number, payload, REASON_PUNTED, context_number);
        result.reason = REASON_PUNTED;
      end else
        search(word, length, number, payload, context_number, result);
      header_outcomes.push_back(result);
      return first;
    endfunction

    function void search(logic [63:0] word, int length, logic [15:0] number, input byte unsigned payload[], int context_number, inout outcome_t result);
      int          priority_list;
      int          overflow_list;
      int          unexpected_list;
      int          hit;
      int          slot;
      int          position;
      int          b;
      bit          continues;
      int          written;
      int          space;
      int          left;
      logic [63:0] start;
      logic [23:0] offset;
      bit          released;
      entry_t      e;
      entry_t      landed;

      priority_list = list_index(context_number, PRIORITY_LIST);
      overflow_list = list_index(context_number, OVERFLOW_LIST);
      unexpected_list = list_index(context_number, UNEXPECTED_LIST);
      walk(priority_list, overflow_list);
      continues = chain_blocks[priority_list] + chain_blocks[overflow_list] > SEARCH_BLOCKS;
      find(word, 64'd0, 0, hit, slot, position);

      // no hit
      if (hit < 0) begin
        result.reason = continues ? REASON_CHAIN_CONTINUES : REASON_LISTS_ENDED;
        release_from_head(priority_list);
        release_from_head(overflow_list);
        punt(word, length, number, payload, result.reason, context_number);
        return;
      end

      b = walk_block[hit];
      e = entries[b][slot];
      result.position = position;

      // priority hit
      if (walk_list[hit] == priority_list) begin
        live[b][slot] = 0;
        written = (length < int'(e.length)) ? length : int'(e.length);
        write_buffer(e.address, written, payload);
        release_from_head(priority_list);
        release_from_head(overflow_list);
        emit(RECEIVE_DONE, word, 16'(length), e.extra, {8'd0, number}, {3'd0, written < length}, write_serial - 1);
        result.kind = RECEIVE_DONE;
        return;
      end

      // overflow hit, whose entry a minimum-free release leaves in its block for now
      release_from_head(priority_list);
      release_from_head(overflow_list);
      if (needs_block(unexpected_list) && free_count == 0) begin
        result.reason = REASON_POOL_EMPTY;
        result.position = 0;
        punt(word, length, number, payload, REASON_POOL_EMPTY, context_number);
        return;
      end
      space = int'(e.length) - int'(e.offset);
      written = (space <= 0) ? 0 : ((length < space) ? length : space);
      start = e.address + {40'd0, e.offset};
      offset = e.offset + 24'(written);
      left = int'(e.length) - int'(offset);
      released = left <= 0 || left < int'(e.extra);
      entries[b][slot].offset = offset;
      if (released)
        live[b][slot] = 0;
      write_buffer(start, written, payload);
      landed = '{key: word, mask: 64'd0, address: start, length: 24'd0, offset: 24'd0, extra: 16'd0,
                 written: 16'(written), sequence_number: number, truncated: written < length, last_write: write_serial - 1};
      append(unexpected_list, landed);
      if (slot_known)
        open_appends.push_back('{list: unexpected_list, block: tail[unexpected_list], position: fill[tail[unexpected_list]] - 1, slot: slot_now});
      emit(UNEXPECTED_LANDED, word, 16'(length), 16'd0, {8'd0, number}, {3'd0, written < length}, write_serial - 1);
      if (released)
        emit(OVERFLOW_RELEASED, e.address, e.extra, 16'd0, offset, 4'd0, -1);
      result.kind = UNEXPECTED_LANDED;
      result.released = released;
    endfunction

    // COMMANDS
    // Takes one accepted command beat and returns 1 when it completed a command.
    function bit command_beat(logic [127:0] beat);
      logic [3:0] opcode;
      if (beat_pending) begin
        beat_pending = 0;
        commands++;
        post(first_beat, beat);
        return 1;
      end
      opcode = beat[127:124];
      if (opcode == POST_RECEIVE || opcode == POST_OVERFLOW) begin
        beat_pending = 1;
        first_beat = beat;
        return 0;
      end
      commands++;
      close_ahead();
      if (opcode == HAND_BACK)
        hand_back(beat);
      else
        refuse(beat[63:0], 16'd0, REASON_OPCODE);
      return 1;
    endfunction

    function void refuse(logic [63:0] key, logic [15:0] extra, logic [3:0] reason);
      emit(POST_REFUSED, key, 16'd0, extra, 24'd0, reason, -1);
      command_outcomes.push_back('{kind: POST_REFUSED, reason: reason, position: 0, released: 0});
    endfunction

    function void post(logic [127:0] first, logic [127:0] second);
      logic [3:0]  opcode;
      logic [63:0] key;
      logic [63:0] mask;
      logic [15:0] extra;
      int          context_number;
      int          priority_list;
      int          overflow_list;
      int          unexpected_list;
      int          hit;
      int          slot;
      int          position;
      int          b;
      bit          continues;
      entry_t      e;
      entry_t      posted;
      int          target;
      bit          needs;
      bit          carried;
      int          ahead;

      opcode = first[127:124];
      key = first[63:0];
      mask = {8'd0, first[119:64]};
      extra = second[127:112];
      context_number = int'(key[63:56]);
      if (context_number >= CONTEXTS) begin
        close_ahead();
        refuse(key, extra, REASON_CONTEXT_RANGE);
        return;
      end
      priority_list = list_index(context_number, PRIORITY_LIST);
      overflow_list = list_index(context_number, OVERFLOW_LIST);
      unexpected_list = list_index(context_number, UNEXPECTED_LIST);

      // position filled, whatever the outcome
      target = (opcode == POST_OVERFLOW) ? overflow_list : priority_list;
      needs = needs_block(target);
      position = needs ? 0 : fill[tail[target]];
      carried = post_carried(opcode == POST_RECEIVE && receive_searches(context_number, key, mask), needs, position);
      ahead = open_ahead();
      if (carried && ahead >= 0 && open_appends[ahead].position == position)
        move_append(ahead);
      close_ahead();
      if (carried && needs && punted[context_number])
        refused_block_slot = slot_now;

      if (punted[context_number]) begin
        refuse(key, extra, REASON_PUNTED);
        return;
      end
      posted = '{key: key, mask: mask, address: second[63:0], length: second[87:64], offset: second[111:88], extra: extra,
                 written: 16'd0, sequence_number: 16'd0, truncated: 0, last_write: -1};

      if (opcode == POST_OVERFLOW) begin
        if (needs_block(overflow_list) && free_count == 0) begin
          refuse(key, extra, REASON_POOL_EMPTY);
          return;
        end
        append(overflow_list, posted);
        command_outcomes.push_back('{kind: 0, reason: 0, position: 0, released: 0});
        return;
      end

      // receive searches the unexpected list first
      walk(unexpected_list, -1);
      continues = chain_blocks[unexpected_list] > SEARCH_BLOCKS;
      find(key, mask, 1, hit, slot, position);
      if (hit >= 0) begin
        b = walk_block[hit];
        e = entries[b][slot];
        live[b][slot] = 0;
        release_from_head(unexpected_list);
        emit(UNEXPECTED_FOUND, e.address, e.written, extra, {8'd0, e.sequence_number}, {3'd0, e.truncated}, e.last_write);
        command_outcomes.push_back('{kind: UNEXPECTED_FOUND, reason: 0, position: position, released: 0});
        return;
      end
      release_from_head(unexpected_list);

      // A match may lie past the search, so firmware takes the context over,
      // with no PUNT event and the punt count unchanged.
      if (continues) begin
        punted[context_number] = 1;
        refuse(key, extra, REASON_UNEXPECTED_CONTINUES);
        return;
      end
      if (needs_block(priority_list) && free_count == 0) begin
        refuse(key, extra, REASON_POOL_EMPTY);
        return;
      end
      append(priority_list, posted);
      command_outcomes.push_back('{kind: 0, reason: 0, position: 0, released: 0});
    endfunction

    function void hand_back(logic [127:0] beat);
      int          context_number;
      logic [15:0] count;
      bit          taken;
      context_number = int'(beat[63:56]);
      count = beat[15:0];
      taken = context_number < CONTEXTS && punted[context_number] && punt_count[context_number] == count;
      if (taken) begin
        punted[context_number] = 0;
        if (beat[120])
          empty_list(list_index(context_number, PRIORITY_LIST));
        if (beat[121])
          empty_list(list_index(context_number, OVERFLOW_LIST));
        if (beat[122])
          empty_list(list_index(context_number, UNEXPECTED_LIST));
      end
      emit(HAND_BACK_DONE, {beat[63:56], 40'd0, count}, 16'd0, 16'd0, 24'd0, {3'd0, taken}, -1);
      command_outcomes.push_back('{kind: HAND_BACK_DONE, reason: {3'd0, taken}, position: 0, released: 0});
    endfunction

  endclass

endpackage
