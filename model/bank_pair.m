const
  DEPTH: 4;
  PORTS: 4;
  PORT_DEPTH: 2;
  ENTRIES: 8;
  SETTLE: 4;

  -- design rules; make model-faults turns each off and expects a failure
  OLDEST_FIRST: true;
  GRANT_HEAD_ONLY: true;
  READY_GATES_GRANT: true;
  PORT_ACCEPTS_INTO_FREE_ENTRY: true;
  READY_COUNTS_IN_FLIGHT: true;
  READY_COUNTS_THIRD_EDGE: true;
  READY_TAKE_TERM: true;
  BOUNDARY_HOLDS_WHEN_FULL: true;

type
  Bank: 0..1;
  Port: 0..PORTS-1;
  Slot: 0..PORT_DEPTH-1;
  Place: 0..ENTRIES-1;
  Count: 0..DEPTH;
  History: 0..1;
  Owed: 0..DEPTH;

  -- the loop is checked in two halves joined at req_ready and req_valid
  Half: enum {CROSSBAR, BANK};

  -- a port offers a request for bank 0 or 1, or none (2)
  Offer: 0..2;

  PortQueue: record
    length: 0..PORT_DEPTH;
    bank: array [Slot] of Bank;
  end;

  -- the ports of a bank's waiting requests, oldest first; a grant compares a request
  -- only with older requests for its own bank, so the order across banks is not kept
  AgeOrder: record
    length: 0..ENTRIES;
    port: array [Place] of Port;
  end;

  BankQueue: record
    arrival_valid: boolean;
    count: Count;
    ready: boolean;
    ready_history: array [History] of boolean;
    settled: 0..SETTLE;
    window: 3..SETTLE;
  end;

var
  half: Half;
  saturate: boolean;

  -- top
  port_queue: array [Port] of PortQueue;
  port_ready: array [Port] of boolean;
  age: array [Bank] of AgeOrder;
  ready_seen: boolean;
  stage2_valid: boolean;

  -- bank
  bank: BankQueue;

procedure reset_pair();
begin
  for p: Port do
    port_queue[p].length := 0;
    for s: Slot do port_queue[p].bank[s] := 0; end;
    port_ready[p] := false;
  end;
  for b: Bank do
    age[b].length := 0;
    for i: Place do age[b].port[i] := 0; end;
  end;
  ready_seen := false;
  stage2_valid := false;
  bank.arrival_valid := false;
  bank.count := 0;
  bank.ready := false;
  for i: History do bank.ready_history[i] := false; end;
  bank.settled := 0;
  bank.window := SETTLE;
end;

-- the oldest waiting request for bank b is at the head of its port
function oldest_at_head(b: Bank): boolean;
begin
  return age[b].length > 0 & port_queue[age[b].port[0]].bank[0] = b;
end;

-- slot s of port p holds the oldest waiting request for its bank
function oldest_for_bank(p: Port; s: Slot): boolean;
var b: Bank;
begin
  b := port_queue[p].bank[s];
  if age[b].length = 0 | age[b].port[0] != p then return false; end;
  return s = 0 | port_queue[p].bank[0] != b;
end;

-- remove the request in slot s of port p from its port and from its bank's age order
procedure remove_request(p: Port; s: Slot);
var b: Bank;
var skip: 0..1;
var found: boolean;
begin
  b := port_queue[p].bank[s];
  skip := 0;
  if s = 1 & port_queue[p].bank[0] = b then skip := 1; end;

  found := false;
  for i: Place do
    if !found & i < age[b].length & age[b].port[i] = p then
      if skip = 0 then
        found := true;
      else
        skip := 0;
      end;
    end;
    if found & i < ENTRIES-1 then
      age[b].port[i] := age[b].port[i+1];
    end;
  end;
  age[b].port[ENTRIES-1] := 0;
  age[b].length := age[b].length - 1;

  if s = 0 then port_queue[p].bank[0] := port_queue[p].bank[1]; end;
  port_queue[p].bank[1] := 0;
  port_queue[p].length := port_queue[p].length - 1;
end;

-- one edge of the port queues and the request crossbar; seen is the top's registered
-- req_ready of each bank, which any bank behaviour can produce
procedure crossbar_edge(seen: array [Bank] of boolean; offer: array [Port] of Offer);
var grant: array [Port] of array [Slot] of boolean;
var sent: array [Bank] of 0..ENTRIES;
var length_before: array [Port] of 0..PORT_DEPTH;
var pops: 0..PORT_DEPTH;
var b: Bank;
begin
  -- grant
  for p: Port do
    length_before[p] := port_queue[p].length;
    for s: Slot do
      b := port_queue[p].bank[s];
      grant[p][s] := s < port_queue[p].length
                   & (s = 0 | !GRANT_HEAD_ONLY)
                   & (seen[b] | !READY_GATES_GRANT)
                   & (oldest_for_bank(p, s) | !OLDEST_FIRST);
    end;
  end;

  for b: Bank do sent[b] := 0; end;
  for p: Port do
    pops := 0;
    for s: Slot do
      if grant[p][s] then
        pops := pops + 1;
        sent[port_queue[p].bank[s]] := sent[port_queue[p].bank[s]] + 1;
        assert oldest_for_bank(p, s) "request sent ahead of an older request for its bank";
      end;
    end;
    assert pops <= 1 "port pops two requests at one edge";
  end;
  for b: Bank do
    assert sent[b] <= 1 "bank sent two requests at one edge";
    assert !(seen[b] & sent[b] = 0 & oldest_at_head(b))
      "bank left empty with its oldest request at a head";
  end;

  for p: Port do
    for s: Slot do
      if grant[p][1-s] then remove_request(p, 1-s); end;
    end;
  end;

  -- acceptance, same-edge requests ordered st0, st1, ld0, ld1
  for p: Port do
    if offer[p] != 2 & port_ready[p] then
      assert length_before[p] < PORT_DEPTH "push into a full port queue";
      if port_queue[p].length < PORT_DEPTH then
        port_queue[p].bank[port_queue[p].length] := offer[p];
        port_queue[p].length := port_queue[p].length + 1;
        age[offer[p]].port[age[offer[p]].length] := p;
        age[offer[p]].length := age[offer[p]].length + 1;
      end;
    end;
  end;

  for p: Port do
    if PORT_ACCEPTS_INTO_FREE_ENTRY then
      port_ready[p] := port_queue[p].length < PORT_DEPTH;
    else
      port_ready[p] := length_before[p] < PORT_DEPTH;
    end;
  end;
end;

-- idle edges still ahead of a bank if it stalls no more and the top sends at every
-- edge that its registered ready allows: four less the requests held and on their way
function owed(): Owed;
var on_way: 0..DEPTH+4;
begin
  on_way := bank.count;
  if bank.arrival_valid then on_way := on_way + 1; end;
  if stage2_valid then on_way := on_way + 1; end;
  if ready_seen then on_way := on_way + 1; end;
  if bank.ready then on_way := on_way + 1; end;
  if on_way >= DEPTH then return 0; end;
  return DEPTH - on_way;
end;

-- one edge of a bank, its registered ready in the top and stage 2; the top sends at will
-- at the edges that its registered ready allows, and an allowed edge without a request
-- is an edge at which the top leaves the bank empty
procedure bank_edge(stall: boolean; send: boolean);
var head_valid: boolean;
var take: boolean;
var pop: boolean;
var arrival_taken: boolean;
var room: boolean;
var push: boolean;
var hold: boolean;
var next_count: 0..DEPTH+1;
var in_flight: 0..3;
var expected: 0..DEPTH+4;
var remaining: 0..DEPTH+1;
var fits: boolean;
var left_empty: boolean;
var idle: 0..1;
var owed_before: Owed;
begin
  owed_before := owed();
  left_empty := ready_seen & !send;

  -- boundary register and queue
  head_valid := bank.count > 0 | bank.arrival_valid;
  take := !stall & head_valid;
  idle := (!stall & !head_valid) ? 1 : 0;
  pop := take & bank.count > 0;
  arrival_taken := take & bank.count = 0;
  room := bank.count < DEPTH | pop;
  push := bank.arrival_valid & !arrival_taken & (room | !BOUNDARY_HOLDS_WHEN_FULL);
  hold := bank.arrival_valid & !arrival_taken & !room & BOUNDARY_HOLDS_WHEN_FULL;
  assert !(hold & stage2_valid) "request lost at the held boundary register";

  next_count := bank.count;
  if pop then next_count := next_count - 1; end;
  if push then next_count := next_count + 1; end;
  assert next_count <= DEPTH "queue overflow";

  -- ready
  in_flight := 0;
  if bank.ready then in_flight := in_flight + 1; end;
  if bank.ready_history[0] then in_flight := in_flight + 1; end;
  if bank.ready_history[1] & READY_COUNTS_THIRD_EDGE then in_flight := in_flight + 1; end;
  expected := bank.count + in_flight;
  if bank.arrival_valid then expected := expected + 1; end;
  remaining := bank.count;
  if bank.arrival_valid then remaining := remaining + 1; end;
  if take then remaining := remaining - 1; end;
  if READY_COUNTS_IN_FLIGHT then
    fits := expected <= DEPTH | (READY_TAKE_TERM & take & expected = DEPTH + 1);
  else
    fits := remaining <= 1;
  end;
  assert stall | fits "req_ready low after an edge without a stall";

  -- registers, latest stage first
  bank.count := next_count;
  if !hold then bank.arrival_valid := stage2_valid; end;
  stage2_valid := send;
  ready_seen := bank.ready;
  bank.ready_history[1] := bank.ready_history[0];
  bank.ready_history[0] := bank.ready;
  bank.ready := fits;

  -- idle-edge accounting
  if !stall & !left_empty then
    assert owed() + idle = owed_before "bank idles other than its owed edges";
  end;
  if !stall & left_empty then
    assert owed() + idle = owed_before + (owed() > 0 ? 1 : 0)
      "empty edge owes other than one idle edge to a short bank";
  end;
  if stall & !left_empty then
    assert owed() + (head_valid ? 0 : 1) <= owed_before "stall adds an owed idle edge";
  end;
  if stall & left_empty then
    assert owed() <= owed_before + 1 "stall and empty edge add two owed idle edges";
  end;
  if stall | left_empty then
    bank.settled := 0;
    bank.window := (stall & left_empty) ? SETTLE : SETTLE - 1;
  elsif bank.settled < SETTLE then
    bank.settled := bank.settled + 1;
  end;
end;

ruleset start: Half; mode: boolean do
  startstate "reset"
  begin
    half := start;
    saturate := mode & start = CROSSBAR;
    reset_pair();
  end;
end;

-- each port offers a request for either bank, at will or under saturation whenever it
-- can accept
ruleset seen0: boolean; seen1: boolean;
        offer0: Offer; offer1: Offer; offer2: Offer; offer3: Offer do
  rule "crossbar edge"
    half = CROSSBAR
    & (offer0 != 2 -> port_ready[0]) & (saturate & port_ready[0] -> offer0 != 2)
    & (offer1 != 2 -> port_ready[1]) & (saturate & port_ready[1] -> offer1 != 2)
    & (offer2 != 2 -> port_ready[2]) & (saturate & port_ready[2] -> offer2 != 2)
    & (offer3 != 2 -> port_ready[3]) & (saturate & port_ready[3] -> offer3 != 2)
  ==>
  var seen: array [Bank] of boolean;
  var offer: array [Port] of Offer;
  begin
    seen[0] := seen0;
    seen[1] := seen1;
    offer[0] := offer0;
    offer[1] := offer1;
    offer[2] := offer2;
    offer[3] := offer3;
    crossbar_edge(seen, offer);
  end;
end;

-- the bank takes its head or stalls, for a miss, a write-buffer stall or a commit
ruleset stall: boolean; send: boolean do
  rule "bank edge"
    half = BANK & (send -> ready_seen | !READY_GATES_GRANT)
  ==>
  begin
    bank_edge(stall, send);
  end;
end;

-- the request in front of a bank's oldest request is the other bank's oldest, so the
-- oldest request of all is always at a head and no two requests wait for each other
invariant "requests wait for each other"
  forall b: Bank do
    age[b].length > 0 & !oldest_at_head(b) -> oldest_at_head(1-b)
  end;

invariant "request on its way without its ready"
  (stage2_valid -> bank.ready_history[1]) & (ready_seen -> bank.ready_history[0]);

-- three edges after a stall or an empty edge, four after reset or an edge that is both
invariant "owed idle edges left after the last empty edge or stall"
  bank.settled >= bank.window -> owed() = 0;

ruleset p: Port do
  liveness "port head can leave"
    port_queue[p].length = 0 | oldest_for_bank(p, 0);
end;

cover "saturated bank left empty behind a head for the other bank"
  saturate & exists b: Bank do age[b].length > 0 & !oldest_at_head(b) end;

cover "saturated bank left empty with no request for it"
  saturate & exists b: Bank do age[b].length = 0 end;

cover "all eight requests for one bank" exists b: Bank do age[b].length = ENTRIES end;

cover "five requests held" bank.count = DEPTH & bank.arrival_valid;
