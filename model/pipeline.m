const
  VARIANT: 0;             -- 0 as specified, others are the known-bad cases in the Makefile

  BLOCK_SLOTS: 2;         -- positions a block (four in the design)
  BLOCKS: 12;
  READS: 5;
  LINK_READS: 4;
  LAST_AGE: 14;
  FRAMES: 3;
  LINK_QUEUE: 2;
  POSITIONS: 16;          -- positions a list in the atomic model
  MAX_ID: 31;
  MAX_SEQ: 9;
  HEADERS: 4;
  COMMANDS: 2;
  IDLES: 2;

  ANY_KEY: 2;             -- masked key, matches every tag
  FILLER: 3;              -- key no header carries

  RULE3_AS_WRITTEN: VARIANT = 1;
  LATE_MASK: VARIANT != 2;
  SEARCH_BUBBLE: VARIANT != 3;
  QUARANTINE: VARIANT != 4;
  CARRIED_AFTER_MISS: VARIANT != 5;
  EARLY_HEAD_UPDATE: VARIANT != 4 & VARIANT != 6;
  DEPTH_PUNT: VARIANT != 7;
  MOVED_APPEND: VARIANT != 8;

type
  block_id: 0..BLOCKS-1;
  slot_index: 0..BLOCK_SLOTS-1;
  read_index: 1..READS;
  list_kind: enum { PRIORITY, OVERFLOW, UNEXPECTED };
  key: 0..FILLER;
  tag: 0..1;
  entry_id: 0..MAX_ID;
  seq: 0..MAX_SEQ;
  age: 0..LAST_AGE;
  position: 0..POSITIONS-1;
  block_state: enum { LINKED, QUARANTINED, FREE };
  carry_kind: enum { NOTHING, CARRY_RECEIVE, CARRY_OVERFLOW };
  outcome_kind: enum { HIT, PUNT, FOUND, APPENDED, REFUSED };

  outcome: record
    kind: outcome_kind;
    id: entry_id;
  end;

  entry: record
    id: entry_id;
    key: key;
    live: boolean;
    unused: boolean;      -- passed by a moved unexpected append
    uses: 0..2;           -- overflow hits left before the minimum-free unlink
  end;

  frame: record
    seq: seq;
    age: age;
    header: boolean;
    tag: tag;
    search: boolean;
    receive_key: key;
    carried: carry_kind;
    carried_key: key;
    carried_id: entry_id;
    new_id: entry_id;
    lands: boolean;       -- the atomic model appends the header to U
    expect: outcome;
    expect_carried: outcome_kind;

    punt_seen: boolean;
    list: list_kind;
    next: block_id;
    to_overflow: boolean;
    ended: boolean;
    continues: boolean;   -- the chain goes on past the fifth read
    address: array [read_index] of block_id;
    read_list: array [read_index] of list_kind;
    read_fill: array [read_index] of 0..BLOCK_SLOTS;
    read_key: array [read_index] of array [slot_index] of key;
    read_id: array [read_index] of array [slot_index] of entry_id;
    read_valid: array [read_index] of array [slot_index] of boolean;
    read_link: array [read_index] of block_id;
    unlinked: array [read_index] of boolean;
    hit: boolean;
    hit_read: read_index;
    hit_slot: slot_index;
    overflow_block: block_id;
    overflow_slot: slot_index;
    unexpected_append: boolean;
    unexpected_block: block_id;
    unexpected_slot: slot_index;
    post_slot: slot_index;   -- position number of the carried post's key write
  end;

var
  -- CONTEXT TABLE
  empty: array [list_kind] of boolean;
  head: array [list_kind] of block_id;
  tail: array [list_kind] of block_id;
  fill: array [list_kind] of 0..BLOCK_SLOTS;
  punted: boolean;

  -- BLOCKS
  link: array [block_id] of block_id;
  keys: array [block_id] of array [slot_index] of key;
  ids: array [block_id] of array [slot_index] of entry_id;
  uses: array [block_id] of array [slot_index] of 0..2;
  valid: array [block_id] of array [slot_index] of boolean;
  state: array [block_id] of block_state;
  freed_after: array [block_id] of seq;   -- youngest frame that may still read it
  link_queue: array [0..LINK_QUEUE-1] of record block: block_id; next: block_id; end;
  link_queue_count: 0..LINK_QUEUE;

  -- LATE UNLINK
  late_valid: boolean;
  late_seq: seq;
  late_block: block_id;
  late_slot: slot_index;

  -- FRAMES
  frames: array [0..FRAMES-1] of frame;
  frame_count: 0..FRAMES;
  stale: array [seq] of array [block_id] of boolean;
  phase: 0..5;
  next_seq: 0..MAX_SEQ;
  next_id: 0..MAX_ID;
  headers_left: 0..HEADERS;
  commands_left: 0..COMMANDS;
  idles_left: 0..IDLES;

  -- ATOMIC MODEL
  reference: array [list_kind] of record
    count: 0..POSITIONS;
    position: array [position] of entry;
  end;
  reference_punted: boolean;

-- KEYS

function matches(entry_key: key; t: tag): boolean;
begin
  return entry_key = t | entry_key = ANY_KEY;
end;

function receive_matches(receive_key: key; entry_key: key): boolean;
begin
  return receive_key = ANY_KEY | receive_key = entry_key;
end;

-- ATOMIC MODEL

function reference_blocks(k: list_kind): 0..POSITIONS;
begin
  return (reference[k].count + BLOCK_SLOTS - 1) / BLOCK_SLOTS;
end;

function reference_head_dead(k: list_kind): boolean;
begin
  if reference[k].count < BLOCK_SLOTS then
    return false;
  end;
  for s: slot_index do
    if reference[k].position[s].live then
      return false;
    end;
  end;
  return true;
end;

procedure reference_drop_head(k: list_kind);
begin
  for p: position do
    if p + BLOCK_SLOTS < reference[k].count then
      reference[k].position[p] := reference[k].position[p + BLOCK_SLOTS];
    end;
  end;
  reference[k].count := reference[k].count - BLOCK_SLOTS;
  for p: position do
    if p >= reference[k].count then
      undefine reference[k].position[p];
    end;
  end;
end;

-- Rule 3: dead blocks leave from the head, each only if its link word was
-- read. As written, the head block itself goes without that condition.
procedure reference_unlink(k: list_kind; first_read: 0..READS; read_blocks: 0..READS);
var index: 0..READS; done: boolean;
begin
  index := 0;
  done := false;
  while !done do
    if index < read_blocks & reference_head_dead(k)
       & (first_read + index < LINK_READS | (RULE3_AS_WRITTEN & index = 0)) then
      reference_drop_head(k);
      index := index + 1;
    else
      done := true;
    end;
  end;
end;

procedure reference_append(k: list_kind; entry_key: key; id: entry_id; entry_uses: 0..2);
begin
  assert reference[k].count < POSITIONS "atomic list longer than the model allows";
  alias p: reference[k].position[reference[k].count] do
    p.id := id;
    p.key := entry_key;
    p.live := true;
    p.unused := false;
    if k = OVERFLOW then
      p.uses := entry_uses;
    else
      undefine p.uses;
    end;
  end;
  reference[k].count := reference[k].count + 1;
end;

function reference_position(k: list_kind; id: entry_id): position;
begin
  for p: position do
    if p < reference[k].count & reference[k].position[p].id = id then
      return p;
    end;
  end;
  error "entry not in the atomic list";
end;

procedure reference_header(t: tag; new_id: entry_id; var result: outcome);
var
  priority_reads: 0..POSITIONS; overflow_reads: 0..POSITIONS;
  found: boolean; found_list: list_kind; found_id: entry_id; p: position;
begin
  undefine result;
  if reference_punted then
    result.kind := PUNT;
    return;
  end;

  priority_reads := reference_blocks(PRIORITY);
  if priority_reads > READS then
    priority_reads := READS;
  end;
  overflow_reads := reference_blocks(OVERFLOW);
  if overflow_reads > READS - priority_reads then
    overflow_reads := READS - priority_reads;
  end;

  found := false;
  for q: position do
    if !found & q < reference[PRIORITY].count & q / BLOCK_SLOTS < priority_reads then
      if reference[PRIORITY].position[q].live & matches(reference[PRIORITY].position[q].key, t) then
        found := true;
        found_list := PRIORITY;
        found_id := reference[PRIORITY].position[q].id;
        reference[PRIORITY].position[q].live := false;
      end;
    end;
  end;
  for q: position do
    if !found & q < reference[OVERFLOW].count & q / BLOCK_SLOTS < overflow_reads then
      if reference[OVERFLOW].position[q].live & matches(reference[OVERFLOW].position[q].key, t) then
        found := true;
        found_list := OVERFLOW;
        found_id := reference[OVERFLOW].position[q].id;
      end;
    end;
  end;

  if found & found_list = OVERFLOW & RULE3_AS_WRITTEN then
    p := reference_position(OVERFLOW, found_id);
    reference[OVERFLOW].position[p].uses := reference[OVERFLOW].position[p].uses - 1;
    if reference[OVERFLOW].position[p].uses = 0 then
      reference[OVERFLOW].position[p].live := false;
    end;
  end;

  reference_unlink(PRIORITY, 0, priority_reads);
  reference_unlink(OVERFLOW, priority_reads, overflow_reads);

  if !found then
    reference_punted := true;
    result.kind := PUNT;
    return;
  end;

  if found_list = OVERFLOW then
    if !RULE3_AS_WRITTEN then
      p := reference_position(OVERFLOW, found_id);
      reference[OVERFLOW].position[p].uses := reference[OVERFLOW].position[p].uses - 1;
      if reference[OVERFLOW].position[p].uses = 0 then
        reference[OVERFLOW].position[p].live := false;
      end;
    end;
    reference_append(UNEXPECTED, t, new_id, 0);
  end;
  result.kind := HIT;
  result.id := found_id;
end;

procedure reference_receive(receive_key: key; new_id: entry_id; var result: outcome);
var reads: 0..POSITIONS; found: boolean; continues: boolean;
begin
  undefine result;
  if reference_punted then
    result.kind := REFUSED;
    return;
  end;
  reads := reference_blocks(UNEXPECTED);
  if reads > READS then
    reads := READS;
  end;
  continues := reference_blocks(UNEXPECTED) > reads;
  found := false;
  for q: position do
    if !found & q < reference[UNEXPECTED].count & q / BLOCK_SLOTS < reads then
      if reference[UNEXPECTED].position[q].live & receive_matches(receive_key, reference[UNEXPECTED].position[q].key) then
        found := true;
        result.kind := FOUND;
        result.id := reference[UNEXPECTED].position[q].id;
        reference[UNEXPECTED].position[q].live := false;
      end;
    end;
  end;
  reference_unlink(UNEXPECTED, 0, reads);
  if !found & continues then
    -- depth refusal, the context is punted without a count
    reference_punted := true;
    result.kind := REFUSED;
  elsif !found then
    reference_append(PRIORITY, receive_key, new_id, 0);
    result.kind := APPENDED;
  end;
end;

procedure reference_overflow(new_id: entry_id; var result: outcome);
begin
  undefine result;
  if reference_punted then
    result.kind := REFUSED;
  else
    reference_append(OVERFLOW, ANY_KEY, new_id, 1);
    result.kind := APPENDED;
  end;
end;

-- A post carried in the slot after a landing header moves the header's U
-- entry one position on when both fall on one position number. The post's
-- number is its list's count before its append, refused or not.
procedure reference_move(k: list_kind);
var p: position; found: boolean; last: 0..POSITIONS;
begin
  for g: 0..FRAMES-1 do
    if g < frame_count & frames[g].age = 6 & frames[g].lands then
      found := false;
      for q: position do
        if !found & q < reference[UNEXPECTED].count & !reference[UNEXPECTED].position[q].unused
           & reference[UNEXPECTED].position[q].id = frames[g].new_id then
          p := q;
          found := true;
        end;
      end;
      assert found "landing header not in the atomic U list";
      if MOVED_APPEND & p % BLOCK_SLOTS = reference[k].count % BLOCK_SLOTS then
        assert reference[UNEXPECTED].count < POSITIONS "atomic list longer than the model allows";
        last := reference[UNEXPECTED].count;
        while last > p do
          reference[UNEXPECTED].position[last] := reference[UNEXPECTED].position[last - 1];
          last := last - 1;
        end;
        undefine reference[UNEXPECTED].position[p];
        reference[UNEXPECTED].position[p].live := false;
        reference[UNEXPECTED].position[p].unused := true;
        reference[UNEXPECTED].count := reference[UNEXPECTED].count + 1;
      end;
    end;
  end;
end;

-- BLOCK POOL

function is_tail(k: list_kind; b: block_id): boolean;
begin
  return !empty[k] & tail[k] = b;
end;


-- Called from an older frame's step, so a younger frame's age is that of the
-- previous cycle: from 2 to 6 it has started its walk and will read again.
function walking(f: frame): boolean;
begin
  return f.age >= 2 & f.age <= 6;
end;

function allocate(): block_id;
begin
  for b: block_id do
    if state[b] = FREE then
      return b;
    end;
  end;
  error "pool empty (the model sizes the pool so that this never happens)";
end;

procedure take_block(b: block_id);
begin
  state[b] := LINKED;
  undefine freed_after[b];
  undefine link[b];
  undefine keys[b];
  undefine ids[b];
  undefine uses[b];
  for s: slot_index do
    valid[b][s] := false;
  end;
  for g: 0..FRAMES-1 do
    if g < frame_count & walking(frames[g]) then
      stale[frames[g].seq][b] := true;
    end;
  end;
end;

procedure free_block(b: block_id);
var youngest: seq; any: boolean;
begin
  any := false;
  for g: 0..FRAMES-1 do
    if g < frame_count & walking(frames[g]) then
      youngest := frames[g].seq;
      any := true;
    end;
  end;
  if QUARANTINE & any then
    state[b] := QUARANTINED;
    freed_after[b] := youngest;
  else
    state[b] := FREE;
  end;
end;

procedure release_quarantine();
var busy: boolean;
begin
  for b: block_id do
    if state[b] = QUARANTINED then
      busy := false;
      for g: 0..FRAMES-1 do
        if g < frame_count & frames[g].age <= 6 & frames[g].seq <= freed_after[b] then
          busy := true;
        end;
      end;
      if !busy then
        state[b] := FREE;
        undefine freed_after[b];
      end;
    end;
  end;
end;

procedure queue_link(b: block_id; n: block_id);
begin
  assert link_queue_count < LINK_QUEUE "link write queue overflow";
  link_queue[link_queue_count].block := b;
  link_queue[link_queue_count].next := n;
  link_queue_count := link_queue_count + 1;
end;

function link_pending(b: block_id): boolean;
begin
  for i: 0..LINK_QUEUE-1 do
    if i < link_queue_count & link_queue[i].block = b then
      return true;
    end;
  end;
  return false;
end;

procedure drain_link_queue();
var reading: boolean;
begin
  reading := false;
  for g: 0..FRAMES-1 do
    if g < frame_count & frames[g].age >= 3 & frames[g].age <= 6 then
      reading := true;
    end;
  end;
  if !reading & link_queue_count > 0 then
    link[link_queue[0].block] := link_queue[0].next;
    for i: 0..LINK_QUEUE-1 do
      if i + 1 < link_queue_count then
        link_queue[i] := link_queue[i + 1];
      end;
    end;
    link_queue_count := link_queue_count - 1;
    undefine link_queue[link_queue_count];
  end;
end;

-- Table half of an append: a new block when the tail is full, tail link queued.
procedure append_table(k: list_kind; var b: block_id; var s: slot_index);
begin
  if empty[k] | fill[k] = BLOCK_SLOTS then
    b := allocate();
    take_block(b);
    if empty[k] then
      head[k] := b;
      empty[k] := false;
    else
      queue_link(tail[k], b);
    end;
    tail[k] := b;
    fill[k] := 0;
  else
    b := tail[k];
  end;
  s := fill[k];
  fill[k] := fill[k] + 1;
end;

procedure append_entry(b: block_id; s: slot_index; entry_key: key; id: entry_id; entry_uses: 0..2);
begin
  keys[b][s] := entry_key;
  ids[b][s] := id;
  if entry_uses > 0 then
    uses[b][s] := entry_uses;
  end;
  valid[b][s] := true;
end;

-- STARTING LISTS

-- Code of an entry: 0 dead, 1 key 0, 2 key 1, 3 masked with one use left,
-- 4 masked with two uses left, 5 filler.
procedure place(k: list_kind; code: 0..5);
var b: block_id; s: slot_index; entry_key: key; entry_uses: 0..2;
begin
  entry_key := (code = 1 ? 0 : (code = 2 ? 1 : (code = 5 | code = 0 ? FILLER : ANY_KEY)));
  entry_uses := (code = 3 ? 1 : (code = 4 ? 2 : 0));
  if k = OVERFLOW & entry_uses = 0 then
    entry_uses := 1;
  end;
  append_table(k, b, s);
  append_entry(b, s, entry_key, next_id, (k = OVERFLOW ? entry_uses : 0));
  reference_append(k, entry_key, next_id, (k = OVERFLOW ? entry_uses : 0));
  if code = 0 then
    valid[b][s] := false;
    reference[k].position[reference[k].count - 1].live := false;
  end;
  next_id := next_id + 1;
end;

procedure clear_all();
begin
  for k: list_kind do
    empty[k] := true;
    undefine head[k];
    undefine tail[k];
    undefine fill[k];
    reference[k].count := 0;
    undefine reference[k].position;
  end;
  punted := false;
  reference_punted := false;
  undefine link;
  undefine keys;
  undefine ids;
  undefine uses;
  for b: block_id do
    state[b] := FREE;
    for s: slot_index do
      valid[b][s] := false;
    end;
  end;
  undefine freed_after;
  undefine link_queue;
  link_queue_count := 0;
  late_valid := false;
  undefine late_seq;
  undefine late_block;
  undefine late_slot;
  undefine frames;
  frame_count := 0;
  for q: seq do
    for b: block_id do
      stale[q][b] := false;
    end;
  end;
  phase := 0;
  next_seq := 0;
  next_id := 0;
  headers_left := HEADERS;
  commands_left := COMMANDS;
  idles_left := IDLES;
end;

-- Link words of the starting chains are written at once.
procedure settle_links();
begin
  while link_queue_count > 0 do
    link[link_queue[0].block] := link_queue[0].next;
    for i: 0..LINK_QUEUE-1 do
      if i + 1 < link_queue_count then
        link_queue[i] := link_queue[i + 1];
      end;
    end;
    link_queue_count := link_queue_count - 1;
    undefine link_queue[link_queue_count];
  end;
end;

-- A chain A, B, C, D whose heads are freed by consecutive headers
startstate "neighbours freed in consecutive frames"
begin
  clear_all();
  place(PRIORITY, 0); place(PRIORITY, 1); settle_links();
  place(PRIORITY, 0); place(PRIORITY, 2); settle_links();
  place(PRIORITY, 0); place(PRIORITY, 1); settle_links();
  place(PRIORITY, 2); settle_links();
  place(OVERFLOW, 4); settle_links();
end;

-- A freed head would cost the next header the read that reaches block F
startstate "freed head and a match in the fifth read"
begin
  clear_all();
  place(PRIORITY, 0); place(PRIORITY, 1); settle_links();
  place(PRIORITY, 5); place(PRIORITY, 5); settle_links();
  place(PRIORITY, 5); place(PRIORITY, 5); settle_links();
  place(PRIORITY, 5); place(PRIORITY, 5); settle_links();
  place(OVERFLOW, 0); place(OVERFLOW, 0); settle_links();
  place(OVERFLOW, 3); settle_links();
end;

-- A minimum-free unlink empties the overflow head in the third read
startstate "overflow head emptied by the minimum free"
begin
  clear_all();
  place(PRIORITY, 5); place(PRIORITY, 5); settle_links();
  place(PRIORITY, 5); settle_links();
  place(OVERFLOW, 0); place(OVERFLOW, 3); settle_links();
  place(OVERFLOW, 5); place(OVERFLOW, 5); settle_links();
  place(OVERFLOW, 5); place(OVERFLOW, 5); settle_links();
  place(OVERFLOW, 4); settle_links();
end;

-- The same in the fifth read, whose link word is not read
startstate "overflow head emptied in the fifth read"
begin
  clear_all();
  place(PRIORITY, 5); place(PRIORITY, 5); settle_links();
  place(PRIORITY, 5); place(PRIORITY, 5); settle_links();
  place(PRIORITY, 5); place(PRIORITY, 5); settle_links();
  place(PRIORITY, 5); place(PRIORITY, 5); settle_links();
  place(OVERFLOW, 0); place(OVERFLOW, 3); settle_links();
  place(OVERFLOW, 4); settle_links();
end;

-- Overflow buffers in the first read and unexpected messages to search
startstate "overflow hits and searches of U"
begin
  clear_all();
  place(OVERFLOW, 3); place(OVERFLOW, 4); settle_links();
  place(OVERFLOW, 4); settle_links();
  place(UNEXPECTED, 1); settle_links();
end;

-- A minimum-free unlink empties the overflow head in the first read
startstate "overflow head emptied in the first read"
begin
  clear_all();
  place(OVERFLOW, 0); place(OVERFLOW, 3); settle_links();
  place(OVERFLOW, 5); place(OVERFLOW, 5); settle_links();
  place(OVERFLOW, 5); place(OVERFLOW, 5); settle_links();
  place(OVERFLOW, 5); place(OVERFLOW, 5); settle_links();
  place(OVERFLOW, 5); place(OVERFLOW, 5); settle_links();
  place(OVERFLOW, 4); settle_links();
end;

-- A search that misses in five blocks of U while U goes on punts the context
startstate "unexpected list past the search"
begin
  clear_all();
  place(PRIORITY, 1); settle_links();
  place(OVERFLOW, 3); settle_links();
  for i: 0..9 do
    place(UNEXPECTED, 2);
    if i % 2 = 1 then
      settle_links();
    end;
  end;
  place(UNEXPECTED, 1); settle_links();
end;

-- FRAME STEPS

function masked(f: frame; b: block_id; s: slot_index): boolean;
begin
  return LATE_MASK & late_valid & late_seq + 1 = f.seq & late_block = b & late_slot = s;
end;

function read_dead(f: frame; r: read_index): boolean;
begin
  if f.read_fill[r] < BLOCK_SLOTS then
    return false;
  end;
  for s: slot_index do
    if f.read_valid[r][s] & !masked(f, f.address[r], s) then
      return false;
    end;
  end;
  return true;
end;

procedure unlink_dead_heads(var f: frame);
begin
  for r: read_index do
    if r <= LINK_READS & !isundefined(f.read_valid[r][0]) & !f.unlinked[r] then
      alias k: f.read_list[r] do
        if !empty[k] & head[k] = f.address[r] & read_dead(f, r) then
          if is_tail(k, f.address[r]) then
            empty[k] := true;
            undefine head[k];
            undefine tail[k];
            undefine fill[k];
          else
            head[k] := f.read_link[r];
          end;
          free_block(f.address[r]);
          f.unlinked[r] := true;
        end;
      end;
    end;
  end;
end;

procedure read_block(var f: frame; r: read_index);
var b: block_id;
begin
  if f.to_overflow then
    f.to_overflow := false;
    if empty[OVERFLOW] then
      f.ended := true;
    else
      f.next := head[OVERFLOW];
    end;
  end;
  if f.ended then
    return;
  end;

  b := f.next;
  assert !stale[f.seq][b] "walk read a block that was reallocated after the walk started";
  assert state[b] != FREE "walk read a block on the free list";
  f.address[r] := b;
  f.read_list[r] := f.list;
  f.read_fill[r] := (is_tail(f.list, b) ? fill[f.list] : BLOCK_SLOTS);
  f.read_key[r] := keys[b];
  f.read_id[r] := ids[b];
  f.unlinked[r] := false;

  if is_tail(f.list, b) then
    if f.header & f.list = PRIORITY & !empty[OVERFLOW] then
      f.list := OVERFLOW;
      f.to_overflow := true;
    else
      f.ended := true;
    end;
    undefine f.next;
  elsif r < READS then
    assert !link_pending(b) "walk followed a link word still in the write queue";
    assert !isundefined(link[b]) "walk followed an unwritten link word";
    f.read_link[r] := link[b];
    f.next := link[b];
  else
    f.ended := true;
    f.continues := true;
    undefine f.next;
  end;
end;

procedure compare_block(var f: frame; r: read_index);
var b: block_id;
begin
  if punted then
    f.punt_seen := true;
  end;
  if isundefined(f.address[r]) then
    return;
  end;
  b := f.address[r];
  f.read_valid[r] := valid[b];
  for s: slot_index do
    if s >= f.read_fill[r] then
      f.read_valid[r][s] := false;
    end;
  end;
  if f.punt_seen | f.hit then
    return;
  end;
  for s: slot_index do
    if f.read_valid[r][s] & !masked(f, b, s) then
      assert !isundefined(f.read_key[r][s]) "walk read a valid slot whose key was never written";
    end;
    if !f.hit & f.read_valid[r][s] & !masked(f, b, s) then
      if (f.header & matches(f.read_key[r][s], f.tag))
         | (f.search & receive_matches(f.receive_key, f.read_key[r][s])) then
        f.hit := true;
        f.hit_read := r;
        f.hit_slot := s;
        -- priority and unexpected hits are final here, overflow hits at select
        if f.read_list[r] != OVERFLOW then
          valid[b][s] := false;
          f.read_valid[r][s] := false;
        end;
      end;
    end;
  end;
end;

procedure check_outcome(f: frame; got: outcome);
begin
  assert got.kind = f.expect.kind "frame outcome differs from the atomic model";
  if got.kind = HIT | got.kind = FOUND then
    assert got.id = f.expect.id "frame hit a different entry than the atomic model";
  end;
end;

-- An overflow hit compared before the previous frame's minimum-free outcome
-- can still be removed by the mask.
procedure apply_mask(var f: frame);
var from_read: read_index; from_slot: slot_index;
begin
  if !(f.hit & f.read_list[f.hit_read] = OVERFLOW & masked(f, f.address[f.hit_read], f.hit_slot)) then
    return;
  end;
  from_read := f.hit_read;
  from_slot := f.hit_slot;
  f.hit := false;
  for r: read_index do
    if !isundefined(f.address[r]) & !isundefined(f.read_valid[r][0]) then
      for s: slot_index do
        if !f.hit & (r > from_read | (r = from_read & s > from_slot))
           & f.read_valid[r][s] & !masked(f, f.address[r], s) & matches(f.read_key[r][s], f.tag) then
          f.hit := true;
          f.hit_read := r;
          f.hit_slot := s;
        end;
      end;
    end;
  end;
end;

procedure select(var f: frame);
var got: outcome;
begin
  undefine got;
  if f.header then
    if f.punt_seen | punted then
      got.kind := PUNT;
    else
      apply_mask(f);
      if f.hit then
        got.kind := HIT;
        got.id := f.read_id[f.hit_read][f.hit_slot];
        if f.read_list[f.hit_read] = OVERFLOW then
          f.overflow_block := f.address[f.hit_read];
          f.overflow_slot := f.hit_slot;
          f.unexpected_append := true;
        end;
      else
        got.kind := PUNT;
        punted := true;
      end;
    end;
    check_outcome(f, got);
  elsif f.search then
    if f.punt_seen then
      got.kind := REFUSED;
    elsif f.hit then
      got.kind := FOUND;
      got.id := f.read_id[f.hit_read][f.hit_slot];
    elsif f.continues then
      got.kind := REFUSED;
      punted := punted | DEPTH_PUNT;
    else
      got.kind := APPENDED;
    end;
    check_outcome(f, got);
  end;
end;

procedure minimum_free(var f: frame);
var b: block_id; s: slot_index; known: boolean;
begin
  b := f.overflow_block;
  s := f.overflow_slot;
  uses[b][s] := uses[b][s] - 1;
  if uses[b][s] > 0 then
    return;
  end;
  valid[b][s] := false;
  late_valid := true;
  late_seq := f.seq;
  late_block := b;
  late_slot := s;

  if !RULE3_AS_WRITTEN | empty[OVERFLOW] then
    return;
  end;
  if head[OVERFLOW] = b & (tail[OVERFLOW] != b | fill[OVERFLOW] = BLOCK_SLOTS) then
    if forall t: slot_index do !valid[b][t] end then
      if tail[OVERFLOW] = b then
        empty[OVERFLOW] := true;
        undefine head[OVERFLOW];
        undefine tail[OVERFLOW];
        undefine fill[OVERFLOW];
        free_block(b);
      else
        known := false;
        for q: read_index do
          if q <= LINK_READS & !isundefined(f.address[q]) & f.address[q] = b & !isundefined(f.read_link[q]) then
            head[OVERFLOW] := f.read_link[q];
            known := true;
          end;
        end;
        if known then
          free_block(b);
        end;
      end;
    end;
  end;
end;

procedure carried_append(var f: frame);
var b: block_id; s: slot_index; refused: boolean; got: outcome_kind;
begin
  if f.header & LATE_MASK then
    apply_mask(f);
  end;
  refused := punted | f.punt_seen | (CARRIED_AFTER_MISS & f.header & !f.hit);
  if refused then
    got := REFUSED;
  else
    got := APPENDED;
    if f.carried = CARRY_OVERFLOW then
      append_table(OVERFLOW, b, s);
      append_entry(b, s, ANY_KEY, f.carried_id, 1);
    else
      append_table(PRIORITY, b, s);
      append_entry(b, s, f.carried_key, f.carried_id, 0);
    end;
    f.post_slot := s;
  end;
  assert got = f.expect_carried "carried post differs from the atomic model";
end;

-- Position number of the post carried in the next slot, whose frame has not
-- stepped yet. Only a full tail is released ahead of the post's append, so
-- the number holds until its key write.
procedure next_post(var carried: boolean; var s: slot_index);
var k: list_kind;
begin
  carried := false;
  for g: 0..FRAMES-1 do
    if g < frame_count & frames[g].age = 6 & frames[g].carried != NOTHING then
      carried := true;
      k := (frames[g].carried = CARRY_OVERFLOW ? OVERFLOW : PRIORITY);
      if empty[k] then
        s := 0;
      elsif fill[k] = BLOCK_SLOTS then
        s := 0;
      else
        s := fill[k];
      end;
    end;
  end;
end;

procedure step(var f: frame);
var b: block_id; s: slot_index; carried: boolean;
begin
  f.age := f.age + 1;

  if f.age = 2 & (f.header | f.search) then
    if punted then
      f.punt_seen := true;
      f.ended := true;
    elsif f.header then
      if !empty[PRIORITY] then
        f.list := PRIORITY;
        f.next := head[PRIORITY];
      elsif !empty[OVERFLOW] then
        f.list := OVERFLOW;
        f.next := head[OVERFLOW];
      else
        f.ended := true;
      end;
    else
      if !empty[UNEXPECTED] then
        f.list := UNEXPECTED;
        f.next := head[UNEXPECTED];
      else
        f.ended := true;
      end;
    end;
  end;

  if f.age >= 3 & f.age <= 7 & (f.header | f.search) & !f.punt_seen then
    read_block(f, f.age - 2);
  end;

  if f.age >= 4 & f.age <= 8 & (f.header | f.search) then
    compare_block(f, f.age - 3);
    if EARLY_HEAD_UPDATE & !f.punt_seen then
      unlink_dead_heads(f);
    end;
  end;

  if f.age = 8 then
    if f.carried != NOTHING then
      carried_append(f);
    end;
    if f.search & !f.punt_seen & !f.hit & !f.continues then
      append_table(PRIORITY, b, s);
      append_entry(b, s, f.receive_key, f.new_id, 0);
    end;
  end;

  if f.age = 9 then
    if !EARLY_HEAD_UPDATE & !f.punt_seen & !punted then
      unlink_dead_heads(f);
    end;
    select(f);
  end;

  if f.age = 11 & f.unexpected_append then
    minimum_free(f);
  end;

  -- The post of the next slot counts before its frame knows whether it is
  -- refused. The position passed keeps its valid bit low and no key.
  if f.age = 13 & f.unexpected_append then
    append_table(UNEXPECTED, f.unexpected_block, f.unexpected_slot);
    next_post(carried, s);
    if MOVED_APPEND & carried & s = f.unexpected_slot then
      append_table(UNEXPECTED, f.unexpected_block, f.unexpected_slot);
    end;
  end;
end;

-- Each key bank takes one write a cycle and the post's key goes first, so an
-- unexpected key on the post's position number is lost.
procedure write_unexpected_keys();
var lost: boolean;
begin
  for g: 0..FRAMES-1 do
    if g < frame_count & frames[g].age = 14 & frames[g].unexpected_append then
      alias f: frames[g] do
        lost := false;
        for h: 0..FRAMES-1 do
          if h < frame_count & frames[h].age = 8 & !isundefined(frames[h].post_slot)
             & frames[h].post_slot = f.unexpected_slot then
            lost := true;
          end;
        end;
        valid[f.unexpected_block][f.unexpected_slot] := true;
        if !lost then
          keys[f.unexpected_block][f.unexpected_slot] := f.tag;
          ids[f.unexpected_block][f.unexpected_slot] := f.new_id;
        end;
      end;
    end;
  end;
end;

-- One clock: frames act oldest first, so a younger frame sees the older
-- frames' writes of the same cycle (the context step forwarding).
procedure clock();
begin
  for g: 0..FRAMES-1 do
    if g < frame_count then
      step(frames[g]);
    end;
  end;

  -- U append valid bit and key, write cycle of the next frame
  write_unexpected_keys();

  if frame_count > 0 & frames[0].age = LAST_AGE then
    for q: block_id do
      stale[frames[0].seq][q] := false;
    end;
    for g: 0..FRAMES-1 do
      if g + 1 < frame_count then
        frames[g] := frames[g + 1];
      end;
    end;
    frame_count := frame_count - 1;
    undefine frames[frame_count];
  end;

  release_quarantine();
  drain_link_queue();
  phase := (phase + 1) % 6;
end;

procedure open_frame(var f: frame);
begin
  undefine f;
  f.seq := next_seq;
  next_seq := next_seq + 1;
  f.age := 0;
  f.header := false;
  f.search := false;
  f.carried := NOTHING;
  f.lands := false;
  f.punt_seen := false;
  f.to_overflow := false;
  f.ended := false;
  f.continues := false;
  f.hit := false;
  f.unexpected_append := false;
end;

function matching_header_in_flight(receive_key: key): boolean;
begin
  for g: 0..FRAMES-1 do
    if g < frame_count & frames[g].header & matches(receive_key, frames[g].tag) then
      return true;
    end;
  end;
  return false;
end;

-- A header's U append lands in its cycles 13 and 14, so a search of U starts
-- no earlier than twelve cycles after it (one frame of bubble).
function search_waits(): boolean;
begin
  for g: 0..FRAMES-1 do
    if g < frame_count & frames[g].header & frames[g].age < 12 then
      return true;
    end;
  end;
  return false;
end;

-- LIST CHECKS

function chain_ok(k: list_kind): boolean;
var b: block_id; steps: 0..BLOCKS;
begin
  if empty[k] then
    return true;
  end;
  b := head[k];
  steps := 0;
  while b != tail[k] do
    if state[b] != LINKED | steps = BLOCKS - 1 then
      return false;
    end;
    if link_pending(b) then
      for i: 0..LINK_QUEUE-1 do
        if i < link_queue_count & link_queue[i].block = b then
          b := link_queue[i].next;
        end;
      end;
    else
      if isundefined(link[b]) then
        return false;
      end;
      b := link[b];
    end;
    steps := steps + 1;
  end;
  return state[b] = LINKED;
end;

-- Positions of the pipeline's list k against the atomic list.
function lists_agree(k: list_kind): boolean;
var b: block_id; p: 0..POSITIONS; done: boolean; last: 0..BLOCK_SLOTS;
begin
  if empty[k] then
    return reference[k].count = 0;
  end;
  b := head[k];
  p := 0;
  done := false;
  while !done do
    last := (b = tail[k] ? fill[k] : BLOCK_SLOTS);
    for s: slot_index do
      if s < last then
        if p >= reference[k].count then
          return false;
        end;
        if reference[k].position[p].unused then
          if valid[b][s] | !isundefined(ids[b][s]) then
            return false;
          end;
        elsif isundefined(ids[b][s]) then
          return false;
        elsif reference[k].position[p].id != ids[b][s] | reference[k].position[p].live != valid[b][s] then
          return false;
        end;
        p := p + 1;
      end;
    end;
    if b = tail[k] then
      done := true;
    else
      b := link[b];
    end;
  end;
  return p = reference[k].count;
end;

-- INPUTS

ruleset t: tag; carry: boolean do
  rule "header accepted"
    phase = 0 & frame_count < FRAMES & headers_left > 0
    & (!carry | commands_left > 0)
  ==>
  var f: frame; result: outcome; before: 0..POSITIONS;
  begin
    open_frame(f);
    f.header := true;
    f.tag := t;
    f.new_id := next_id;
    next_id := next_id + 1;
    before := reference[UNEXPECTED].count;
    reference_header(t, f.new_id, f.expect);
    f.lands := reference[UNEXPECTED].count > before;
    headers_left := headers_left - 1;
    if carry then
      f.carried := CARRY_OVERFLOW;
      f.carried_id := next_id;
      next_id := next_id + 1;
      reference_move(OVERFLOW);
      reference_overflow(f.carried_id, result);
      f.expect_carried := result.kind;
      commands_left := commands_left - 1;
    end;
    frames[frame_count] := f;
    frame_count := frame_count + 1;
    clock();
  end;
end;

ruleset k: 0..ANY_KEY do
  rule "receive accepted with a search"
    phase = 0 & frame_count < FRAMES & commands_left > 0 & (!SEARCH_BUBBLE | !search_waits())
  ==>
  var f: frame;
  begin
    open_frame(f);
    f.search := true;
    f.receive_key := k;
    f.new_id := next_id;
    next_id := next_id + 1;
    reference_receive(k, f.new_id, f.expect);
    commands_left := commands_left - 1;
    frames[frame_count] := f;
    frame_count := frame_count + 1;
    clock();
  end;
end;

ruleset k: 0..ANY_KEY do
  rule "receive carried without a search"
    phase = 0 & frame_count < FRAMES & commands_left > 0 & empty[UNEXPECTED] & !matching_header_in_flight(k)
  ==>
  var f: frame; result: outcome;
  begin
    open_frame(f);
    f.carried := CARRY_RECEIVE;
    f.carried_key := k;
    f.carried_id := next_id;
    next_id := next_id + 1;
    reference_move(PRIORITY);
    reference_receive(k, f.carried_id, result);
    assert result.kind != FOUND "receive carried past a matching unexpected message";
    f.expect_carried := result.kind;
    commands_left := commands_left - 1;
    frames[frame_count] := f;
    frame_count := frame_count + 1;
    clock();
  end;
end;

rule "idle frame"
  phase = 0 & (headers_left > 0 | commands_left > 0) & idles_left > 0 & frame_count < FRAMES
==>
var f: frame;
begin
  open_frame(f);
  idles_left := idles_left - 1;
  frames[frame_count] := f;
  frame_count := frame_count + 1;
  clock();
end;

rule "clock"
  phase != 0 | (frame_count > 0 & (idles_left = 0 | headers_left = 0 & commands_left = 0))
==>
begin
  clock();
end;

rule "all frames retired"
  headers_left = 0 & commands_left = 0 & frame_count = 0 & phase = 0
==>
begin
  for k: list_kind do
    assert lists_agree(k) "lists differ from the atomic model after the last frame";
  end;
end;

-- PROPERTIES

invariant "no chain enters the free list"
  forall k: list_kind do chain_ok(k) end;
