const
  VARIANT: 0;             -- 0 as specified, others are the known-bad cases in the Makefile

  NARROW: VARIANT >= 5 & VARIANT <= 8;   -- one-position window, so U outgrows it
  BLOCK_SLOTS: (NARROW ? 1 : 2);          -- positions a block (four in the design)
  LIST_BLOCKS: (NARROW ? 3 : 2);
  POSITIONS: BLOCK_SLOTS * LIST_BLOCKS;
  POOL_BLOCKS: (NARROW ? 4 : 3);
  WINDOW_BLOCKS: (NARROW ? 1 : 5);
  LINK_READS: 4;

  HEADERS: 2;
  RECEIVES: (NARROW ? 3 : 2);
  OVERFLOWS: (NARROW ? 1 : 3);
  HAND_BACKS: 1;
  LENGTH_MAX: (NARROW ? 1 : 2);         -- lines of 32 bytes
  RING_LINES: (VARIANT = 1 ? 3 : 4);
  OVERFLOW_LINES: 3;
  ANY_TAG: 2;

  COMMAND_DEPTH: 1;
  FRAME_DEPTH: 2;
  BEAT_DEPTH: HEADERS * LENGTH_MAX;
  EVENT_DEPTH: HEADERS + RECEIVES + OVERFLOWS + HAND_BACKS;

  RING_FLOW: VARIANT != 1;
  SKIP_NEEDS_IDLE: VARIANT != 2;
  HAND_BACK_COUNT: VARIANT != 3;
  EVENTS_WAIT_FOR_DATA: VARIANT != 4;
  RECEIVE_WINDOW_REFUSE: VARIANT != 5;
  DEPTH_PUNT: VARIANT != 7;
  HAND_BACK_AFTER_PUNT: NARROW & VARIANT != 8;   -- firmware hands back only a context it has seen punted

type
  header_id: 0..HEADERS-1;
  receive_id: 0..RECEIVES-1;
  overflow_id: 0..OVERFLOWS-1;
  owner_id: 0..2;
  list_kind: enum { PRIORITY, OVERFLOW, UNEXPECTED };
  position: 0..POSITIONS-1;
  fill_count: 0..POSITIONS;
  line: 0..3;
  tag: 0..1;
  receive_key: 0..ANY_TAG;
  length: 0..LENGTH_MAX;
  punt_count: 0..HEADERS;

  entry: record
    owner: owner_id;
    live: boolean;
  end;

  list: record
    fill: fill_count;
    slot: array [position] of entry;
  end;

  item_kind: enum { HEADER, POST_RECEIVE, POST_OVERFLOW, HAND_BACK };

  item: record
    kind: item_kind;
    id: owner_id;
    skip: boolean;        -- receive appended without the U search
    count: punt_count;
    flush: boolean;
  end;

  region: enum { RECEIVE_BUFFER, OVERFLOW_BUFFER, RING };

  beat: record
    header: header_id;
    region: region;
    buffer: owner_id;
    line: line;
    index: 0..LENGTH_MAX-1;
    empty: boolean;
  end;

  event_kind: enum { RECEIVE_DONE, UNEXPECTED_LANDED, UNEXPECTED_FOUND, PUNT, POST_REFUSED, HAND_BACK_DONE };

  event: record
    kind: event_kind;
    header: header_id;
    receive: receive_id;
    buffer: owner_id;
    line: line;
    lines: length;
    count: punt_count;
    accepted: boolean;
    flush: boolean;
    depth: boolean;       -- POST_REFUSED with reason 7
  end;

  header_state: enum { WAITING, ACCEPTED, MATCHED, IN_UNEXPECTED, FOUND, PUNTED, FLUSHED };
  receive_state: enum { R_UNPOSTED, R_SENT, R_REFUSED, R_POSTED, R_MATCHED, R_FOUND, R_FLUSHED };
  overflow_state: enum { O_UNPOSTED, O_SENT, O_REFUSED, O_LINKED, O_RETIRED };

var
  -- ENGINE
  lists: array [list_kind] of list;
  offset: array [overflow_id] of 0..OVERFLOW_LINES;
  punted: boolean;
  punts: punt_count;
  ring_write: line;
  ring_free: 0..RING_LINES;
  ring_reserved: 0..RING_LINES;

  commands: array [0..COMMAND_DEPTH-1] of item;
  command_count: 0..COMMAND_DEPTH;
  frames: array [0..FRAME_DEPTH-1] of item;
  frame_count: 0..FRAME_DEPTH;
  beats: array [0..BEAT_DEPTH-1] of beat;
  beat_count: 0..BEAT_DEPTH;
  pending_beats: array [header_id] of 0..LENGTH_MAX;
  events: array [0..EVENT_DEPTH-1] of event;
  event_count: 0..EVENT_DEPTH;

  -- HOST MEMORY
  receive_memory: array [receive_id] of array [0..LENGTH_MAX-1] of header_id;
  overflow_memory: array [overflow_id] of array [0..OVERFLOW_LINES-1] of header_id;
  ring_memory: array [0..RING_LINES-1] of record header: header_id; index: 0..LENGTH_MAX-1; end;

  -- PARSER, HOST AND FIRMWARE
  headers: array [header_id] of record
    state: header_state;
    tag: tag;
    length: length;
    receive: receive_id;
    buffer: overflow_id;
    line: line;
    lines: length;
    reported: boolean;
    unexpected_open: boolean;   -- landed as seen by the host, not yet found
    firmware_seen: boolean;
    taken: boolean;             -- delivered to a receive, by the engine or by the host
  end;
  next_header: 0..HEADERS;

  receives: array [receive_id] of record
    state: receive_state;
    key: receive_key;
    open: boolean;
    waiting: boolean;     -- refused for depth and waiting in software for a message
  end;
  next_receive: 0..RECEIVES;

  overflows: array [overflow_id] of record
    state: overflow_state;
    open: boolean;
  end;
  next_overflow: 0..OVERFLOWS;

  firmware_count: punt_count;
  firmware_punted: boolean;      -- firmware has seen the context punted since its last hand-back
  hand_back_open: boolean;
  hand_backs_sent: 0..HAND_BACKS;
  host_took_unexpected: boolean; -- the host matched a message that is still in U

-- DESCRIPTORS

function receive_lines(r: receive_id): length;
begin
  return (r = 0 ? 2 : 1);
end;

function overflow_length(o: overflow_id): 0..OVERFLOW_LINES;
begin
  return (o = 1 ? 3 : (o = 0 ? 2 : 1));
end;

function overflow_minimum(o: overflow_id): 0..OVERFLOW_LINES;
begin
  return (o = 1 ? 2 : 1);
end;

function matches(key: receive_key; t: tag): boolean;
begin
  return key = ANY_TAG | key = t;
end;

-- LISTS

function blocks_of(f: fill_count): 0..LIST_BLOCKS;
begin
  return (f + BLOCK_SLOTS - 1) / BLOCK_SLOTS;
end;

function pool_free(): 0..POOL_BLOCKS;
var used: 0..3 * LIST_BLOCKS;
begin
  used := 0;
  for k: list_kind do
    used := used + blocks_of(lists[k].fill);
  end;
  return POOL_BLOCKS - used;
end;

function can_append(k: list_kind): boolean;
begin
  if lists[k].fill % BLOCK_SLOTS != 0 then
    return true;
  end;
  return pool_free() > 0;
end;

procedure append(k: list_kind; owner: owner_id);
begin
  assert lists[k].fill < POSITIONS "list longer than the model allows";
  lists[k].slot[lists[k].fill].owner := owner;
  lists[k].slot[lists[k].fill].live := true;
  lists[k].fill := lists[k].fill + 1;
end;

function block_dead(k: list_kind; b: 0..LIST_BLOCKS-1): boolean;
begin
  if lists[k].fill < (b + 1) * BLOCK_SLOTS then
    return false;
  end;
  for i: 0..BLOCK_SLOTS-1 do
    if lists[k].slot[b * BLOCK_SLOTS + i].live then
      return false;
    end;
  end;
  return true;
end;

procedure drop_head(k: list_kind);
begin
  for p: position do
    if p + BLOCK_SLOTS < lists[k].fill then
      lists[k].slot[p] := lists[k].slot[p + BLOCK_SLOTS];
    end;
  end;
  lists[k].fill := lists[k].fill - BLOCK_SLOTS;
  for p: position do
    if p >= lists[k].fill then
      undefine lists[k].slot[p];
    end;
  end;
end;

-- Unlink dead blocks at the head of list k, whose head was the search's read
-- number first_read. A block is unlinked only if its link word was returned.
procedure unlink_head(k: list_kind; first_read: 0..WINDOW_BLOCKS; read_blocks: 0..LIST_BLOCKS);
var done: boolean; index: 0..LIST_BLOCKS;
begin
  done := false;
  index := 0;
  while !done do
    if index < read_blocks & first_read + index < LINK_READS & block_dead(k, 0) then
      drop_head(k);
      index := index + 1;
    else
      done := true;
    end;
  end;
end;

procedure empty_list(k: list_kind);
begin
  lists[k].fill := 0;
  undefine lists[k].slot;
end;

-- QUEUES

procedure push_event(e: event);
begin
  assert event_count < EVENT_DEPTH "event queue overflow";
  events[event_count] := e;
  event_count := event_count + 1;
end;

procedure push_beat(b: beat);
begin
  assert beat_count < BEAT_DEPTH "DMA queue overflow";
  beats[beat_count] := b;
  beat_count := beat_count + 1;
  pending_beats[b.header] := pending_beats[b.header] + 1;
end;

procedure refuse(i: item; depth: boolean);
var e: event;
begin
  undefine e;
  e.kind := POST_REFUSED;
  e.depth := depth;
  if i.kind = POST_RECEIVE then
    e.receive := i.id;
    receives[i.id].state := R_REFUSED;
  else
    e.buffer := i.id;
    overflows[i.id].state := O_REFUSED;
  end;
  push_event(e);
end;

-- HEADER PROCESSING

procedure punt(h: header_id);
var b: beat; e: event; lines: 1..LENGTH_MAX;
begin
  lines := (headers[h].length = 0 ? 1 : headers[h].length);
  undefine e;
  e.kind := PUNT;
  e.header := h;
  e.line := ring_write;
  e.lines := lines;
  for i: 0..LENGTH_MAX-1 do
    if i < lines then
      undefine b;
      b.header := h;
      b.region := RING;
      b.line := ring_write;
      b.index := i;
      b.empty := headers[h].length = 0;
      push_beat(b);
      ring_write := (ring_write + 1) % RING_LINES;
    end;
  end;
  if RING_FLOW then
    ring_free := ring_free - lines;
  end;
  punted := true;
  punts := punts + 1;
  e.count := punts;
  headers[h].state := PUNTED;
  push_event(e);
end;

procedure process_header(h: header_id);
var
  hit: boolean; hit_list: list_kind; hit_position: position;
  read: 0..WINDOW_BLOCKS; o_first: 0..WINDOW_BLOCKS; p_read: 0..LIST_BLOCKS; o_read: 0..LIST_BLOCKS;
  continued: boolean; t: tag; o: overflow_id; space: 0..OVERFLOW_LINES; written: length;
  b: beat; e: event;
begin
  t := headers[h].tag;

  if RING_FLOW then
    ring_reserved := ring_reserved - LENGTH_MAX;
  end;

  if punted then
    punt(h);
    return;
  end;

  -- walk P then O
  hit := false;
  p_read := 0;
  o_read := 0;
  for p: position do
    if p < lists[PRIORITY].fill & p / BLOCK_SLOTS < WINDOW_BLOCKS then
      p_read := p / BLOCK_SLOTS + 1;
      if !hit & lists[PRIORITY].slot[p].live & matches(receives[lists[PRIORITY].slot[p].owner].key, t) then
        hit := true;
        hit_list := PRIORITY;
        hit_position := p;
      end;
    end;
  end;
  o_first := p_read;
  for p: position do
    if p < lists[OVERFLOW].fill & o_first + p / BLOCK_SLOTS < WINDOW_BLOCKS then
      o_read := p / BLOCK_SLOTS + 1;
      if !hit & lists[OVERFLOW].slot[p].live then
        hit := true;
        hit_list := OVERFLOW;
        hit_position := p;
      end;
    end;
  end;
  continued := p_read < blocks_of(lists[PRIORITY].fill) | o_read < blocks_of(lists[OVERFLOW].fill);

  if !hit then
    if !continued then
      for p: position do
        if p < lists[PRIORITY].fill then
          assert !(lists[PRIORITY].slot[p].live & matches(receives[lists[PRIORITY].slot[p].owner].key, t))
            "header punted with a matching receive in reach";
        end;
      end;
      for p: position do
        assert !(p < lists[OVERFLOW].fill & lists[OVERFLOW].slot[p].live)
          "header punted with a live overflow buffer in reach";
      end;
    end;
    unlink_head(PRIORITY, 0, p_read);
    unlink_head(OVERFLOW, o_first, o_read);
    punt(h);
    return;
  end;

  -- order: no earlier punt is unresolved by firmware
  for g: header_id do
    if g < h & headers[g].state = PUNTED then
      assert headers[g].firmware_seen "header matched in hardware ahead of a punt that firmware has not resolved";
    end;
  end;

  if hit_list = PRIORITY then
    alias r: lists[PRIORITY].slot[hit_position].owner do
      assert receives[r].state = R_POSTED "receive matched twice";
      for q: receive_id do
        if q < r & receives[q].state = R_POSTED then
          assert !matches(receives[q].key, t) "header skipped an earlier matching receive";
        end;
      end;
      receives[r].state := R_MATCHED;
      headers[h].state := MATCHED;
      headers[h].receive := r;
      written := (headers[h].length < receive_lines(r) ? headers[h].length : receive_lines(r));
      for i: 0..LENGTH_MAX-1 do
        if i < written | (i = 0 & written = 0) then
          undefine b;
          b.header := h;
          b.region := RECEIVE_BUFFER;
          b.buffer := r;
          b.line := i;
          b.index := i;
          b.empty := written = 0;
          push_beat(b);
        end;
      end;
      undefine e;
      e.kind := RECEIVE_DONE;
      e.header := h;
      e.receive := r;
      e.lines := written;
      lists[PRIORITY].slot[hit_position].live := false;
    end;
    unlink_head(PRIORITY, 0, p_read);
    unlink_head(OVERFLOW, o_first, o_read);
    push_event(e);
    return;
  end;

  -- overflow hit
  for q: receive_id do
    if receives[q].state = R_POSTED then
      assert !matches(receives[q].key, t) "header landed in overflow with a matching receive posted";
    end;
  end;
  o := lists[OVERFLOW].slot[hit_position].owner;
  unlink_head(PRIORITY, 0, p_read);
  unlink_head(OVERFLOW, o_first, o_read);
  if !can_append(UNEXPECTED) then
    punt(h);
    return;
  end;

  assert overflows[o].state = O_LINKED "overflow hit on a retired buffer";
  space := overflow_length(o) - offset[o];
  written := (headers[h].length < space ? headers[h].length : space);
  for i: 0..LENGTH_MAX-1 do
    if i < written | (i = 0 & written = 0) then
      undefine b;
      b.header := h;
      b.region := OVERFLOW_BUFFER;
      b.buffer := o;
      b.line := offset[o] + i;
      b.index := i;
      b.empty := written = 0;
      push_beat(b);
    end;
  end;
  undefine e;
  e.kind := UNEXPECTED_LANDED;
  e.header := h;
  e.buffer := o;
  e.line := offset[o];
  e.lines := written;
  offset[o] := offset[o] + written;
  space := overflow_length(o) - offset[o];
  if space < overflow_minimum(o) | space = 0 then
    for p: position do
      if p < lists[OVERFLOW].fill & lists[OVERFLOW].slot[p].live & lists[OVERFLOW].slot[p].owner = o then
        lists[OVERFLOW].slot[p].live := false;
      end;
    end;
    overflows[o].state := O_RETIRED;
  end;
  headers[h].state := IN_UNEXPECTED;
  headers[h].buffer := o;
  headers[h].line := e.line;
  headers[h].lines := written;
  append(UNEXPECTED, h);
  push_event(e);
end;

-- COMMAND PROCESSING

procedure process_receive(i: item);
var hit: boolean; hit_position: position; u_read: 0..LIST_BLOCKS; continued: boolean; e: event;
begin
  alias r: i.id do
    if punted then
      refuse(i, false);
      return;
    end;

    hit := false;
    u_read := 0;
    if !i.skip then
      for p: position do
        if p < lists[UNEXPECTED].fill & p / BLOCK_SLOTS < WINDOW_BLOCKS then
          u_read := p / BLOCK_SLOTS + 1;
          if !hit & lists[UNEXPECTED].slot[p].live & matches(receives[r].key, headers[lists[UNEXPECTED].slot[p].owner].tag) then
            hit := true;
            hit_position := p;
          end;
        end;
      end;
    end;
    continued := !i.skip & u_read < blocks_of(lists[UNEXPECTED].fill);

    if hit then
      alias h: lists[UNEXPECTED].slot[hit_position].owner do
        assert headers[h].state = IN_UNEXPECTED "unexpected message found twice";
        for g: header_id do
          if g < h & headers[g].state = IN_UNEXPECTED then
            assert !matches(receives[r].key, headers[g].tag) "receive skipped an earlier unexpected message";
          end;
        end;
        headers[h].state := FOUND;
        receives[r].state := R_FOUND;
        undefine e;
        e.kind := UNEXPECTED_FOUND;
        e.header := h;
        e.receive := r;
        e.buffer := headers[h].buffer;
        e.line := headers[h].line;
        e.lines := headers[h].lines;
        lists[UNEXPECTED].slot[hit_position].live := false;
      end;
      unlink_head(UNEXPECTED, 0, u_read);
      push_event(e);
      return;
    end;

    unlink_head(UNEXPECTED, 0, u_read);
    if continued & RECEIVE_WINDOW_REFUSE then
      -- the punt count stays and no PUNT is written
      refuse(i, true);
      if DEPTH_PUNT then
        punted := true;
      end;
      return;
    end;
    if !can_append(PRIORITY) then
      refuse(i, false);
      return;
    end;

    for g: header_id do
      if headers[g].state = IN_UNEXPECTED then
        assert !matches(receives[r].key, headers[g].tag) "receive posted behind a matching unexpected message";
      end;
    end;
    receives[r].state := R_POSTED;
    append(PRIORITY, r);
  end;
end;

procedure process_overflow(i: item);
begin
  if punted | !can_append(OVERFLOW) then
    refuse(i, false);
    return;
  end;
  overflows[i.id].state := O_LINKED;
  append(OVERFLOW, i.id);
end;

procedure process_hand_back(i: item);
var e: event;
begin
  undefine e;
  e.kind := HAND_BACK_DONE;
  e.count := i.count;
  e.accepted := punted & (i.count = punts | !HAND_BACK_COUNT);
  e.flush := e.accepted & i.flush;
  if e.accepted then
    punted := false;
    if i.flush then
      for p: position do
        if p < lists[PRIORITY].fill & lists[PRIORITY].slot[p].live then
          receives[lists[PRIORITY].slot[p].owner].state := R_FLUSHED;
        end;
        if p < lists[OVERFLOW].fill & lists[OVERFLOW].slot[p].live then
          overflows[lists[OVERFLOW].slot[p].owner].state := O_RETIRED;
        end;
        if p < lists[UNEXPECTED].fill & lists[UNEXPECTED].slot[p].live then
          headers[lists[UNEXPECTED].slot[p].owner].state := FLUSHED;
        end;
      end;
      for k: list_kind do
        empty_list(k);
      end;
    end;
  end;
  push_event(e);
end;

-- HOST MATCHING

-- A receive refused for depth takes the earliest message that the host has
-- seen land and no receive has taken, or waits for the next one.
procedure match_in_software(r: receive_id);
var found: boolean;
begin
  found := false;
  for h: header_id do
    if !found & headers[h].unexpected_open & matches(receives[r].key, headers[h].tag) then
      found := true;
      headers[h].unexpected_open := false;
      headers[h].taken := true;
      host_took_unexpected := true;
    end;
  end;
  receives[r].waiting := !found;
end;

procedure deliver(h: header_id; r: receive_id);
begin
  assert !headers[h].taken "message delivered twice";
  for q: receive_id do
    if q < r & receives[q].waiting then
      assert !matches(receives[q].key, headers[h].tag) "receive took a message that an earlier receive waits for";
    end;
  end;
  headers[h].taken := true;
end;

function receive_waits(): boolean;
begin
  for r: receive_id do
    if receives[r].waiting then
      return true;
    end;
  end;
  return false;
end;

-- COMPLETION

function matching_header_in_flight(key: receive_key): boolean;
begin
  for f: 0..FRAME_DEPTH-1 do
    if f < frame_count & frames[f].kind = HEADER & matches(key, headers[frames[f].id].tag) then
      return true;
    end;
  end;
  return false;
end;

function all_done(): boolean;
begin
  return next_header = HEADERS & next_receive = RECEIVES & next_overflow = OVERFLOWS
    & command_count = 0 & frame_count = 0 & beat_count = 0 & event_count = 0
    & !hand_back_open
    & forall h: header_id do headers[h].reported end;
end;

-- START

startstate
begin
  for k: list_kind do
    empty_list(k);
  end;
  for o: overflow_id do
    offset[o] := 0;
  end;
  punted := false;
  punts := 0;
  ring_write := 0;
  ring_free := RING_LINES;
  ring_reserved := 0;
  undefine commands;
  command_count := 0;
  undefine frames;
  frame_count := 0;
  undefine beats;
  beat_count := 0;
  for h: header_id do
    pending_beats[h] := 0;
  end;
  undefine events;
  event_count := 0;
  undefine receive_memory;
  undefine overflow_memory;
  undefine ring_memory;
  undefine headers;
  for h: header_id do
    headers[h].state := WAITING;
    headers[h].reported := false;
    headers[h].unexpected_open := false;
    headers[h].firmware_seen := false;
    headers[h].taken := false;
  end;
  next_header := 0;
  undefine receives;
  for r: receive_id do
    receives[r].state := R_UNPOSTED;
    receives[r].open := false;
    receives[r].waiting := false;
  end;
  next_receive := 0;
  for o: overflow_id do
    overflows[o].state := O_UNPOSTED;
    overflows[o].open := false;
  end;
  next_overflow := 0;
  firmware_count := 0;
  firmware_punted := false;
  hand_back_open := false;
  hand_backs_sent := 0;
  host_took_unexpected := false;
end;

-- PARSER

ruleset t: tag; n: length do
  rule "parser sends a header"
    next_header < HEADERS & frame_count < FRAME_DEPTH
    & (!RING_FLOW | ring_reserved + LENGTH_MAX <= ring_free)
  ==>
  begin
    alias h: next_header do
      headers[h].state := ACCEPTED;
      headers[h].tag := t;
      headers[h].length := n;
      frames[frame_count].kind := HEADER;
      frames[frame_count].id := h;
      frame_count := frame_count + 1;
      if RING_FLOW then
        ring_reserved := ring_reserved + LENGTH_MAX;
      end;
      next_header := next_header + 1;
    end;
  end;
end;

-- HOST AND FIRMWARE

ruleset k: receive_key do
  rule "host posts a receive"
    next_receive < RECEIVES & command_count < COMMAND_DEPTH & (k != ANY_TAG | !NARROW)
  ==>
  begin
    alias r: next_receive do
      receives[r].state := R_SENT;
      receives[r].key := k;
      receives[r].open := true;
      undefine commands[command_count];
      commands[command_count].kind := POST_RECEIVE;
      commands[command_count].id := r;
      command_count := command_count + 1;
      next_receive := next_receive + 1;
    end;
  end;
end;

rule "host posts an overflow buffer"
  next_overflow < OVERFLOWS & command_count < COMMAND_DEPTH
==>
begin
  alias o: next_overflow do
    overflows[o].state := O_SENT;
    overflows[o].open := true;
    undefine commands[command_count];
    commands[command_count].kind := POST_OVERFLOW;
    commands[command_count].id := o;
    command_count := command_count + 1;
    next_overflow := next_overflow + 1;
  end;
end;

-- The firmware empties the lists whenever the host holds a message that is
-- still in U, and keeps the context while a receive waits in software.
ruleset flush: boolean do
  rule "firmware hands the context back"
    hand_backs_sent < HAND_BACKS & !hand_back_open & command_count < COMMAND_DEPTH
    & (flush | !host_took_unexpected) & !receive_waits()
    & (firmware_punted | !HAND_BACK_AFTER_PUNT)
  ==>
  begin
    undefine commands[command_count];
    commands[command_count].kind := HAND_BACK;
    commands[command_count].count := firmware_count;
    commands[command_count].flush := flush;
    command_count := command_count + 1;
    hand_back_open := true;
    hand_backs_sent := hand_backs_sent + 1;
  end;
end;

-- ENGINE

rule "engine accepts a command"
  command_count > 0 & frame_count < FRAME_DEPTH
==>
begin
  frames[frame_count] := commands[0];
  if commands[0].kind = POST_RECEIVE then
    frames[frame_count].skip := lists[UNEXPECTED].fill = 0 & (!SKIP_NEEDS_IDLE | !matching_header_in_flight(receives[commands[0].id].key));
  end;
  frame_count := frame_count + 1;
  for c: 0..COMMAND_DEPTH-1 do
    if c + 1 < command_count then
      commands[c] := commands[c + 1];
    end;
  end;
  command_count := command_count - 1;
  undefine commands[command_count];
end;

rule "engine processes the oldest item"
  frame_count > 0
==>
var i: item;
begin
  i := frames[0];
  for f: 0..FRAME_DEPTH-1 do
    if f + 1 < frame_count then
      frames[f] := frames[f + 1];
    end;
  end;
  frame_count := frame_count - 1;
  undefine frames[frame_count];

  switch i.kind
  case HEADER:
    process_header(i.id);
  case POST_RECEIVE:
    process_receive(i);
  case POST_OVERFLOW:
    process_overflow(i);
  case HAND_BACK:
    process_hand_back(i);
  end;
end;

rule "host accepts a DMA write"
  beat_count > 0
==>
var b: beat;
begin
  b := beats[0];
  for d: 0..BEAT_DEPTH-1 do
    if d + 1 < beat_count then
      beats[d] := beats[d + 1];
    end;
  end;
  beat_count := beat_count - 1;
  undefine beats[beat_count];
  pending_beats[b.header] := pending_beats[b.header] - 1;

  switch b.region
  case RECEIVE_BUFFER:
    if !b.empty then
      assert isundefined(receive_memory[b.buffer][b.line]) "receive buffer written twice";
      receive_memory[b.buffer][b.line] := b.header;
    end;
  case OVERFLOW_BUFFER:
    if !b.empty then
      assert b.line < overflow_length(b.buffer) "overflow write past the buffer end";
      assert isundefined(overflow_memory[b.buffer][b.line]) "overflow buffer line written twice";
      overflow_memory[b.buffer][b.line] := b.header;
    end;
  case RING:
    assert isundefined(ring_memory[b.line].header) "punt overwrote a ring line that firmware has not read";
    ring_memory[b.line].header := b.header;
    ring_memory[b.line].index := b.index;
  end;
end;

-- EVENTS

function event_ready(e: event): boolean;
begin
  if !EVENTS_WAIT_FOR_DATA then
    return true;
  end;
  switch e.kind
  case RECEIVE_DONE, UNEXPECTED_LANDED, PUNT:
    return pending_beats[e.header] = 0;
  case UNEXPECTED_FOUND:
    return pending_beats[e.header] = 0;
  else
    return true;
  end;
end;

rule "host or firmware takes an event"
  event_count > 0 & event_ready(events[0])
==>
var e: event;
begin
  e := events[0];
  for v: 0..EVENT_DEPTH-1 do
    if v + 1 < event_count then
      events[v] := events[v + 1];
    end;
  end;
  event_count := event_count - 1;
  undefine events[event_count];

  switch e.kind
  case RECEIVE_DONE:
    assert receives[e.receive].open "RECEIVE_DONE for a receive the host does not have open";
    assert !headers[e.header].reported "second event for one header";
    for i: 0..LENGTH_MAX-1 do
      if i < e.lines then
        assert !isundefined(receive_memory[e.receive][i]) & receive_memory[e.receive][i] = e.header
          "RECEIVE_DONE ahead of its data";
      end;
    end;
    deliver(e.header, e.receive);
    receives[e.receive].open := false;
    headers[e.header].reported := true;

  case UNEXPECTED_LANDED:
    assert !headers[e.header].reported "second event for one header";
    for i: 0..OVERFLOW_LINES-1 do
      if i >= e.line & i < e.line + e.lines then
        assert !isundefined(overflow_memory[e.buffer][i]) & overflow_memory[e.buffer][i] = e.header
          "UNEXPECTED_LANDED ahead of its data";
      end;
    end;
    headers[e.header].reported := true;
    headers[e.header].unexpected_open := true;
    for q: receive_id do
      if receives[q].waiting & headers[e.header].unexpected_open & matches(receives[q].key, headers[e.header].tag) then
        receives[q].waiting := false;
        headers[e.header].unexpected_open := false;
        headers[e.header].taken := true;
        host_took_unexpected := true;
      end;
    end;

  case UNEXPECTED_FOUND:
    assert receives[e.receive].open "UNEXPECTED_FOUND for a receive the host does not have open";
    deliver(e.header, e.receive);
    assert headers[e.header].unexpected_open "UNEXPECTED_FOUND for a message the host has not seen land";
    for i: 0..OVERFLOW_LINES-1 do
      if i >= e.line & i < e.line + e.lines then
        assert !isundefined(overflow_memory[e.buffer][i]) & overflow_memory[e.buffer][i] = e.header
          "UNEXPECTED_FOUND ahead of the data it reports";
      end;
    end;
    receives[e.receive].open := false;
    headers[e.header].unexpected_open := false;

  case PUNT:
    assert !headers[e.header].reported "second event for one header";
    assert e.count = firmware_count + 1 "punt count out of sequence";
    for i: 0..LENGTH_MAX-1 do
      if i < e.lines then
        alias l: ring_memory[(e.line + i) % RING_LINES] do
          assert !isundefined(l.header) & l.header = e.header & l.index = i "PUNT ahead of its ring data";
          undefine l;
        end;
      end;
    end;
    if RING_FLOW then
      ring_free := ring_free + e.lines;
    end;
    firmware_count := e.count;
    firmware_punted := HAND_BACK_AFTER_PUNT;
    headers[e.header].reported := true;
    headers[e.header].firmware_seen := true;

  case POST_REFUSED:
    if !isundefined(e.receive) then
      assert receives[e.receive].open "POST_REFUSED for a receive the host does not have open";
      receives[e.receive].open := false;
      if e.depth then
        match_in_software(e.receive);
        firmware_punted := firmware_punted | (DEPTH_PUNT & HAND_BACK_AFTER_PUNT);
      end;
    else
      assert overflows[e.buffer].open "POST_REFUSED for a buffer the host does not have open";
      overflows[e.buffer].open := false;
    end;

  case HAND_BACK_DONE:
    assert hand_back_open "HAND_BACK event without a hand-back";
    hand_back_open := false;
    if e.accepted then
      firmware_punted := false;
      if e.flush then
        host_took_unexpected := false;
      end;
    end;
  end;
end;

rule "all work complete"
  all_done()
==>
begin
end;

-- PROPERTIES

invariant "ring reservation within the ring"
  !RING_FLOW | ring_reserved <= ring_free;
