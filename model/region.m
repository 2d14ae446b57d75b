const
  LINES: 2;
  WAYS: 1;
  QUEUE: 3;
  WRITEBACKS: 2;
  REGION_STORES: 2;

  -- protocol rules; make model-faults turns each off and expects a failure
  WAIT_FOR_VERDICTS: true;
  HOLD_MISS_ON_WRITEBACK: true;
  L2_WRITEBACK_FIRST: true;
  L2_LINK_RESET: true;
  SLEEP_AFTER_REGION: true;
  SLEEP_AFTER_NEXT_REGION: true;
  REGION_OP_FIRST: true;

type
  Line: 0..LINES-1;
  Value: 0..1;
  Way: 0..WAYS-1;
  Slot: 0..QUEUE-1;
  Count: 0..QUEUE;
  WritebackSlot: 0..WRITEBACKS-1;
  WritebackCount: 0..WRITEBACKS;
  StoresLeft: 0..REGION_STORES;

  Kind: enum {STORE, LOAD, COMMIT, ROLLBACK};

  Request: record
    kind: Kind;
    line: Line;
    value: Value;
    fault: boolean;
    region: boolean;
  end;

  CacheWay: record
    valid: boolean;
    line: Line;
    dirty: boolean;
    value: Value;
    spec: boolean;
    spec_value: Value;
    region: boolean;
  end;

  Writeback: record
    line: Line;
    value: Value;
  end;

  Miss: record
    active: boolean;
    line: Line;
    allocate: boolean;
    way: Way;
  end;

  Message: record
    valid: boolean;
    line: Line;
    value: Value;
  end;

  Sequencer: enum {AWAKE, DRAIN, FLUSH, OFF, WAKE};

var
  -- load-store and retire units
  cpu_open: boolean;
  cpu_stores_left: StoresLeft;
  cpu_load: boolean;

  -- top: port queue to the bank, region controller, sequencer
  queue: array [Slot] of Request;
  queue_count: Count;
  in_flight: Count;
  ending: boolean;
  region_open: boolean;
  region: boolean;
  overflow: boolean;
  smc_fault: boolean;
  sleep_req: boolean;
  sleep_ack: boolean;
  ports_closed: boolean;
  sequencer: Sequencer;

  -- bank
  ways: array [Way] of CacheWay;
  lru: Way;
  writebacks: array [WritebackSlot] of Writeback;
  writeback_count: WritebackCount;
  miss: Miss;

  -- l2 and its three channels
  l2_mem: array [Line] of Value;
  l2_request: Message;
  l2_write: Message;
  l2_fill: Message;

  -- reference values: committed and open-region data of every line
  committed: array [Line] of Value;
  written: array [Line] of boolean;
  region_value: array [Line] of Value;
  region_dropped: boolean;

-- queries

function ports_open(): boolean;
begin
  return sequencer = AWAKE & !ports_closed;
end;

function ret_ready(): boolean;
begin
  return sequencer != OFF & sequencer != WAKE & !ending
         & (in_flight = 0 | !WAIT_FOR_VERDICTS);
end;

function cached(l: Line): boolean;
begin
  return exists w: Way do ways[w].valid & ways[w].line = l end;
end;

function way_of(l: Line): Way;
begin
  for w: Way do
    if ways[w].valid & ways[w].line = l then
      return w;
    end;
  end;
  error "way_of: line not cached";
end;

function buffered(l: Line): boolean;
begin
  return exists i: WritebackSlot do
    i < writeback_count & writebacks[i].line = l
  end;
end;

function l2_value(l: Line): Value;
begin
  if l2_write.valid & l2_write.line = l then
    return l2_write.value;
  end;
  return l2_mem[l];
end;

function expected(l: Line): Value;
begin
  if written[l] then
    return region_value[l];
  end;
  return committed[l];
end;

function any_spec(): boolean;
begin
  return exists w: Way do ways[w].valid & ways[w].spec end;
end;

-- helpers

procedure clear_way(w: Way);
begin
  undefine ways[w];
  ways[w].valid := false;
end;

procedure clear_message(var m: Message);
begin
  undefine m;
  m.valid := false;
end;

procedure clear_miss();
begin
  undefine miss;
  miss.active := false;
end;

procedure clear_queue();
begin
  undefine queue;
  queue_count := 0;
end;

procedure clear_writebacks();
begin
  undefine writebacks;
  writeback_count := 0;
end;

procedure clear_region();
begin
  for l: Line do
    written[l] := false;
    undefine region_value[l];
  end;
  region_dropped := false;
end;

procedure push(r: Request);
begin
  assert queue_count < QUEUE "port queue overflow";
  queue[queue_count] := r;
  queue_count := queue_count + 1;
end;

procedure pop();
begin
  for i: Slot do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

procedure pop_writeback();
begin
  for i: WritebackSlot do
    if i + 1 < writeback_count then
      writebacks[i] := writebacks[i + 1];
    end;
  end;
  undefine writebacks[writeback_count - 1];
  writeback_count := writeback_count - 1;
end;

procedure push_writeback(w: Way);
begin
  assert ways[w].value = committed[ways[w].line] "writeback carries other than committed data";
  assert writeback_count < WRITEBACKS "writeback buffer overflow";
  writebacks[writeback_count].line := ways[w].line;
  writebacks[writeback_count].value := ways[w].value;
  writeback_count := writeback_count + 1;
  ways[w].dirty := false;
end;

procedure store_request(l: Line; v: Value; f: boolean);
var r: Request;
begin
  undefine r;
  r.kind := STORE;
  r.fault := f;
  if !f then
    r.line := l;
    r.value := v;
  end;
  r.region := region;
  push(r);
  in_flight := in_flight + 1;
  region_open := true;
end;

procedure region_request(rollback: boolean);
var r: Request;
begin
  undefine r;
  if rollback | overflow | smc_fault then
    r.kind := ROLLBACK;
  else
    r.kind := COMMIT;
  end;
  r.region := region;
  push(r);
  ending := true;
  region_open := false;
  region := !region;
  overflow := false;
  smc_fault := false;
end;

procedure cpu_store();
begin
  if !cpu_open then
    cpu_open := true;
  end;
  cpu_stores_left := cpu_stores_left - 1;
end;

procedure close_after_region(store_with_it: boolean);
begin
  if sleep_req & SLEEP_AFTER_REGION & (!store_with_it | !SLEEP_AFTER_NEXT_REGION) then
    ports_closed := true;
  end;
end;

procedure complete_store(r: Request);
var w: Way;
begin
  w := way_of(r.line);
  if !ways[w].spec then
    ways[w].spec_value := r.value;
    ways[w].spec := true;
    ways[w].region := r.region;
  else
    assert ways[w].region = r.region "one line holds words of two regions";
    ways[w].spec_value := r.value;
  end;
  ways[w].dirty := true;
  lru := (w + 1) % WAYS;
  written[r.line] := true;
  region_value[r.line] := r.value;
  in_flight := in_flight - 1;
end;

procedure complete_load(l: Line; v: Value);
begin
  assert v = expected(l) "load returned a wrong value";
  assert cpu_load "load response without a load";
  cpu_load := false;
end;

procedure drop_store();
begin
  region_dropped := true;
  in_flight := in_flight - 1;
end;

procedure reset_clk();
begin
  clear_queue();
  in_flight := 0;
  ending := false;
  region_open := false;
  overflow := false;
  smc_fault := false;
  for w: Way do
    clear_way(w);
  end;
  lru := 0;
  clear_writebacks();
  clear_miss();
  clear_message(l2_request);
  if L2_LINK_RESET then
    clear_message(l2_fill);
  end;
  for l: Line do
    committed[l] := l2_value(l);
  end;
  clear_region();
  cpu_open := false;
  cpu_stores_left := 0;
  cpu_load := false;
end;

startstate "power on"
begin
  cpu_open := false;
  cpu_stores_left := 0;
  cpu_load := false;
  clear_queue();
  in_flight := 0;
  ending := false;
  region_open := false;
  region := false;
  overflow := false;
  smc_fault := false;
  sleep_req := false;
  sleep_ack := false;
  ports_closed := false;
  sequencer := AWAKE;
  for w: Way do
    clear_way(w);
  end;
  lru := 0;
  clear_writebacks();
  clear_miss();
  for l: Line do
    l2_mem[l] := 0;
    committed[l] := 0;
  end;
  clear_message(l2_request);
  clear_message(l2_write);
  clear_message(l2_fill);
  clear_region();
end;

-- load-store unit and retire unit

ruleset l: Line; v: Value; f: boolean do
  rule "store"
    ports_open() & queue_count < QUEUE
    & (!cpu_open | cpu_stores_left > 0)
    & (!f | (l = 0 & v = 0))
  ==>
  begin
    if !cpu_open then
      cpu_stores_left := REGION_STORES;
    end;
    cpu_store();
    store_request(l, v, f);
  end;

  rule "short region store"
    ports_open() & queue_count < QUEUE & !cpu_open & REGION_STORES > 1
    & (!f | (l = 0 & v = 0))
  ==>
  begin
    cpu_stores_left := 1;
    cpu_store();
    store_request(l, v, f);
  end;
end;

ruleset l: Line do
  rule "load"
    ports_open() & queue_count < QUEUE & !cpu_load
  ==>
  var r: Request;
  begin
    undefine r;
    r.kind := LOAD;
    r.line := l;
    push(r);
    cpu_load := true;
  end;
end;

ruleset rollback: boolean do
  rule "end region"
    ret_ready() & cpu_open & queue_count < QUEUE
    & (cpu_stores_left = 0 | (rollback & (overflow | smc_fault)))
  ==>
  begin
    region_request(rollback);
    cpu_open := false;
    close_after_region(false);
  end;
end;

-- commit or rollback and the first store of the next region at one edge
ruleset rollback: boolean; l: Line; v: Value; f: boolean do
  rule "end region with store"
    ret_ready() & ports_open() & cpu_open & cpu_stores_left = 0
    & queue_count + 1 < QUEUE & (!f | (l = 0 & v = 0))
  ==>
  var first: Request;
  begin
    cpu_open := false;
    if REGION_OP_FIRST then
      region_request(rollback);
      store_request(l, v, f);
    else
      store_request(l, v, f);
      first := queue[queue_count - 1];
      first.region := !region;
      queue[queue_count - 1] := first;
      region_request(rollback);
      region_open := true;
    end;
    cpu_stores_left := REGION_STORES;
    cpu_store();
    close_after_region(true);
  end;
end;

-- power controller

rule "sleep request"
  sequencer = AWAKE & !sleep_req
==>
begin
  sleep_req := true;
  if !region_open | !SLEEP_AFTER_REGION then
    ports_closed := true;
  end;
end;

rule "wake request"
  sequencer = OFF & sleep_req
==>
begin
  sleep_req := false;
  sequencer := WAKE;
end;

rule "supply good"
  sequencer = WAKE
==>
begin
  sequencer := AWAKE;
  sleep_ack := false;
  ports_closed := false;
end;

rule "clk reset"
  sequencer = AWAKE & !sleep_req
==>
begin
  reset_clk();
end;

-- sequencer

rule "drain"
  sequencer = AWAKE & sleep_req & ports_closed
==>
begin
  sequencer := DRAIN;
end;

rule "flush"
  sequencer = DRAIN & !region_open & queue_count = 0 & in_flight = 0 & !ending
  & !miss.active & !any_spec()
==>
begin
  sequencer := FLUSH;
end;

ruleset w: Way do
  rule "flush line"
    sequencer = FLUSH & ways[w].valid & ways[w].dirty
    & writeback_count < WRITEBACKS
  ==>
  begin
    push_writeback(w);
  end;
end;

rule "power off"
  sequencer = FLUSH & writeback_count = 0
  & !(exists w: Way do ways[w].valid & ways[w].dirty end)
==>
begin
  for w: Way do
    clear_way(w);
  end;
  lru := 0;
  sequencer := OFF;
  sleep_ack := true;
end;

-- fault detector

rule "protection fault"
  queue_count > 0 & queue[0].kind = STORE & queue[0].fault
==>
begin
  smc_fault := true;
  drop_store();
  pop();
end;

-- bank

rule "store hit"
  queue_count > 0 & queue[0].kind = STORE & !queue[0].fault
  & cached(queue[0].line)
==>
begin
  complete_store(queue[0]);
  pop();
end;

rule "store overflow"
  queue_count > 0 & queue[0].kind = STORE & !queue[0].fault
  & !cached(queue[0].line) & !miss.active
  & (forall w: Way do ways[w].valid & ways[w].spec end)
==>
begin
  overflow := true;
  drop_store();
  pop();
end;

rule "load hit"
  queue_count > 0 & queue[0].kind = LOAD & cached(queue[0].line)
==>
var w: Way;
begin
  w := way_of(queue[0].line);
  if ways[w].spec then
    complete_load(queue[0].line, ways[w].spec_value);
  else
    complete_load(queue[0].line, ways[w].value);
  end;
  lru := (w + 1) % WAYS;
  pop();
end;

rule "miss"
  queue_count > 0 & (queue[0].kind = STORE | queue[0].kind = LOAD)
  & !(queue[0].kind = STORE & queue[0].fault)
  & !cached(queue[0].line) & !miss.active & !l2_request.valid
  & (!HOLD_MISS_ON_WRITEBACK | !buffered(queue[0].line))
  & !(queue[0].kind = STORE & (forall w: Way do ways[w].valid & ways[w].spec end))
==>
var victim: Way;
begin
  miss.active := true;
  miss.line := queue[0].line;
  if forall w: Way do ways[w].valid & ways[w].spec end then
    miss.allocate := false;
  else
    victim := lru;
    for w: Way do
      if ways[victim].valid & ways[victim].spec then
        victim := (victim + 1) % WAYS;
      end;
    end;
    assert !(ways[victim].valid & ways[victim].spec) "speculative line chosen as victim";
    miss.allocate := true;
    miss.way := victim;
  end;
  l2_request.valid := true;
  l2_request.line := queue[0].line;
end;

ruleset w: Way do
  rule "victim"
    miss.active & miss.allocate & miss.way = w & ways[w].valid
    & (!ways[w].dirty | writeback_count < WRITEBACKS)
  ==>
  begin
    if ways[w].dirty then
      push_writeback(w);
    end;
    clear_way(w);
  end;
end;

rule "fill"
  l2_fill.valid & !(miss.active & miss.allocate & ways[miss.way].valid)
==>
var w: Way;
begin
  assert miss.active "fill without a request";
  assert l2_fill.value = committed[miss.line] "fill carries stale data";
  assert !buffered(miss.line) "fill of a line still waiting for writeback";
  if miss.allocate then
    w := miss.way;
    assert !ways[w].valid "fill over a valid line";
    undefine ways[w];
    ways[w].valid := true;
    ways[w].line := miss.line;
    ways[w].dirty := false;
    ways[w].value := l2_fill.value;
    ways[w].spec := false;
  else
    assert queue[0].kind = LOAD & queue[0].line = miss.line "fill buffer serves other than a load";
    complete_load(miss.line, l2_fill.value);
    pop();
  end;
  clear_miss();
  clear_message(l2_fill);
end;

rule "commit"
  queue_count > 0 & queue[0].kind = COMMIT
==>
begin
  assert !region_dropped "region with a dropped store committed";
  for w: Way do
    if ways[w].valid & ways[w].spec then
      assert ways[w].region = queue[0].region "store of the next region committed";
      ways[w].value := ways[w].spec_value;
      undefine ways[w].spec_value;
      ways[w].spec := false;
      undefine ways[w].region;
    end;
  end;
  for l: Line do
    if written[l] then
      committed[l] := region_value[l];
    end;
  end;
  clear_region();
  ending := false;
  pop();
end;

rule "rollback"
  queue_count > 0 & queue[0].kind = ROLLBACK
==>
begin
  for w: Way do
    if ways[w].valid & ways[w].spec then
      assert ways[w].region = queue[0].region "store of the next region rolled back";
      undefine ways[w].spec_value;
      ways[w].spec := false;
      undefine ways[w].region;
    end;
  end;
  clear_region();
  ending := false;
  pop();
end;

-- l2, whose request, fill and writeback channels are served in any order

rule "l2 serves request"
  l2_request.valid & !l2_fill.valid
  & (!L2_WRITEBACK_FIRST | !(l2_write.valid & l2_write.line = l2_request.line))
==>
begin
  l2_fill.valid := true;
  l2_fill.value := l2_mem[l2_request.line];
  undefine l2_fill.line;
  clear_message(l2_request);
end;

rule "l2 takes writeback"
  writeback_count > 0 & !l2_write.valid
==>
begin
  l2_write.valid := true;
  l2_write.line := writebacks[0].line;
  l2_write.value := writebacks[0].value;
  pop_writeback();
end;

rule "l2 writes"
  l2_write.valid
==>
begin
  l2_mem[l2_write.line] := l2_write.value;
  clear_message(l2_write);
end;

-- ownership and data

invariant "line in one way at most"
  forall v: Way do forall w: Way do
    (v != w & ways[v].valid & ways[w].valid) -> ways[v].line != ways[w].line
  end end;

invariant "dirty line also waiting for writeback"
  forall w: Way do !(ways[w].valid & ways[w].dirty & buffered(ways[w].line)) end;

invariant "committed data lost"
  forall l: Line do
    (cached(l) | buffered(l)) | l2_value(l) = committed[l]
  end;

invariant "clean line differs from the l2"
  forall w: Way do
    (ways[w].valid & !ways[w].dirty & !buffered(ways[w].line))
    -> ways[w].value = l2_value(ways[w].line)
  end;

-- progress

liveness "sleep completes" !sleep_req | sleep_ack;

liveness "load returns" !cpu_load;

liveness "region ends" !cpu_open;

-- reachability of the cases that matter

cover "overflow reported" overflow;

cover "fault reported" smc_fault;

cover "load served without allocation" miss.active & !miss.allocate;

cover "writeback waits beside a request"
  writeback_count > 0 & l2_request.valid;

cover "l2 holds a writeback beside a request"
  l2_write.valid & l2_request.valid;

cover "fill in flight at a reset point"
  l2_fill.valid & sequencer = AWAKE & !sleep_req;

cover "asleep" sleep_ack;

cover "same edge commit and store"
  queue_count = 2 & queue[0].kind = COMMIT & queue[1].kind = STORE;
