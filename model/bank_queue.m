const
  DEPTH: 4;

  -- design rules; make model-faults turns each off and expects a failure
  READY_COUNTS_IN_FLIGHT: true;
  READY_COUNTS_THIRD_EDGE: true;
  BOUNDARY_HOLDS_WHEN_FULL: true;
  READY_LOW_ON_FLUSH: true;
  QUIET_AFTER_TWO_LOW_CYCLES: true;

type
  Count: 0..DEPTH;
  Held: 0..DEPTH+1;
  History: 0..1;

var
  -- top
  saturate: boolean;
  clamp_open: boolean;
  ready_seen: boolean;
  stage2_valid: boolean;

  -- bank
  arrival_valid: boolean;
  count: Count;
  ready: boolean;
  ready_history: array [History] of boolean;
  low_cycles: 0..2;
  flush: boolean;
  flushing: boolean;

  -- a ready held low by reset, the clamp or a flush, followed down to the boundary register
  ready_forced: boolean;
  seen_forced: boolean;
  stage2_forced: boolean;
  arrival_forced: boolean;

procedure reset_loop();
begin
  clamp_open := false;
  ready_seen := false;
  stage2_valid := false;
  arrival_valid := false;
  count := 0;
  ready := false;
  for i: History do ready_history[i] := false; end;
  low_cycles := 0;
  flush := false;
  flushing := false;
  ready_forced := true;
  seen_forced := true;
  stage2_forced := true;
  arrival_forced := true;
end;

function quiet(): boolean;
begin
  if count != 0 | arrival_valid then return false; end;
  if QUIET_AFTER_TWO_LOW_CYCLES then
    return low_cycles = 2;
  else
    return low_cycles >= 1;
  end;
end;

-- one clock edge
procedure edge(stall: boolean; send: boolean; flush_request: boolean; clamp_release: boolean;
               flush_start: boolean);
var head_valid: boolean;
var take: boolean;
var pop: boolean;
var arrival_taken: boolean;
var room: boolean;
var push: boolean;
var hold: boolean;
var request: boolean;
var fits: boolean;
var next_count: 0..DEPTH+1;
var in_flight: 0..3;
var expected: 0..DEPTH+4;
var remaining: Held;
begin
  -- boundary register and queue
  head_valid := count > 0 | arrival_valid;
  take := !stall & head_valid;
  pop := take & count > 0;
  arrival_taken := take & count = 0;
  room := count < DEPTH | pop;
  push := arrival_valid & !arrival_taken & (room | !BOUNDARY_HOLDS_WHEN_FULL);
  hold := arrival_valid & !arrival_taken & !room & BOUNDARY_HOLDS_WHEN_FULL;
  request := stage2_valid;

  assert !(hold & request) "request lost at the held boundary register";
  assert !((flushing | flush_start) & request) "request arrives after the flush has started";
  assert !(saturate & !stall & !head_valid & !arrival_forced) "saturated bank finds nothing to take";

  next_count := count;
  if pop then next_count := next_count - 1; end;
  if push then next_count := next_count + 1; end;
  assert next_count <= DEPTH "queue overflow";

  -- ready
  in_flight := 0;
  if ready then in_flight := in_flight + 1; end;
  if ready_history[0] then in_flight := in_flight + 1; end;
  if ready_history[1] & READY_COUNTS_THIRD_EDGE then in_flight := in_flight + 1; end;
  expected := count + in_flight;
  if arrival_valid then expected := expected + 1; end;
  remaining := count;
  if arrival_valid then remaining := remaining + 1; end;
  if take then remaining := remaining - 1; end;
  if READY_COUNTS_IN_FLIGHT then
    fits := expected <= DEPTH | (take & expected = DEPTH + 1);
  else
    fits := remaining <= 1;
  end;

  -- registers, latest stage first
  count := next_count;
  if !hold then
    arrival_valid := request;
    arrival_forced := stage2_forced;
  end;

  stage2_valid := ready_seen & (saturate | send);
  stage2_forced := seen_forced;
  ready_seen := ready & clamp_open;
  seen_forced := ready_forced | (ready & !clamp_open);
  if clamp_release then clamp_open := true; end;

  if ready then
    low_cycles := 0;
  elsif low_cycles != 2 then
    low_cycles := low_cycles + 1;
  end;
  ready_history[1] := ready_history[0];
  ready_history[0] := ready;
  ready := fits & !(flush & READY_LOW_ON_FLUSH);
  ready_forced := fits & !ready;

  if flush_request then flush := true; end;
  if flush_start then flushing := true; end;
end;

ruleset mode: boolean do
  startstate "reset"
  begin
    saturate := mode;
    reset_loop();
  end;
end;

-- the top sends at will, or under saturation at every edge its registered ready allows;
-- the bank takes the head or stalls, for a miss, a write-buffer stall or a commit
ruleset stall: boolean; send: boolean; flush_request: boolean; clamp_release: boolean;
        flush_start: boolean do
  rule "edge"
    (send -> !saturate & ready_seen)
    & (flush_request -> !flush)
    & (clamp_release -> !clamp_open)
    & (flush_start -> flush & !flushing & quiet())
  ==>
  begin
    edge(stall, send, flush_request, clamp_release, flush_start);
  end;
end;

-- rst_n, or the bank reset of sleep once the flush has started; a reset while a flush
-- waits to start leads to the same state, and is left out so that a reset alone cannot
-- meet the liveness check below
rule "reset"
  !flush | flushing
==>
begin
  reset_loop();
end;

invariant "request on its way without its ready"
  (stage2_valid -> ready_history[1]) & (ready_seen -> ready_history[0]);

liveness "requested flush starts" !flush | flushing;

cover "five requests held" count = DEPTH & arrival_valid;

cover "five held under saturation" saturate & count = DEPTH & arrival_valid;

cover "ready high behind the closed clamp" !clamp_open & ready_history[1];

cover "flush requested with a request on its way" flush & stage2_valid;
