const
  port_count: 2;
  slot_count: 2;
  request_limit: 2;
  visit_limit: 2;
  reset_limit: 1;
  waiter_depth: 2;
  queue_depth: 2;
  timeout: 1;
  last_tick: 3;

  -- a visit judges age with its own tick less this lag
  scan_lag: 1;

type
  port_id: scalarset(port_count);
  slot_id: scalarset(slot_count);
  key_id: scalarset(2);
  tick_value: 0..last_tick;
  judge_tick: -1..last_tick;
  sequence: 0..request_limit - 1;
  request_count: 0..request_limit;
  surplus_count: -slot_count..slot_count * (visit_limit + 1);
  waiter_index: 0..waiter_depth - 1;
  waiter_count: 0..waiter_depth;
  queue_index: 0..queue_depth - 1;
  queue_count: 0..queue_depth;

  context_state: enum { free, open, expired };
  context: record
    state: context_state;
    key: key_id;
    created: tick_value;
  end;

  -- current is set on every copy that holds the last committed record
  line_data: record
    current: boolean;
    context: context;
  end;

  source_kind: enum { port_source, scanner_source };
  operation: record
    source: source_kind;
    port: port_id;
    sequence: sequence;
    slot: slot_id;
    key: key_id;
    stamp: tick_value;
  end;

  reason: enum { pass_fragment, expired_reason, table_full };
  line_state: enum { invalid, filling, replaying, idle };
  command_kind: enum { fill, writeback };

  command: record
    kind: command_kind;
    slot: slot_id;
    data: line_data;
  end;

var
  tick: tick_value;
  tracking: boolean;
  resets: 0..reset_limit;

  ports: array [port_id] of record
    issued: request_count;
    offered: boolean;
    request: operation;
    given: array [sequence] of boolean;
  end;

  scanner: record
    issued: 0..visit_limit;
    offered: boolean;
    visit: operation;
  end;

  line: record
    state: line_state;
    slot: slot_id;
    dirty: boolean;
    data: line_data;
    waiter: array [waiter_index] of operation;
    waiters: waiter_count;
  end;

  queue: array [queue_index] of command;
  queued: queue_count;

  returned: record
    valid: boolean;
    slot: slot_id;
    data: line_data;
  end;

  memory: array [slot_id] of line_data;

  -- reference state, not hardware
  shadow: array [slot_id] of context;
  surplus: surplus_count;
  hidden: 0..slot_count * reset_limit;
  next_sequence: array [port_id] of array [slot_id] of request_count;

function age(now: judge_tick; created: tick_value): tick_value;
begin
  if now > created then
    return now - created;
  endif;
  return 0;
end;

procedure judge(var c: context; now: judge_tick; var expiry: boolean);
var a: tick_value;
begin
  expiry := false;
  if c.state != free then
    a := age(now, c.created);
    if c.state = open & a >= timeout then
      c.state := expired;
      expiry := true;
    endif;
    if a >= 2 * timeout then
      c.state := free;
      undefine c.key;
      undefine c.created;
    endif;
  endif;
end;

procedure apply_request(var c: context; r: operation; var verdict: reason;
                        var changed: boolean; var expiry: boolean);
var stored: context_state;
begin
  stored := c.state;
  judge(c, r.stamp, expiry);
  if c.state = free | (c.state = expired & c.key != r.key) then
    c.state := open;
    c.key := r.key;
    c.created := r.stamp;
    verdict := pass_fragment;
  elsif c.state = open & c.key = r.key then
    verdict := pass_fragment;
  elsif c.state = expired then
    verdict := expired_reason;
  else
    verdict := table_full;
  endif;
  changed := verdict = pass_fragment | c.state != stored;
end;

procedure apply_visit(var c: context; now: judge_tick; var changed: boolean;
                      var expiry: boolean);
var stored: context_state;
begin
  stored := c.state;
  judge(c, now, expiry);
  changed := c.state != stored;
end;

procedure give_verdict(p: port_id; s: sequence);
begin
  if ports[p].given[s] then
    error "second verdict for one frame";
  endif;
  ports[p].given[s] := true;
end;

-- copies of a slot

function backing_current(s: slot_id): boolean;
var latest: -1..queue_depth - 1;
begin
  latest := -1;
  for i: queue_index do
    if i < queued & queue[i].kind = writeback & queue[i].slot = s then
      latest := i;
    endif;
  endfor;
  if latest >= 0 then
    return queue[latest].data.current;
  endif;
  return memory[s].current;
end;

function installed(s: slot_id): boolean;
begin
  return (line.state = replaying | line.state = idle) & line.slot = s;
end;

function authority_current(s: slot_id): boolean;
begin
  if installed(s) then
    return line.data.current;
  endif;
  return backing_current(s);
end;

procedure make_stale(s: slot_id);
begin
  memory[s].current := false;
  for i: queue_index do
    if i < queued & queue[i].kind = writeback & queue[i].slot = s then
      queue[i].data.current := false;
    endif;
  endfor;
  if returned.valid & returned.slot = s then
    returned.data.current := false;
  endif;
end;

-- bank

procedure commit(r: operation);
var
  verdict: reason;
  shadow_verdict: reason;
  changed: boolean;
  shadow_changed: boolean;
  expiry: boolean;
  shadow_expiry: boolean;
begin
  assert line.data.current "operation applied to a stale record";

  switch r.source
  case port_source:
    assert r.sequence >= next_sequence[r.port][r.slot]
      "frames of one port applied out of order";
    next_sequence[r.port][r.slot] := r.sequence + 1;
    apply_request(line.data.context, r, verdict, changed, expiry);
    apply_request(shadow[r.slot], r, shadow_verdict, shadow_changed, shadow_expiry);
    assert verdict = shadow_verdict "verdict depends on scanner timing";
    if shadow_expiry then
      surplus := surplus - 1;
    endif;
    give_verdict(r.port, r.sequence);
  case scanner_source:
    apply_visit(line.data.context, r.stamp - scan_lag, changed, expiry);
  endswitch;

  if expiry then
    surplus := surplus + 1;
  endif;
  if changed then
    line.dirty := true;
    make_stale(r.slot);
  endif;
end;

procedure push(kind: command_kind; s: slot_id);
begin
  queue[queued].kind := kind;
  queue[queued].slot := s;
  if kind = writeback then
    queue[queued].data := line.data;
  else
    undefine queue[queued].data;
  endif;
  queued := queued + 1;
end;

procedure allocate(r: operation);
begin
  if line.state = idle & line.dirty then
    push(writeback, line.slot);
  endif;
  push(fill, r.slot);
  line.state := filling;
  line.slot := r.slot;
  line.dirty := false;
  undefine line.data;
  line.waiter[0] := r;
  line.waiters := 1;
end;

procedure append(r: operation);
begin
  line.waiter[line.waiters] := r;
  line.waiters := line.waiters + 1;
end;

procedure offer(r: operation; var accepted: boolean);
var needed: 1..2;
begin
  accepted := true;
  switch line.state
  case idle:
    needed := 1;
    if line.dirty then
      needed := 2;
    endif;
    if line.slot = r.slot then
      commit(r);
    elsif queue_depth - queued >= needed then
      allocate(r);
    else
      accepted := false;
    endif;
  case invalid:
    if queued < queue_depth then
      allocate(r);
    else
      accepted := false;
    endif;
  case filling, replaying:
    if line.slot != r.slot | line.waiters = waiter_depth then
      accepted := false;
    else
      append(r);
    endif;
  endswitch;
end;

procedure execute(i: queue_index);
var c: command;
begin
  c := queue[i];
  for j: queue_index do
    if j >= i & j < queued - 1 then
      queue[j] := queue[j + 1];
    endif;
  endfor;
  undefine queue[queued - 1];
  queued := queued - 1;

  switch c.kind
  case writeback:
    memory[c.slot] := c.data;
  case fill:
    if returned.valid then
      error "fill issued while another is in flight";
    endif;
    returned.valid := true;
    returned.slot := c.slot;
    returned.data := memory[c.slot];
  endswitch;
end;

procedure initialize();
begin
  tick := 0;
  tracking := true;
  resets := 0;
  for p: port_id do
    ports[p].issued := 0;
    ports[p].offered := false;
    undefine ports[p].request;
    for s: sequence do
      ports[p].given[s] := false;
    endfor;
    for s: slot_id do
      next_sequence[p][s] := 0;
    endfor;
  endfor;
  scanner.issued := 0;
  scanner.offered := false;
  undefine scanner.visit;
  line.state := invalid;
  undefine line.slot;
  line.dirty := false;
  undefine line.data;
  undefine line.waiter;
  line.waiters := 0;
  undefine queue;
  queued := 0;
  returned.valid := false;
  undefine returned.slot;
  undefine returned.data;
  for s: slot_id do
    memory[s].current := true;
    memory[s].context.state := free;
    undefine memory[s].context.key;
    undefine memory[s].context.created;
    shadow[s] := memory[s].context;
  endfor;
  surplus := 0;
  hidden := 0;
end;

startstate "tracking, table clear"
begin
  initialize();
endstartstate;

-- ports

ruleset p: port_id; s: slot_id; k: key_id do
  rule "port issues frame"
    !ports[p].offered & ports[p].issued < request_limit
  ==>
  begin
    if tracking then
      ports[p].request.source := port_source;
      ports[p].request.port := p;
      ports[p].request.sequence := ports[p].issued;
      ports[p].request.slot := s;
      ports[p].request.key := k;
      ports[p].request.stamp := tick;
      ports[p].offered := true;
    else
      give_verdict(p, ports[p].issued);
    endif;
    ports[p].issued := ports[p].issued + 1;
  endrule;
endruleset;

-- a refusal leaves the request at the head of its queue, so it is a
-- transition back to the same state and a deadlock shows up as a state
-- in which every enabled rule is a refusal
ruleset p: port_id do
  rule "bank takes frame request"
    ports[p].offered
  ==>
  var accepted: boolean;
  begin
    if tracking then
      offer(ports[p].request, accepted);
    else
      give_verdict(p, ports[p].request.sequence);
      accepted := true;
    endif;
    if accepted then
      ports[p].offered := false;
      undefine ports[p].request;
    endif;
  endrule;
endruleset;

-- scanner

ruleset s: slot_id do
  rule "scanner issues visit"
    tracking & !scanner.offered & scanner.issued < visit_limit
  ==>
  begin
    scanner.visit.source := scanner_source;
    undefine scanner.visit.port;
    undefine scanner.visit.sequence;
    scanner.visit.slot := s;
    undefine scanner.visit.key;
    scanner.visit.stamp := tick;
    scanner.offered := true;
    scanner.issued := scanner.issued + 1;
  endrule;
endruleset;

rule "bank takes scanner visit"
  scanner.offered
==>
var accepted: boolean;
begin
  if !tracking then
    error "visit offered during the table clear";
  endif;
  offer(scanner.visit, accepted);
  if accepted then
    scanner.offered := false;
    undefine scanner.visit;
  endif;
endrule;

-- fill return and replay

rule "bank takes fill return"
  returned.valid
==>
begin
  if line.state != filling | line.slot != returned.slot then
    error "fill return for a line that is not filling";
  endif;
  assert returned.data.current "fill returned a stale record";
  line.data := returned.data;
  line.dirty := false;
  line.state := replaying;
  returned.valid := false;
  undefine returned.slot;
  undefine returned.data;
endrule;

rule "bank replays waiter"
  line.state = replaying
==>
var r: operation;
begin
  if line.waiters = 0 then
    error "replaying line without waiters";
  endif;
  r := line.waiter[0];
  for i: waiter_index do
    if i < line.waiters - 1 then
      line.waiter[i] := line.waiter[i + 1];
    endif;
  endfor;
  undefine line.waiter[line.waiters - 1];
  line.waiters := line.waiters - 1;
  commit(r);
  if line.waiters = 0 then
    line.state := idle;
  endif;
endrule;

rule "controller executes command"
  queued > 0
==>
begin
  execute(0);
endrule;

-- tick, held while a frame stamped before it is still ungranted

rule "tick advances"
  tick < last_tick
  & forall p: port_id do
      !ports[p].offered | ports[p].request.stamp >= tick
    endforall
==>
begin
  tick := tick + 1;
endrule;

-- channel reset and table clear

rule "channel reset"
  tracking & resets < reset_limit
==>
begin
  for i: waiter_index do
    if i < line.waiters & line.waiter[i].source = port_source then
      give_verdict(line.waiter[i].port, line.waiter[i].sequence);
    endif;
  endfor;
  line.state := invalid;
  undefine line.slot;
  line.dirty := false;
  undefine line.data;
  undefine line.waiter;
  line.waiters := 0;
  undefine queue;
  queued := 0;
  returned.valid := false;
  undefine returned.slot;
  undefine returned.data;
  scanner.offered := false;
  undefine scanner.visit;

  -- open contexts that a visit may already have counted
  for s: slot_id do
    if shadow[s].state = open & age(tick - 1, shadow[s].created) >= timeout then
      hidden := hidden + 1;
    endif;
  endfor;

  tracking := false;
  resets := resets + 1;
endrule;

rule "table clear"
  !tracking
==>
begin
  for s: slot_id do
    memory[s].current := true;
    memory[s].context.state := free;
    undefine memory[s].context.key;
    undefine memory[s].context.created;
    shadow[s] := memory[s].context;
  endfor;
  tracking := true;
endrule;

-- end of a run

function finished(): boolean;
begin
  return tracking
    & !scanner.offered
    & line.waiters = 0
    & queued = 0
    & !returned.valid
    & forall p: port_id do
        ports[p].issued = request_limit & !ports[p].offered
      endforall;
end;

-- restart so that a finished run is not taken for a deadlock
rule "run ends"
  finished()
==>
var
  opened: -slot_count..slot_count;
begin
  for p: port_id do
    for s: sequence do
      assert ports[p].given[s] "frame left without a verdict";
    endfor;
  endfor;

  -- an open context is counted once a visit passes it after the timeout
  opened := 0;
  for s: slot_id do
    if line.state = idle & line.slot = s then
      if line.data.context.state = open then
        opened := opened + 1;
      endif;
    elsif memory[s].context.state = open then
      opened := opened + 1;
    endif;
    if shadow[s].state = open then
      opened := opened - 1;
    endif;
  endfor;
  assert surplus + opened >= 0 & surplus + opened <= hidden
    "expiry count depends on scanner timing";

  initialize();
endrule;

-- properties

-- a reset loses the table by design, and the clear rebuilds it
invariant "the authoritative copy holds the last committed record"
  tracking -> forall s: slot_id do
    authority_current(s)
  endforall;

invariant "a clean line matches its backing copy"
  (line.state = replaying | line.state = idle) & !line.dirty
    -> backing_current(line.slot);

invariant "waiters belong to the line"
  forall i: waiter_index do
    i < line.waiters -> (line.state = filling | line.state = replaying)
                        & line.waiter[i].slot = line.slot
  endforall;

invariant "a filling line has exactly one fill outstanding"
  line.state = filling ->
    (returned.valid & returned.slot = line.slot)
    != exists i: queue_index do
         i < queued & queue[i].kind = fill & queue[i].slot = line.slot
       endexists;

liveness "every run can end"
  finished();
