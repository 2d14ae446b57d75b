const
  SETS: 2;
  TAGS: 4;
  WORDS: 2;
  WAYS: 2;
  ENTRIES: 2;
  REGION_OPS: 1;
  PROBE_CYCLES: 2;

  -- design rules; make model-faults turns each off and expects a failure
  BYPASS_WRITE_BUFFER: true;
  B1_SEES_REGION_OP: true;
  B2_RECHECKS_SELECT: true;
  VICTIM_READS_SELECT: true;
  REGION_OP_WAITS_FOR_OLDER: true;
  MISS_WAITS_FOR_WRITEBACK: true;
  MISS_WAITS_FOR_STAGED_LINE: true;
  SECOND_MISS_OTHER_SET: true;
  SECOND_MISS_ALLOCATES: true;
  MISS_UNIT_YIELDS_TO_B1: true;
  INSTALL_AHEAD_OF_SECOND_MISS: true;

  -- with this rule off the model still passes, because a full buffer stalls b1, the
  -- edge that finds a miss reads no macro, and a store replayed under a second miss
  -- writes only the first miss's set; the wait is kept so that no later change of
  -- the miss timing can let a victim read or an install miss a buffered word
  DRAIN_BEFORE_VICTIM: true;

  -- with this rule off the model still passes, because a held command stands only
  -- behind loads and a second miss neither reads nor evicts a speculative line; the
  -- rule is kept so that a command never waits for a second fill
  SECOND_MISS_NO_REGION_OP: true;

type
  Set: 0..SETS-1;
  Tag: 0..TAGS-1;
  Word: 0..WORDS-1;
  Way: 0..WAYS-1;
  Copy: 0..1;
  Value: 0..3;
  Entry: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  Fill: 0..1;

  Kind: enum {NONE, LOAD, STORE};
  RegionOp: enum {IDLE, COMMIT, ROLLBACK};
  FillState: enum {FREE, WAITING, RAISED, SENT, ARRIVED};
  ProbeState: enum {PROBE_OFF, PROBE_WAIT, PROBE_COMPARE};
  Activity: enum {NO_ACTIVITY, VICTIM, INSTALL, FLUSH};
  StagedState: enum {EMPTY, ASSEMBLING, FULL};

  Request: record
    kind: Kind;
    set: Set;
    tag: Tag;
    word: Word;
    mask: Value;
    data: Value;
    older: boolean;
    expect: Value;
    drop: boolean;
    filled: boolean;
  end;

  Read: record
    copy: array [Way] of Copy;
    data: array [Way] of Value;
  end;

  BufferEntry: record
    set: Set;
    way: Way;
    copy: Copy;
    word: Word;
    data: Value;
  end;

  LineData: record
    set: Set;
    tag: Tag;
    data: array [Word] of Value;
  end;

  FillLine: record
    state: FillState;
    set: Set;
    tag: Tag;
    allocate: boolean;
    way: Way;
    victim: boolean;
    line: array [Word] of Value;
  end;

  MacroUse: record
    activity: Activity;
    fill: Fill;
    set: Set;
    way: Way;
    word: Word;
  end;

var
  -- macros and flops
  data: array [Set] of array [Way] of array [Copy] of array [Word] of Value;
  sel: array [Set] of array [Way] of array [Word] of Copy;
  spec: array [Set] of array [Way] of array [Word] of boolean;
  valid: array [Set] of array [Way] of boolean;
  dirty: array [Set] of array [Way] of boolean;
  tag: array [Set] of array [Way] of Tag;
  lru: array [Set] of Way;

  -- pipeline
  b1: Request;
  b2: Request;
  b2_read: Read;
  op: RegionOp;
  replay: Request;
  head: Request;
  ready: boolean;
  op_ready: boolean;
  missing: boolean;
  ops_left: 0..REGION_OPS;

  -- write buffer, oldest first
  buffer: array [Entry] of BufferEntry;
  buffer_count: EntryCount;

  -- miss unit
  fills: array [Fill] of FillLine;
  arrivals: array [Fill] of Fill;
  arrival_count: 0..2;
  probe: ProbeState;
  macro: MacroUse;
  install_wait: 0..PROBE_CYCLES+WORDS+1;
  flush: boolean;

  -- writeback buffer and the l2
  staged_state: StagedState;
  staged: LineData;
  output_valid: boolean;
  output: LineData;
  l2: array [Set] of array [Tag] of array [Word] of Value;

  -- reference values in acceptance order
  committed: array [Set] of array [Tag] of array [Word] of Value;
  written: array [Set] of array [Tag] of array [Word] of boolean;
  region_value: array [Set] of array [Tag] of array [Word] of Value;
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

function hit_way(s: Set; t: Tag; var found: boolean): Way;
begin
  for w: Way do
    if valid[s][w] & tag[s][w] = t then
      found := true;
      return w;
    end;
  end;
  found := false;
  return 0;
end;

function hits(s: Set; t: Tag): boolean;
begin
  return exists w: Way do valid[s][w] & tag[s][w] = t end;
end;

function line_spec(s: Set; w: Way): boolean;
begin
  return valid[s][w] & exists i: Word do spec[s][w][i] end;
end;

function set_full(s: Set): boolean;
begin
  return forall w: Way do line_spec(s, w) end;
end;

function any_spec(): boolean;
begin
  return exists s: Set do exists w: Way do line_spec(s, w) end end;
end;

function any_dirty(): boolean;
begin
  return exists s: Set do exists w: Way do valid[s][w] & dirty[s][w] end end;
end;

function tag_written(s: Set; t: Tag): boolean;
begin
  return exists i: Word do written[s][t][i] end;
end;

function written_lines(s: Set): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: Tag do
    if tag_written(s, t) then n := n + 1; end;
  end;
  return n;
end;

function buffered(s: Set; w: Way; c: Copy; i: Word; var found: boolean): Value;
begin
  for e: Entry do
    if e < buffer_count & buffer[e].set = s & buffer[e].way = w & buffer[e].copy = c
       & buffer[e].word = i then
      found := true;
      return buffer[e].data;
    end;
  end;
  found := false;
  return 0;
end;

function writeback_holds(s: Set; t: Tag): boolean;
begin
  return (staged_state != EMPTY & staged.set = s & staged.tag = t)
         | (output_valid & output.set = s & output.tag = t);
end;

function unit_busy(): boolean;
begin
  return fills[0].state != FREE | fills[1].state != FREE | probe != PROBE_OFF
         | macro.activity != NO_ACTIVITY;
end;

function pipeline_empty(): boolean;
begin
  return b1.kind = NONE & b2.kind = NONE & replay.kind = NONE & head.kind = NONE & !unit_busy();
end;

function b2_misses(): boolean;
begin
  if b2.kind = NONE then return false; end;
  return !hits(b2.set, b2.tag) & !(b2.kind = STORE & set_full(b2.set));
end;

function store_in_flight(): boolean;
begin
  return b1.kind = STORE | b2.kind = STORE | replay.kind = STORE | head.kind = STORE;
end;

-- a region op takes effect at the end of a cycle in which every older request has
-- left b2; b2 has read its macros by then and b1 holds only younger requests
function op_applies(): boolean;
begin
  return op != IDLE
         & (!REGION_OP_WAITS_FOR_OLDER
            | (!(replay.kind != NONE & replay.older) & !(head.kind != NONE & head.older)
               & !(b1.kind != NONE & b1.older) & !(b2_misses() & b2.older)));
end;

-- a copy that is neither selected nor speculative holds nothing of use, so an
-- entry of a rolled-back store drains into it as undefined data
function meaningful(s: Set; w: Way; c: Copy; i: Word): boolean;
begin
  return valid[s][w] & (c = sel[s][w][i] | spec[s][w][i]);
end;

function choose_victim(s: Set): Way;
var victim: Way;
begin
  victim := lru[s];
  for w: Way do
    if !valid[s][w] then victim := w; end;
  end;
  if line_spec(s, victim) then
    victim := 1 - victim;
  end;
  assert !line_spec(s, victim) "speculative line chosen as victim";
  return victim;
end;

-- the bank raises a request once the write buffer is empty, its line has left the
-- writeback buffer and a dirty victim has a free staged line; f1 also waits until
-- the request of f0 has been transferred
function may_raise(f: Fill): boolean;
begin
  if fills[f].state != WAITING then return false; end;
  if f = 1 & (fills[0].state = WAITING | fills[0].state = RAISED) then return false; end;
  if DRAIN_BEFORE_VICTIM & buffer_count > 0 then return false; end;
  if MISS_WAITS_FOR_WRITEBACK & writeback_holds(fills[f].set, fills[f].tag) then return false; end;
  if MISS_WAITS_FOR_STAGED_LINE & fills[f].victim & staged_state != EMPTY then return false; end;
  return true;
end;

function raised_fill(var found: boolean): Fill;
begin
  for f: Fill do
    if fills[f].state = RAISED then
      found := true;
      return f;
    end;
  end;
  found := false;
  return 0;
end;

-- helpers

procedure clear_request(var r: Request);
begin
  undefine r;
  r.kind := NONE;
end;

procedure clear_fill(f: Fill);
begin
  undefine fills[f];
  fills[f].state := FREE;
  fills[f].victim := false;
end;

procedure invalidate(s: Set; w: Way);
begin
  valid[s][w] := false;
  dirty[s][w] := false;
  undefine tag[s][w];
  for i: Word do
    sel[s][w][i] := 0;
    spec[s][w][i] := false;
    undefine data[s][w][0][i];
    undefine data[s][w][1][i];
  end;
end;

procedure complete_load(r: Request; v: Value);
begin
  assert v = r.expect "load returned a wrong value";
end;

procedure take_macro(var busy: array [Way] of array [Copy] of boolean; w: Way; c: Copy);
begin
  assert !busy[w][c] "data macro taken twice at one edge";
  busy[w][c] := true;
end;

procedure buffer_insert(s: Set; w: Way; c: Copy; i: Word; v: Value);
var found: boolean;
begin
  found := false;
  for e: Entry do
    if !found & e < buffer_count & buffer[e].set = s & buffer[e].way = w & buffer[e].copy = c
       & buffer[e].word = i then
      buffer[e].data := v;
      found := true;
    end;
  end;
  if !found then
    assert buffer_count < ENTRIES "write buffer overflow";
    buffer[buffer_count].set := s;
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
var keep: array [Entry] of BufferEntry; kept: EntryCount; e_set: Set; e_way: Way; e_copy: Copy; e_word: Word;
begin
  undefine keep;
  kept := 0;
  for e: Entry do
    if e < buffer_count then
      e_set := buffer[e].set;
      e_way := buffer[e].way;
      e_copy := buffer[e].copy;
      e_word := buffer[e].word;
      if busy[e_way][e_copy] then
        keep[kept] := buffer[e];
        kept := kept + 1;
      else
        if meaningful(e_set, e_way, e_copy, e_word) then
          data[e_set][e_way][e_copy][e_word] := buffer[e].data;
        else
          undefine data[e_set][e_way][e_copy][e_word];
        end;
        busy[e_way][e_copy] := true;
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
  for s: Set do
    for w: Way do
      for i: Word do
        if valid[s][w] & spec[s][w][i] then
          if op = COMMIT then
            sel[s][w][i] := 1 - sel[s][w][i];
          end;
          spec[s][w][i] := false;
          undefine data[s][w][1 - sel[s][w][i]][i];
        end;
      end;
    end;
  end;
  op := IDLE;
  if b1.kind != NONE then b1.older := false; end;
  if b2.kind != NONE then b2.older := false; end;
  if replay.kind != NONE then replay.older := false; end;
  if head.kind != NONE then head.older := false; end;
end;

procedure reference_op(o: RegionOp);
begin
  for s: Set do
    for t: Tag do
      for i: Word do
        if written[s][t][i] & o = COMMIT then
          committed[s][t][i] := region_value[s][t][i];
        end;
        written[s][t][i] := false;
        undefine region_value[s][t][i];
      end;
    end;
  end;
  region_dropped := false;
end;

procedure reference_accept(var r: Request);
var old: Value;
begin
  if r.kind = LOAD then
    if written[r.set][r.tag][r.word] then
      r.expect := region_value[r.set][r.tag][r.word];
    else
      r.expect := committed[r.set][r.tag][r.word];
    end;
  else
    r.drop := !tag_written(r.set, r.tag) & written_lines(r.set) = WAYS;
    if r.drop then
      region_dropped := true;
    else
      if written[r.set][r.tag][r.word] then
        old := region_value[r.set][r.tag][r.word];
      else
        old := committed[r.set][r.tag][r.word];
      end;
      region_value[r.set][r.tag][r.word] := merge(old, r.mask, r.data);
      written[r.set][r.tag][r.word] := true;
    end;
  end;
end;

-- misses

procedure open_fill(f: Fill; r: Request);
begin
  fills[f].state := WAITING;
  fills[f].set := r.set;
  fills[f].tag := r.tag;
  undefine fills[f].line;
  if set_full(r.set) then
    fills[f].allocate := false;
    undefine fills[f].way;
    fills[f].victim := false;
  else
    fills[f].allocate := true;
    fills[f].way := choose_victim(r.set);
    fills[f].victim := valid[r.set][fills[f].way] & dirty[r.set][fills[f].way];
  end;
end;

-- the request in b2 becomes the first miss and the request in b1 the queue head
procedure start_miss();
begin
  assert !unit_busy() & head.kind = NONE "miss while the miss unit is busy";
  assert !b2.filled "replayed request misses its own fill";
  open_fill(0, b2);
  replay := b2;
  probe := PROBE_WAIT;
  if b1.kind != NONE then
    head := b1;
  end;
end;

procedure raise(f: Fill);
begin
  fills[f].state := RAISED;
  if fills[f].allocate & !fills[f].victim then
    if valid[fills[f].set][fills[f].way] then
      invalidate(fills[f].set, fills[f].way);
    end;
  end;
end;

-- the head is probed once; it reads both tags in one cycle and compares in the next
procedure probe_step(probing: boolean);
begin
  switch probe
  case PROBE_WAIT:
    if probing then
      if head.kind = NONE then
        probe := PROBE_OFF;
      else
        probe := PROBE_COMPARE;
      end;
    end;
  case PROBE_COMPARE:
    if !hits(head.set, head.tag)
       & (!SECOND_MISS_OTHER_SET | head.set != fills[0].set)
       & (!SECOND_MISS_ALLOCATES | !set_full(head.set))
       & (!SECOND_MISS_NO_REGION_OP | op = IDLE) then
      open_fill(1, head);
      if !fills[1].allocate then
        -- a second miss always allocates
        fills[1].allocate := true;
        fills[1].way := choose_victim(head.set);
      end;
    end;
    probe := PROBE_OFF;
  else
  end;
end;

-- one macro activity at a time: victim reads first, no install during the probe,
-- then fills in arrival order ahead of a second miss that has not raised
procedure plan_macro();
begin
  if macro.activity != NO_ACTIVITY then return; end;
  if DRAIN_BEFORE_VICTIM & buffer_count > 0 then return; end;
  undefine macro;
  macro.activity := NO_ACTIVITY;
  for f: Fill do
    if macro.activity = NO_ACTIVITY & fills[f].victim
       & fills[f].state != WAITING & fills[f].state != FREE then
      macro.activity := VICTIM;
      macro.fill := f;
      macro.set := fills[f].set;
      macro.way := fills[f].way;
    end;
  end;
  if macro.activity = NO_ACTIVITY & probe = PROBE_OFF & arrival_count > 0
     & (INSTALL_AHEAD_OF_SECOND_MISS | fills[1].state != WAITING) then
    macro.activity := INSTALL;
    macro.fill := arrivals[0];
    macro.set := fills[arrivals[0]].set;
    macro.way := fills[arrivals[0]].way;
  end;
  if macro.activity = NO_ACTIVITY & flush & staged_state = EMPTY then
    for s: Set do
      for w: Way do
        if macro.activity = NO_ACTIVITY & valid[s][w] & dirty[s][w] then
          macro.activity := FLUSH;
          macro.set := s;
          macro.way := w;
        end;
      end;
    end;
  end;
end;

-- a victim or flush read takes a word an edge from its select copy into the staged line
procedure victim_word(var busy: array [Way] of array [Copy] of boolean);
var s: Set; w: Way; i: Word; c: Copy;
begin
  s := macro.set;
  w := macro.way;
  if isundefined(macro.word) then
    assert staged_state = EMPTY "writeback buffer overflow";
    staged_state := ASSEMBLING;
    staged.set := s;
    staged.tag := tag[s][w];
    undefine staged.data;
    macro.word := 0;
  end;
  i := macro.word;
  c := sel[s][w][i];
  if !VICTIM_READS_SELECT then
    c := 1 - c;
  end;
  take_macro(busy, w, c);
  assert !isundefined(data[s][w][c][i]) & data[s][w][c][i] = committed[s][tag[s][w]][i]
    "writeback carries a stale or speculative word";
  staged.data[i] := data[s][w][c][i];
  if i = WORDS - 1 then
    staged_state := FULL;
    dirty[s][w] := false;
    if macro.activity = VICTIM then
      invalidate(s, w);
      fills[macro.fill].victim := false;
    end;
    undefine macro;
    macro.activity := NO_ACTIVITY;
  else
    macro.word := i + 1;
  end;
end;

-- an install writes a word an edge into copy a, the line's select copy after a fill
procedure install_word(var busy: array [Way] of array [Copy] of boolean);
var f: Fill; s: Set; w: Way; i: Word;
begin
  f := macro.fill;
  s := macro.set;
  w := macro.way;
  if isundefined(macro.word) then
    assert !valid[s][w] "fill installed over a valid line";
    for k: Word do
      assert fills[f].line[k] = committed[s][fills[f].tag][k] "fill carries stale data";
    end;
    macro.word := 0;
  end;
  i := macro.word;
  take_macro(busy, w, 0);
  data[s][w][0][i] := fills[f].line[i];
  sel[s][w][i] := 0;
  spec[s][w][i] := false;
  if i = WORDS - 1 then
    valid[s][w] := true;
    tag[s][w] := fills[f].tag;
    dirty[s][w] := false;
    if f = 0 then replay.filled := true; else head.filled := true; end;
    clear_fill(f);
    if arrival_count = 2 then
      arrivals[0] := arrivals[1];
    else
      undefine arrivals[0];
    end;
    undefine arrivals[1];
    arrival_count := arrival_count - 1;
    undefine macro;
    macro.activity := NO_ACTIVITY;
  else
    macro.word := i + 1;
  end;
end;

procedure miss_step(fill: 0..2; transfer: boolean; pause: boolean;
                    var busy: array [Way] of array [Copy] of boolean);
var f: Fill; found: boolean; raising: array [Fill] of boolean; probing: boolean; installing: boolean;
begin
  -- raise and probe decisions see the state before this edge
  for k: Fill do raising[k] := may_raise(k); end;
  probing := probe = PROBE_WAIT & fills[0].state != WAITING & !fills[0].victim;

  -- transfer of the request raised before this edge
  if transfer then
    f := raised_fill(found);
    fills[f].state := SENT;
    fills[f].line := l2[fills[f].set][fills[f].tag];
  end;

  -- data macros, unless b1 reads them at this edge
  installing := false;
  if !pause then
    switch macro.activity
    case VICTIM, FLUSH:
      victim_word(busy);
    case INSTALL:
      install_word(busy);
      installing := true;
    else
    end;
  end;

  for k: Fill do
    if raising[k] then raise(k); end;
  end;
  probe_step(probing);

  -- fill from the l2; a load to a set without a victim is answered at once
  if fill != 0 then
    f := fill - 1;
    if fills[f].allocate then
      fills[f].state := ARRIVED;
      arrivals[arrival_count] := f;
      arrival_count := arrival_count + 1;
    else
      assert f = 0 & replay.kind = LOAD "fill line serves other than a load";
      for k: Word do
        assert fills[f].line[k] = committed[fills[f].set][fills[f].tag][k] "fill carries stale data";
      end;
      complete_load(replay, fills[f].line[replay.word]);
      clear_request(replay);
      clear_fill(f);
    end;
  end;

  -- an arrived fill waits at most for the probe and one victim read
  if arrival_count > 0 & !installing then
    assert install_wait < PROBE_CYCLES + WORDS + 1 "install waits past the probe and a victim read";
    install_wait := install_wait + 1;
  else
    install_wait := 0;
  end;
end;

-- writeback buffer to the l2, from the state before this edge; the l2 takes a line
-- at the edge the top takes it from the bank, which the arbiter's hold on the
-- bank's misses makes equivalent
procedure writeback_step(wb_ready: boolean; staged_ready: boolean);
begin
  if wb_ready then
    l2[output.set][output.tag] := output.data;
    output_valid := false;
    undefine output;
  elsif staged_ready then
    output := staged;
    output_valid := true;
    staged_state := EMPTY;
    undefine staged;
  end;
end;

-- handshake state seen by the top at the next edge
procedure update_ready();
begin
  ready := !flush & replay.kind = NONE & head.kind = NONE & !unit_busy() & !b2_misses()
           & (b1.kind = NONE | buffer_count < ENTRIES);
  op_ready := !flush & op = IDLE & !store_in_flight() & ops_left > 0;
  missing := unit_busy();
end;

procedure edge(r: Request; o: RegionOp; fill: 0..2; transfer: boolean; wb_ready: boolean);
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
  staged_ready: boolean;
  next_b2: Request;
  next_read: Read;
  b2_store: boolean;
  store_set: Set;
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
  undefine store_set; undefine store_way; undefine store_copy; undefine store_word; undefine store_value;
  applies := op_applies();
  staged_ready := staged_state = FULL & !output_valid;
  plan_macro();

  -- b2: tag compare, copy and bypass, merge or load data
  if b2.kind != NONE then
    h := hit_way(b2.set, b2.tag, found);
    if found then
      if B2_RECHECKS_SELECT then
        if spec[b2.set][h][b2.word] then c := 1 - sel[b2.set][h][b2.word]; else c := sel[b2.set][h][b2.word]; end;
      else
        c := b2_read.copy[h];
      end;
      source := buffered(b2.set, h, c, b2.word, found);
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
        store_set := b2.set;
        store_way := h;
        store_copy := 1 - sel[b2.set][h][b2.word];
        store_word := b2.word;
        store_value := merged;
      end;
      lru[b2.set] := 1 - h;
    else
      if b2.kind = STORE & set_full(b2.set) then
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
        if spec[b1.set][w][b1.word] & !(applies & op = ROLLBACK & B1_SEES_REGION_OP) then
          next_read.copy[w] := 1 - sel[b1.set][w][b1.word];
        else
          next_read.copy[w] := sel[b1.set][w][b1.word];
        end;
        if valid[b1.set][w] & !isundefined(data[b1.set][w][next_read.copy[w]][b1.word]) then
          next_read.data[w] := data[b1.set][w][next_read.copy[w]][b1.word];
        else
          undefine next_read.data[w];
        end;
        busy[w][next_read.copy[w]] := true;
      end;
    end;
  end;

  -- misses, victims and fills; a victim read or install pauses while a replayed
  -- request reads in b1, so that the first request waits only for its own fill
  miss_step(fill, transfer, MISS_UNIT_YIELDS_TO_B1 & b1.kind != NONE & !b2_miss & !stall, busy);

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
    buffer_insert(store_set, store_way, store_copy, store_word, store_value);
    spec[store_set][store_way][store_word] := true;
    dirty[store_set][store_way] := true;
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
  elsif stall then
    clear_request(b2);
    undefine b2_read;
  else
    b2 := next_b2;
    b2_read := next_read;
    if b2.kind = NONE then undefine b2_read; end;
    clear_request(b1);
  end;

  writeback_step(wb_ready, staged_ready);

  -- the first request goes once its own fill is in, the queue once both misses
  -- are over; a region op arrives ahead of its request
  if b1.kind = NONE & !b2_miss then
    if replay.kind != NONE & fills[0].state = FREE then
      b1 := replay;
      clear_request(replay);
    elsif replay.kind = NONE & head.kind != NONE & !unit_busy() then
      b1 := head;
      clear_request(head);
    end;
  end;
  if o != IDLE then
    assert op = IDLE "region op while the last one is pending";
    op := o;
    ops_left := ops_left - 1;
    reference_op(o);
    if b1.kind != NONE then b1.older := true; end;
    if b2.kind != NONE then b2.older := true; end;
    if replay.kind != NONE then replay.older := true; end;
    if head.kind != NONE then head.older := true; end;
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
  for s: Set do
    for w: Way do
      for i: Word do
        sel[s][w][i] := 0;
        spec[s][w][i] := false;
      end;
      valid[s][w] := false;
      dirty[s][w] := false;
    end;
    lru[s] := 0;
  end;
  undefine tag;

  -- set 1 starts with two dirty lines, which stand for earlier regions
  for w: Way do
    valid[1][w] := true;
    dirty[1][w] := true;
    tag[1][w] := w + 1;
    for i: Word do
      data[1][w][0][i] := 0;
    end;
  end;

  clear_request(b1);
  clear_request(b2);
  undefine b2_read;
  op := IDLE;
  clear_request(replay);
  clear_request(head);
  undefine buffer;
  buffer_count := 0;
  undefine fills;
  clear_fill(0);
  clear_fill(1);
  undefine arrivals;
  arrival_count := 0;
  probe := PROBE_OFF;
  undefine macro;
  macro.activity := NO_ACTIVITY;
  install_wait := 0;
  flush := false;
  staged_state := EMPTY;
  undefine staged;

  -- an earlier victim of set 1, tag 3, still waits for the l2
  output_valid := true;
  output.set := 1;
  output.tag := 3;
  for i: Word do
    output.data[i] := 0;
  end;
  for s: Set do
    for t: Tag do
      for i: Word do
        committed[s][t][i] := 0;
        written[s][t][i] := false;
        l2[s][t][i] := 0;
      end;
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
-- only the word at set 0, tag 0, word 0 carries data; every other word stays zero,
-- which is enough to show a word read from or written to the wrong place
ruleset c: 0..6; o: RegionOp; b: boolean do
  rule "edge"
    !flush & !missing
    & (c != 0 -> ready)
    & (o != IDLE -> op_ready)
    & (o = COMMIT -> !region_dropped)
    & (b -> output_valid)
  ==>
  var r: Request;
  begin
    clear_request(r);
    r.set := 0;
    switch c
    case 1: r.kind := LOAD;  r.tag := 0; r.word := 0;
    case 2: r.kind := STORE; r.tag := 0; r.word := 0; r.mask := 1; r.data := 1;
    case 3: r.kind := STORE; r.tag := 0; r.word := 1; r.mask := 3; r.data := 0;
    case 4: r.kind := STORE; r.tag := 1; r.word := 0; r.mask := 3; r.data := 0;
    case 5: r.kind := STORE; r.tag := 2; r.word := 0; r.mask := 3; r.data := 0;
    case 6: r.kind := LOAD;  r.set := 1; r.tag := 0; r.word := 0;
    else
      undefine r.set;
    end;
    if c != 0 then
      r.older := false;
      r.filled := false;
    end;
    edge(r, o, 0, false, b);
  end;
end;

-- an edge while the miss unit is busy, when the bank takes no request; the top
-- takes a raised request at any later edge, and the l2 answers each request at
-- any edge after it, in either order
ruleset o: RegionOp; f: 0..2; m: boolean; b: boolean do
  rule "miss edge"
    !flush & missing
    & (o != IDLE -> op_ready)
    & (o = COMMIT -> !region_dropped)
    & (f != 0 -> fills[f - 1].state = SENT)
    & (m -> exists k: Fill do fills[k].state = RAISED end)
    & (b -> output_valid)
  ==>
  var r: Request;
  begin
    clear_request(r);
    edge(r, o, f, m, b);
  end;
end;

-- flush: raised when the pipeline is empty and no word is speculative, lowered
-- once every dirty line has left the bank
rule "flush request"
  !flush & ops_left = 0 & pipeline_empty() & op = IDLE & !any_spec() & any_dirty()
==>
begin
  flush := true;
  update_ready();
end;

ruleset b: boolean do
  rule "flush edge"
    flush & (b -> output_valid)
  ==>
  var busy: array [Way] of array [Copy] of boolean;
  var staged_ready: boolean;
  begin
    for w: Way do for k: Copy do busy[w][k] := false; end; end;
    staged_ready := staged_state = FULL & !output_valid;
    plan_macro();
    if macro.activity = FLUSH then
      victim_word(busy);
    end;
    buffer_drain(busy);
    writeback_step(b, staged_ready);
    if macro.activity = NO_ACTIVITY & staged_state = EMPTY & !output_valid & !any_dirty() then
      flush := false;
    end;
    update_ready();
  end;
end;

-- invariants; each is checked on every successor, so the checks return early

function committed_data_held(): boolean;
var c: Copy; found: boolean; v: Value;
begin
  if op != IDLE then return true; end;
  for s: Set do
    for w: Way do
      if valid[s][w] then
        for i: Word do
          c := sel[s][w][i];
          if isundefined(data[s][w][c][i]) | data[s][w][c][i] != committed[s][tag[s][w]][i] then
            v := buffered(s, w, c, i, found);
            if !found then return false; end;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

function written_lines_held(): boolean;
begin
  if op != IDLE | store_in_flight() then return true; end;
  for s: Set do
    for t: Tag do
      if tag_written(s, t) & !hits(s, t) then return false; end;
    end;
  end;
  return true;
end;

invariant "a line in two ways"
  forall s: Set do valid[s][0] & valid[s][1] -> tag[s][0] != tag[s][1] end;

invariant "committed data differs from the reference"
  committed_data_held();

invariant "speculative line lost"
  written_lines_held();

-- reachability of the cases that matter

cover "write buffer full" buffer_count = ENTRIES;

cover "stall" b1.kind != NONE & buffer_count = ENTRIES;

cover "rollback while a load waits for replay"
  op = ROLLBACK & replay.kind != NONE;

cover "rollback behind an older load in b1"
  op = ROLLBACK & b1.kind = LOAD & b1.older & replay.kind = NONE;

cover "committed word buffered at a victim read"
  fills[0].state = WAITING & buffer_count > 0 & fills[0].victim;

cover "flush reads a victim" flush & macro.activity = FLUSH;

cover "load served without allocation" fills[0].state = SENT & !fills[0].allocate;

cover "store dropped" region_dropped;

cover "first store bypass"
  b2.kind != NONE & buffer_count > 0 & b1.kind != NONE;

cover "second miss" fills[1].state != FREE;

cover "second miss in set 0" fills[1].state != FREE & fills[1].set = 0;

cover "second miss behind a load without allocation"
  fills[1].state != FREE & fills[0].state != FREE & !fills[0].allocate;

cover "second fill arrives first"
  fills[1].state = ARRIVED & fills[0].state = SENT;

cover "first fill arrives during the probe"
  fills[0].state = ARRIVED & probe != PROBE_OFF;

cover "probe finds a hit"
  probe = PROBE_COMPARE & hits(head.set, head.tag);

cover "probe meets a region op"
  probe = PROBE_COMPARE & op != IDLE & head.set != fills[0].set & !hits(head.set, head.tag);

cover "probe finds no victim"
  probe = PROBE_COMPARE & set_full(head.set) & head.set != fills[0].set;

cover "second miss waits for its writeback"
  fills[1].state = WAITING & probe = PROBE_OFF & writeback_holds(fills[1].set, fills[1].tag);

cover "second miss waits for the staged line"
  fills[1].state = WAITING & probe = PROBE_OFF & fills[1].victim & staged_state != EMPTY;

cover "first miss waits for the staged line"
  fills[0].state = WAITING & fills[0].victim & staged_state != EMPTY;

cover "two dirty victims held" staged_state = FULL & output_valid;

cover "two dirty victims of one pair"
  fills[0].state != FREE & fills[1].state != FREE & staged_state = FULL & output_valid;

cover "install ahead of a waiting second miss"
  macro.activity = INSTALL & macro.fill = 0 & fills[1].state = WAITING;

cover "replay runs under the second miss"
  b1.kind != NONE & fills[1].state != FREE;

cover "replayed store buffered under the second miss"
  buffer_count > 0 & fills[1].state != FREE;
