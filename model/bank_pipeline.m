const
  TAGS: 3;
  WORDS: 2;
  WAYS: 2;
  ENTRIES: 2;
  WRITEBACKS: 1;
  REGION_OPS: 1;

  -- design rules; make model-faults turns each off and expects a failure
  BYPASS_WRITE_BUFFER: true;
  B1_SEES_REGION_OP: true;
  B2_RECHECKS_SELECT: true;
  VICTIM_READS_SELECT: true;
  REGION_OP_WAITS_FOR_OLDER: true;

  -- with this rule off the model still passes, because a full buffer stalls b1
  -- and a miss edge reads no macro; the wait is kept so that no later change of
  -- the miss timing can let a victim read miss a buffered word
  DRAIN_BEFORE_VICTIM: true;

type
  Tag: 0..TAGS-1;
  Word: 0..WORDS-1;
  Way: 0..WAYS-1;
  Copy: 0..1;
  Value: 0..3;
  Entry: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  WritebackSlot: 0..WRITEBACKS-1;
  WritebackCount: 0..WRITEBACKS;

  Kind: enum {NONE, LOAD, STORE};
  RegionOp: enum {IDLE, COMMIT, ROLLBACK};
  MissState: enum {NO_MISS, DRAIN, VICTIM, REQUEST, FILL};

  Request: record
    kind: Kind;
    tag: Tag;
    word: Word;
    mask: Value;
    data: Value;
    older: boolean;
    expect: Value;
    drop: boolean;
  end;

  Read: record
    copy: array [Way] of Copy;
    data: array [Way] of Value;
  end;

  BufferEntry: record
    way: Way;
    copy: Copy;
    word: Word;
    data: Value;
  end;

  LineData: record
    tag: Tag;
    data: array [Word] of Value;
  end;

  Miss: record
    state: MissState;
    tag: Tag;
    allocate: boolean;
    way: Way;
    word: Word;
    line: array [Word] of Value;
  end;

var
  -- macros and flops
  data: array [Way] of array [Copy] of array [Word] of Value;
  sel: array [Way] of array [Word] of Copy;
  spec: array [Way] of array [Word] of boolean;
  valid: array [Way] of boolean;
  dirty: array [Way] of boolean;
  tag: array [Way] of Tag;
  lru: Way;

  -- pipeline
  b1: Request;
  b2: Request;
  b2_read: Read;
  op: RegionOp;
  replay: array [0..1] of Request;
  replay_count: 0..2;
  ready: boolean;
  op_ready: boolean;
  fill_ready: boolean;
  ops_left: 0..REGION_OPS;

  -- write buffer, oldest first
  buffer: array [Entry] of BufferEntry;
  buffer_count: EntryCount;

  -- miss, writeback and flush
  miss: Miss;
  writebacks: array [WritebackSlot] of LineData;
  writeback_count: WritebackCount;
  flush: boolean;

  -- reference values in acceptance order
  committed: array [Tag] of array [Word] of Value;
  written: array [Tag] of array [Word] of boolean;
  region_value: array [Tag] of array [Word] of Value;
  region_dropped: boolean;

-- byte merge of two one-bit bytes

function merge(old: Value; mask: Value; new: Value): Value;
var low: 0..1; high: 0..1;
begin
  if mask % 2 = 1 then low := new % 2; else low := old % 2; end;
  if mask / 2 = 1 then high := new / 2; else high := old / 2; end;
  return high * 2 + low;
end;

-- queries

function hit_way(t: Tag; var found: boolean): Way;
begin
  for w: Way do
    if valid[w] & tag[w] = t then
      found := true;
      return w;
    end;
  end;
  found := false;
  return 0;
end;

function line_spec(w: Way): boolean;
begin
  return valid[w] & exists i: Word do spec[w][i] end;
end;

function set_full(): boolean;
begin
  return forall w: Way do line_spec(w) end;
end;

function any_spec(): boolean;
begin
  return exists w: Way do line_spec(w) end;
end;

function tag_written(t: Tag): boolean;
begin
  return exists i: Word do written[t][i] end;
end;

function written_lines(): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: Tag do
    if tag_written(t) then n := n + 1; end;
  end;
  return n;
end;

function buffered(w: Way; c: Copy; i: Word; var found: boolean): Value;
begin
  for e: Entry do
    if e < buffer_count & buffer[e].way = w & buffer[e].copy = c & buffer[e].word = i then
      found := true;
      return buffer[e].data;
    end;
  end;
  found := false;
  return 0;
end;

function writeback_holds(t: Tag): boolean;
begin
  return exists s: WritebackSlot do s < writeback_count & writebacks[s].tag = t end;
end;

function pipeline_empty(): boolean;
begin
  return b1.kind = NONE & b2.kind = NONE & replay_count = 0 & miss.state = NO_MISS;
end;

function b2_misses(): boolean;
var found: boolean; h: Way;
begin
  if b2.kind = NONE then return false; end;
  h := hit_way(b2.tag, found);
  return !found & !(b2.kind = STORE & set_full());
end;

function store_in_flight(): boolean;
begin
  return b1.kind = STORE | b2.kind = STORE
         | exists r: 0..1 do r < replay_count & replay[r].kind = STORE end;
end;

-- a region op takes effect at the end of a cycle in which no older request waits
-- before b2; b2 has read its macros by then and b1 holds only younger requests
function op_applies(): boolean;
begin
  return op != IDLE
         & (!REGION_OP_WAITS_FOR_OLDER
            | (replay_count = 0 & miss.state = NO_MISS & !(b1.kind != NONE & b1.older)));
end;

-- a copy that is neither selected nor speculative holds nothing of use, so an
-- entry of a rolled-back store drains into it as undefined data
function meaningful(w: Way; c: Copy; i: Word): boolean;
begin
  return valid[w] & (c = sel[w][i] | spec[w][i]);
end;

-- helpers

procedure clear_request(var r: Request);
begin
  undefine r;
  r.kind := NONE;
end;

procedure invalidate(w: Way);
begin
  valid[w] := false;
  dirty[w] := false;
  undefine tag[w];
  for i: Word do
    sel[w][i] := 0;
    spec[w][i] := false;
    undefine data[w][0][i];
    undefine data[w][1][i];
  end;
end;

procedure clear_miss();
begin
  undefine miss;
  miss.state := NO_MISS;
end;

procedure complete_load(r: Request; v: Value);
begin
  assert v = r.expect "load returned a wrong value";
end;

procedure buffer_insert(w: Way; c: Copy; i: Word; v: Value);
var found: boolean;
begin
  found := false;
  for e: Entry do
    if !found & e < buffer_count & buffer[e].way = w & buffer[e].copy = c & buffer[e].word = i then
      buffer[e].data := v;
      found := true;
    end;
  end;
  if !found then
    assert buffer_count < ENTRIES "write buffer overflow";
    buffer[buffer_count].way := w;
    buffer[buffer_count].copy := c;
    buffer[buffer_count].word := i;
    buffer[buffer_count].data := v;
    buffer_count := buffer_count + 1;
  end;
end;

-- drain every entry whose macro is neither read nor written at this edge,
-- one entry a macro, oldest first
procedure buffer_drain(var busy: array [Way] of array [Copy] of boolean);
var keep: array [Entry] of BufferEntry; kept: EntryCount;
begin
  undefine keep;
  kept := 0;
  for e: Entry do
    if e < buffer_count then
      if busy[buffer[e].way][buffer[e].copy] then
        keep[kept] := buffer[e];
        kept := kept + 1;
      else
        if meaningful(buffer[e].way, buffer[e].copy, buffer[e].word) then
          data[buffer[e].way][buffer[e].copy][buffer[e].word] := buffer[e].data;
        else
          undefine data[buffer[e].way][buffer[e].copy][buffer[e].word];
        end;
        busy[buffer[e].way][buffer[e].copy] := true;
      end;
    end;
  end;
  undefine buffer;
  for e: Entry do
    if e < kept then buffer[e] := keep[e]; end;
  end;
  buffer_count := kept;
end;

procedure apply_op();
begin
  assert b2.kind != STORE "region op meets an older store in b2";
  for w: Way do
    for i: Word do
      if valid[w] & spec[w][i] then
        if op = COMMIT then
          sel[w][i] := 1 - sel[w][i];
        end;
        spec[w][i] := false;
        undefine data[w][1 - sel[w][i]][i];
      end;
    end;
  end;
  op := IDLE;
  if b1.kind != NONE then b1.older := false; end;
  if b2.kind != NONE then b2.older := false; end;
  for k: 0..1 do
    if k < replay_count then replay[k].older := false; end;
  end;
end;

procedure reference_op(o: RegionOp);
begin
  for t: Tag do
    for i: Word do
      if written[t][i] & o = COMMIT then
        committed[t][i] := region_value[t][i];
      end;
      written[t][i] := false;
      undefine region_value[t][i];
    end;
  end;
  region_dropped := false;
end;

procedure reference_accept(var r: Request);
var old: Value;
begin
  if r.kind = LOAD then
    if written[r.tag][r.word] then
      r.expect := region_value[r.tag][r.word];
    else
      r.expect := committed[r.tag][r.word];
    end;
  else
    r.drop := !tag_written(r.tag) & written_lines() = WAYS;
    if r.drop then
      region_dropped := true;
    else
      if written[r.tag][r.word] then
        old := region_value[r.tag][r.word];
      else
        old := committed[r.tag][r.word];
      end;
      region_value[r.tag][r.word] := merge(old, r.mask, r.data);
      written[r.tag][r.word] := true;
    end;
  end;
end;

procedure leave_drain();
begin
  if flush | (miss.allocate & valid[miss.way] & dirty[miss.way]) then
    if writeback_count < WRITEBACKS then
      miss.state := VICTIM;
    end;
  else
    if miss.allocate & valid[miss.way] then
      invalidate(miss.way);
    end;
    miss.state := REQUEST;
  end;
end;

-- start a miss for the request in b2; the request in b1 is replayed after it
procedure start_miss();
var victim: Way;
begin
  miss.state := DRAIN;
  miss.tag := b2.tag;
  undefine miss.word;
  undefine miss.line;
  if set_full() then
    miss.allocate := false;
    undefine miss.way;
  else
    miss.allocate := true;
    victim := lru;
    for w: Way do
      if !valid[w] then victim := w; end;
    end;
    if line_spec(victim) then
      victim := 1 - victim;
    end;
    assert !line_spec(victim) "speculative line chosen as victim";
    miss.way := victim;
  end;
  if !DRAIN_BEFORE_VICTIM then
    leave_drain();
  end;
  replay[0] := b2;
  replay_count := 1;
  if b1.kind != NONE then
    replay[1] := b1;
    replay_count := 2;
  end;
end;

-- the victim of a miss or flush is read a word an edge from its committed copy
procedure victim_word(var busy: array [Way] of array [Copy] of boolean);
var w: Way; i: Word; c: Copy;
begin
  w := miss.way;
  if isundefined(miss.word) then
    miss.word := 0;
  end;
  i := miss.word;
  c := sel[w][i];
  if !VICTIM_READS_SELECT then
    c := 1 - c;
  end;
  busy[w][c] := true;
  assert !isundefined(data[w][c][i]) & data[w][c][i] = committed[tag[w]][i]
    "writeback carries a stale or speculative word";
  miss.line[i] := data[w][c][i];
  if i = WORDS - 1 then
    assert writeback_count < WRITEBACKS "writeback buffer overflow";
    writebacks[writeback_count].tag := tag[w];
    writebacks[writeback_count].data := miss.line;
    writeback_count := writeback_count + 1;
    dirty[w] := false;
    undefine miss.word;
    undefine miss.line;
    if flush then
      clear_miss();
    else
      invalidate(w);
      miss.state := REQUEST;
    end;
  else
    miss.word := i + 1;
  end;
end;

procedure miss_step(fill_valid: boolean; var busy: array [Way] of array [Copy] of boolean);
var w: Way;
begin
  switch miss.state
  case DRAIN:
    if buffer_count = 0 then
      leave_drain();
    end;
  case VICTIM:
    victim_word(busy);
  case REQUEST:
    if fill_valid then
      for i: Word do
        miss.line[i] := committed[miss.tag][i];
      end;
      if miss.allocate then
        miss.state := FILL;
      else
        assert replay[0].kind = LOAD "fill buffer serves other than a load";
        complete_load(replay[0], miss.line[replay[0].word]);
        replay[0] := replay[1];
        undefine replay[1];
        replay_count := replay_count - 1;
        clear_miss();
      end;
    end;
  case FILL:
    w := miss.way;
    if isundefined(miss.word) then
      miss.word := 0;
    end;
    data[w][0][miss.word] := miss.line[miss.word];
    busy[w][0] := true;
    sel[w][miss.word] := 0;
    spec[w][miss.word] := false;
    if miss.word = WORDS - 1 then
      valid[w] := true;
      tag[w] := miss.tag;
      dirty[w] := false;
      clear_miss();
    else
      miss.word := miss.word + 1;
    end;
  else
  end;
end;

-- handshake state seen by the top at the next edge
procedure update_ready();
begin
  ready := !flush & replay_count = 0 & miss.state = NO_MISS & !b2_misses()
           & (b1.kind = NONE | buffer_count < ENTRIES);
  op_ready := !flush & op = IDLE & !store_in_flight() & ops_left > 0;
  fill_ready := miss.state = REQUEST & !writeback_holds(miss.tag);
end;

procedure edge(r: Request; o: RegionOp; fill_valid: boolean; wb_ready: boolean);
var
  busy: array [Way] of array [Copy] of boolean;
  found: boolean;
  h: Way;
  c: Copy;
  source: Value;
  merged: Value;
  stall: boolean;
  entries: EntryCount;
  applies: boolean;
  next_b2: Request;
  next_read: Read;
  b2_store: boolean;
  store_way: Way;
  store_copy: Copy;
  store_word: Word;
  store_value: Value;
  b2_miss: boolean;
begin
  for w: Way do for k: Copy do busy[w][k] := false; end; end;
  undefine next_read;
  clear_request(next_b2);
  b2_store := false;
  b2_miss := false;
  undefine store_way; undefine store_copy; undefine store_word; undefine store_value;
  applies := op_applies();

  -- b2: tag compare, copy and bypass, merge or load data
  if b2.kind != NONE then
    h := hit_way(b2.tag, found);
    if found then
      if B2_RECHECKS_SELECT then
        if spec[h][b2.word] then c := 1 - sel[h][b2.word]; else c := sel[h][b2.word]; end;
      else
        c := b2_read.copy[h];
      end;
      source := buffered(h, c, b2.word, found);
      if !found | !BYPASS_WRITE_BUFFER then
        assert c = b2_read.copy[h] "b2 needs a copy that b1 did not read";
        source := b2_read.data[h];
      end;
      if b2.kind = LOAD then
        complete_load(b2, source);
      else
        assert !b2.drop "store written that overflow should have dropped";
        merged := merge(source, b2.mask, b2.data);
        b2_store := true;
        store_way := h;
        store_copy := 1 - sel[h][b2.word];
        store_word := b2.word;
        store_value := merged;
      end;
      lru := 1 - h;
    else
      if b2.kind = STORE & set_full() then
        assert b2.drop "store dropped that should have been written";
      else
        assert !(b2.kind = STORE & b2.drop) "store missed where it should overflow";
        b2_miss := true;
      end;
    end;
  end;

  -- b1: a full write buffer stalls the access, otherwise read one copy of each way
  stall := false;
  if b1.kind != NONE & !b2_miss then
    if buffer_count = ENTRIES then
      stall := true;
    else
      next_b2 := b1;
      for w: Way do
        if spec[w][b1.word] & !(applies & op = ROLLBACK & B1_SEES_REGION_OP) then
          next_read.copy[w] := 1 - sel[w][b1.word];
        else
          next_read.copy[w] := sel[w][b1.word];
        end;
        if valid[w] & !isundefined(data[w][next_read.copy[w]][b1.word]) then
          next_read.data[w] := data[w][next_read.copy[w]][b1.word];
        else
          undefine next_read.data[w];
        end;
        busy[w][next_read.copy[w]] := true;
      end;
    end;
  end;

  -- misses, victims and fills use the macro ports while the pipeline is held
  if miss.state != NO_MISS then
    miss_step(fill_valid, busy);
  end;

  -- write buffer: drain, then take the store leaving b2
  -- a stall drains at least one entry, and a stall behind an empty b2 frees the
  -- buffer for the access, so no access waits more than two cycles
  entries := buffer_count;
  buffer_drain(busy);
  if stall then
    assert buffer_count < entries "write buffer stall drains nothing";
    assert b2.kind != NONE | buffer_count < ENTRIES "write buffer stall lasts a third cycle";
  end;
  if b2_store then
    buffer_insert(store_way, store_copy, store_word, store_value);
    if !spec[store_way][store_word] then
      spec[store_way][store_word] := true;
    end;
    dirty[store_way] := true;
  end;

  -- region op, ordered after b2 and ahead of b1
  if applies then
    apply_op();
  end;

  -- advance
  if b2_miss then
    start_miss();
    clear_request(b2);
    undefine b2_read;
    clear_request(b1);
  else
    if stall then
      clear_request(b2);
      undefine b2_read;
    else
      b2 := next_b2;
      b2_read := next_read;
      if b2.kind = NONE then undefine b2_read; end;
      clear_request(b1);
    end;
  end;

  -- writeback buffer to the l2
  if wb_ready & writeback_count > 0 then
    for s: WritebackSlot do
      if s + 1 < writeback_count then writebacks[s] := writebacks[s + 1]; end;
    end;
    undefine writebacks[writeback_count - 1];
    writeback_count := writeback_count - 1;
  end;

  -- replays go first, then new requests; a region op arrives ahead of its request
  if miss.state = NO_MISS & replay_count > 0 & b1.kind = NONE & !b2_miss then
    b1 := replay[0];
    replay[0] := replay[1];
    undefine replay[1];
    replay_count := replay_count - 1;
    if replay_count = 0 then undefine replay[0]; end;
  end;
  if o != IDLE then
    assert op = IDLE "region op while the last one is pending";
    op := o;
    ops_left := ops_left - 1;
    reference_op(o);
    if b1.kind != NONE then b1.older := true; end;
    for k: 0..1 do
      if k < replay_count then replay[k].older := true; end;
    end;
  end;
  if r.kind != NONE then
    assert b1.kind = NONE "request into a busy b1";
    b1 := r;
    reference_accept(b1);
  end;
  update_ready();
end;

startstate "reset"
begin
  undefine data;
  for w: Way do
    for i: Word do
      sel[w][i] := 0;
      spec[w][i] := false;
    end;
    valid[w] := false;
    dirty[w] := false;
  end;
  undefine tag;
  lru := 0;
  clear_request(b1);
  clear_request(b2);
  undefine b2_read;
  op := IDLE;
  undefine replay;
  replay_count := 0;
  undefine buffer;
  buffer_count := 0;
  clear_miss();
  undefine writebacks;
  writeback_count := 0;
  flush := false;
  for t: Tag do
    for i: Word do
      committed[t][i] := 0;
      written[t][i] := false;
    end;
  end;
  undefine region_value;
  region_dropped := false;
  ops_left := REGION_OPS;
  update_ready();
end;

-- one clock edge; the top sends a request only while the bank can take it, and a
-- commit or rollback only when every older store has its verdict
--
-- only the word at tag 0, word 0 carries data; every other word stays zero, which
-- is enough to show a word read from or written to the wrong place
ruleset c: 0..8; o: RegionOp; b: boolean do
  rule "edge"
    !flush
    & (c != 0 -> ready)
    & (o != IDLE -> op_ready)
    & (o = COMMIT -> !region_dropped)
    & (b -> writeback_count > 0)
  ==>
  var r: Request;
  begin
    clear_request(r);
    switch c
    case 1: r.kind := LOAD;  r.tag := 0; r.word := 0;
    case 2: r.kind := LOAD;  r.tag := 0; r.word := 1;
    case 3: r.kind := LOAD;  r.tag := 1; r.word := 0;
    case 4: r.kind := STORE; r.tag := 0; r.word := 0; r.mask := 1; r.data := 1;
    case 5: r.kind := STORE; r.tag := 0; r.word := 0; r.mask := 2; r.data := 2;
    case 6: r.kind := STORE; r.tag := 0; r.word := 1; r.mask := 3; r.data := 0;
    case 7: r.kind := STORE; r.tag := 1; r.word := 0; r.mask := 3; r.data := 0;
    case 8: r.kind := STORE; r.tag := 2; r.word := 0; r.mask := 3; r.data := 0;
    else
    end;
    if c != 0 then
      r.older := false;
    end;
    edge(r, o, fill_ready, b);
  end;
end;

-- flush: raised when the pipeline is empty and no word is speculative, lowered
-- once every dirty line has left for the l2
rule "flush request"
  !flush & ops_left = 0 & pipeline_empty() & op = IDLE & !any_spec()
  & exists w: Way do valid[w] & dirty[w] end
==>
begin
  flush := true;
  update_ready();
end;

ruleset b: boolean do
  rule "flush edge"
    flush & (b -> writeback_count > 0)
  ==>
  var busy: array [Way] of array [Copy] of boolean;
  var r: Request;
  begin
    for w: Way do for k: Copy do busy[w][k] := false; end; end;
    if miss.state = NO_MISS then
      for w: Way do
        if miss.state = NO_MISS & valid[w] & dirty[w] then
          miss.state := DRAIN;
          miss.way := w;
          miss.allocate := true;
          if !DRAIN_BEFORE_VICTIM then
            leave_drain();
          end;
        end;
      end;
    end;
    if miss.state != NO_MISS then
      miss_step(false, busy);
    end;
    buffer_drain(busy);
    if b & writeback_count > 0 then
      for s: WritebackSlot do
        if s + 1 < writeback_count then writebacks[s] := writebacks[s + 1]; end;
      end;
      undefine writebacks[writeback_count - 1];
      writeback_count := writeback_count - 1;
    end;
    if miss.state = NO_MISS & writeback_count = 0
       & !(exists w: Way do valid[w] & dirty[w] end) then
      flush := false;
    end;
    update_ready();
  end;
end;

-- invariants

invariant "a line in two ways"
  valid[0] & valid[1] -> tag[0] != tag[1];

invariant "committed data differs from the reference"
  forall w: Way do forall i: Word do
    (op = IDLE & valid[w] & !(exists e: Entry do e < buffer_count & buffer[e].way = w
                  & buffer[e].copy = sel[w][i] & buffer[e].word = i end))
    -> data[w][sel[w][i]][i] = committed[tag[w]][i]
  end end;

invariant "speculative line lost"
  forall t: Tag do
    tag_written(t) & op = IDLE & !store_in_flight()
    -> exists w: Way do valid[w] & tag[w] = t end
  end;

-- reachability of the cases that matter

cover "write buffer full" buffer_count = ENTRIES;

cover "stall" b1.kind != NONE & buffer_count = ENTRIES;

cover "rollback while a load waits for replay"
  op = ROLLBACK & replay_count > 0;

cover "rollback behind an older load in b1"
  op = ROLLBACK & b1.kind = LOAD & b1.older & replay_count = 0;

cover "committed word buffered at a victim read"
  miss.state = DRAIN & buffer_count > 0 & miss.allocate & dirty[miss.way];

cover "flush reads a victim" flush & miss.state = VICTIM;

cover "load served without allocation" miss.state = REQUEST & !miss.allocate;

cover "store dropped" region_dropped;

cover "first store bypass"
  b2.kind != NONE & buffer_count > 0 & b1.kind != NONE;
