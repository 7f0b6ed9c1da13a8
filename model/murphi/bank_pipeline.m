const
  set_count: 1;
  way_count: 2;
  slot_count: 3;
  entry_count: 2;
  waiter_depth: 2;
  queue_depth: 2;
  -- port 0 sends the longer burst, enough for three frames of one slot
  -- to meet a fill
  first_port_limit: 3;
  second_port_limit: 2;
  visit_limit: 1;
  stage_count: 6;
  scanner: 2;

  grant_stage: 0;
  tag_read_stage: 1;
  decide_stage: 2;
  data_read_stage: 3;
  apply_stage: 4;
  write_stage: 5;

type
  set_id: 0..set_count - 1;
  way_id: 0..way_count - 1;
  slot_id: scalarset(slot_count);
  entry_id: 0..entry_count - 1;
  port_id: 0..1;
  source_id: 0..2;
  stage_id: 0..stage_count - 1;
  sequence: 0..first_port_limit - 1;
  request_count: 0..first_port_limit;
  waiter_index: 0..waiter_depth - 1;
  waiter_count: 0..waiter_depth;
  queue_index: 0..queue_depth - 1;
  queue_count: 0..queue_depth;
  return_index: 0..entry_count - 1;
  return_count: 0..entry_count;

  request: record
    source: source_id;
    sequence: sequence;
    slot: slot_id;
    changes: boolean;
  end;

  tag_entry: record
    valid: boolean;
    dirty: boolean;
    slot: slot_id;
  end;

  entry_state: enum { unused, claimed, filling, replaying };
  miss_entry: record
    state: entry_state;
    set: set_id;
    way: way_id;
    slot: slot_id;
    waiter: array [waiter_index] of request;
    waiters: waiter_count;
  end;

  operation_kind: enum { offer_operation, fill_operation, replay_operation };
  decision: enum { hit, append, allocate, refuse };

  -- data fields hold only whether the copy is the last committed record
  operation: record
    valid: boolean;
    kind: operation_kind;
    request: request;
    set: set_id;
    entry: entry_id;
    way: way_id;
    tags: array [way_id] of tag_entry;
    decision: decision;
    victim: tag_entry;
    data: boolean;
  end;

  command_kind: enum { fill, writeback };
  command: record
    kind: command_kind;
    slot: slot_id;
    entry: entry_id;
    data: boolean;
  end;

  fill_return: record
    entry: entry_id;
    slot: slot_id;
    data: boolean;
  end;

var
  pipe: array [stage_id] of operation;
  arbiter_pointer: source_id;

  tags: array [set_id] of array [way_id] of tag_entry;
  lines: array [set_id] of array [way_id] of boolean;
  victim_pointer: array [set_id] of way_id;
  entries: array [entry_id] of miss_entry;

  queue: array [queue_index] of command;
  queued: queue_count;
  claimed_commands: queue_count;
  returns: array [return_index] of fill_return;
  returned: return_count;
  memory: array [slot_id] of boolean;
  home: array [slot_id] of set_id;

  sources: array [source_id] of record
    issued: request_count;
    offered: boolean;
    request: request;
  end;

  -- reference state, not hardware
  given: array [port_id] of array [sequence] of boolean;
  next_sequence: array [port_id] of array [slot_id] of request_count;

function set_of(s: slot_id): set_id;
begin
  return home[s];
end;

function limit_of(source: source_id): request_count;
begin
  if source = scanner then
    return visit_limit;
  elsif source = 1 then
    return second_port_limit;
  endif;
  return first_port_limit;
end;

function busy(set: set_id): boolean;
begin
  return exists i: stage_id do
    pipe[i].valid & pipe[i].set = set
  endexists;
end;

function in_pipe(source: source_id): boolean;
begin
  return exists i: stage_id do
    pipe[i].valid & pipe[i].kind = offer_operation & pipe[i].request.source = source
  endexists;
end;

-- miss status table

function line_entry(set: set_id; way: way_id): entry_id;
begin
  for e: entry_id do
    if entries[e].state != unused & entries[e].set = set & entries[e].way = way then
      return e;
    endif;
  endfor;
  error "no miss status entry for the line";
end;

function has_entry(set: set_id; way: way_id): boolean;
begin
  return exists e: entry_id do
    entries[e].state != unused & entries[e].set = set & entries[e].way = way
  endexists;
end;

function entry_free(e: entry_id): boolean;
begin
  return entries[e].state = unused;
end;

function queue_free(): queue_count;
begin
  return queue_depth - queued - claimed_commands;
end;

function waiting(s: slot_id): boolean;
begin
  return exists e: entry_id do
    entries[e].state != unused & entries[e].slot = s & entries[e].waiters > 0
  endexists;
end;

-- copies of a slot

function installed_way(set: set_id; way: way_id; s: slot_id): boolean;
begin
  if !tags[set][way].valid | tags[set][way].slot != s then
    return false;
  endif;
  -- a claimed line keeps its victim until the allocation is written
  if has_entry(set, way) then
    return entries[line_entry(set, way)].state != filling;
  endif;
  return true;
end;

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
    return queue[latest].data;
  endif;
  return memory[s];
end;

function authority_current(s: slot_id): boolean;
begin
  for w: way_id do
    if installed_way(set_of(s), w, s) then
      return lines[set_of(s)][w];
    endif;
  endfor;
  return backing_current(s);
end;

-- an allocation carries the victim's record to the write buffer
function data_slot(op: operation): slot_id;
begin
  if op.kind = offer_operation & op.decision = allocate then
    return op.victim.slot;
  endif;
  return op.request.slot;
end;

procedure make_stale(s: slot_id; set: set_id; way: way_id);
begin
  memory[s] := false;
  for i: queue_index do
    if i < queued & queue[i].kind = writeback & queue[i].slot = s then
      queue[i].data := false;
    endif;
  endfor;
  for i: return_index do
    if i < returned & returns[i].slot = s then
      returns[i].data := false;
    endif;
  endfor;
  for w: way_id do
    if w != way & tags[set][w].valid & tags[set][w].slot = s then
      lines[set][w] := false;
    endif;
  endfor;
  for i: stage_id do
    if pipe[i].valid & i != write_stage & !isundefined(pipe[i].data) then
      if data_slot(pipe[i]) = s then
        pipe[i].data := false;
      endif;
    endif;
  endfor;
end;

-- commit of one frame or visit

procedure commit(r: request; set: set_id; way: way_id);
begin
  if r.source != scanner then
    assert r.sequence >= next_sequence[r.source][r.slot]
      "frames of one port applied out of order";
    next_sequence[r.source][r.slot] := r.sequence + 1;
    if given[r.source][r.sequence] then
      error "second verdict for one frame";
    endif;
    given[r.source][r.sequence] := true;
  endif;
  if r.changes then
    lines[set][way] := true;
    tags[set][way].dirty := true;
    make_stale(r.slot, set, way);
  endif;
end;

-- stages

procedure read_tags(var op: operation);
begin
  if op.kind = offer_operation then
    op.tags := tags[op.set];
  endif;
end;

procedure decide(var op: operation);
var
  s: slot_id;
  found: boolean;
  way: way_id;
  chosen: boolean;
  needed: 1..2;
  free_entry: boolean;
  e: entry_id;
begin
  if op.kind != offer_operation then
    return;
  endif;
  s := op.request.slot;

  -- tag compare
  found := false;
  for w: way_id do
    if !found & op.tags[w].valid & op.tags[w].slot = s then
      found := true;
      way := w;
    endif;
  endfor;

  if found then
    op.way := way;
    if has_entry(op.set, way) then
      e := line_entry(op.set, way);
      if entries[e].state = claimed then
        error "lookup found a line claimed by another operation";
      endif;
      if entries[e].waiters < waiter_depth then
        op.decision := append;
        op.entry := e;
      else
        op.decision := refuse;
      endif;
    else
      op.decision := hit;
    endif;
    undefine op.tags;
    return;
  endif;

  -- victim is the first invalid way, else the idle way after the pointer
  chosen := false;
  for w: way_id do
    if !chosen & !op.tags[w].valid then
      chosen := true;
      way := w;
    endif;
  endfor;
  for step := 1 to way_count do
    if !chosen then
      way := (victim_pointer[op.set] + step) % way_count;
      if !has_entry(op.set, way) then
        chosen := true;
      endif;
    endif;
  endfor;

  free_entry := false;
  for f: entry_id do
    if !free_entry & entry_free(f) then
      free_entry := true;
      e := f;
    endif;
  endfor;

  if chosen then
    needed := 1;
    if op.tags[way].valid & op.tags[way].dirty then
      needed := 2;
    endif;
  endif;

  if !chosen | !free_entry | queue_free() < needed then
    op.decision := refuse;
  else
    op.decision := allocate;
    op.way := way;
    op.entry := e;
    op.victim := op.tags[way];
    entries[e].state := claimed;
    entries[e].set := op.set;
    entries[e].way := way;
    entries[e].slot := s;
    claimed_commands := claimed_commands + needed;
  endif;
  undefine op.tags;
end;

procedure read_data(var op: operation);
begin
  switch op.kind
  case replay_operation:
    op.data := lines[op.set][op.way];
  case offer_operation:
    if op.decision = hit | (op.decision = allocate & op.victim.valid & op.victim.dirty) then
      op.data := lines[op.set][op.way];
    endif;
  endswitch;
end;

procedure apply(var op: operation);
begin
  if op.kind = replay_operation | (op.kind = offer_operation & op.decision = hit) then
    assert op.data "operation applied to a stale record";
    undefine op.data;
  endif;
end;

procedure push(kind: command_kind; s: slot_id; e: entry_id; data: boolean);
begin
  if queued = queue_depth then
    error "controller command queue overflow";
  endif;
  queue[queued].kind := kind;
  queue[queued].slot := s;
  if kind = fill then
    queue[queued].entry := e;
    undefine queue[queued].data;
  else
    undefine queue[queued].entry;
    queue[queued].data := data;
  endif;
  queued := queued + 1;
  claimed_commands := claimed_commands - 1;
end;

procedure write(var op: operation);
var
  e: entry_id;
  r: request;
begin
  switch op.kind
  case fill_operation:
    e := op.entry;
    if entries[e].state != filling then
      error "fill return for an entry that is not filling";
    endif;
    assert op.data "fill returned a stale record";
    lines[op.set][op.way] := op.data;
    tags[op.set][op.way].dirty := false;
    entries[e].state := replaying;

  case replay_operation:
    e := op.entry;
    r := entries[e].waiter[0];
    if r != op.request then
      error "replayed waiter is not the head of its queue";
    endif;
    for i: waiter_index do
      if i < entries[e].waiters - 1 then
        entries[e].waiter[i] := entries[e].waiter[i + 1];
      endif;
    endfor;
    undefine entries[e].waiter[entries[e].waiters - 1];
    entries[e].waiters := entries[e].waiters - 1;
    commit(r, op.set, op.way);
    if entries[e].waiters = 0 then
      entries[e].state := unused;
      undefine entries[e].set;
      undefine entries[e].way;
      undefine entries[e].slot;
    endif;

  case offer_operation:
    switch op.decision
    case hit:
      assert !waiting(op.request.slot) "new request overtook a waiter of its line";
      commit(op.request, op.set, op.way);
    case append:
      e := op.entry;
      entries[e].waiter[entries[e].waiters] := op.request;
      entries[e].waiters := entries[e].waiters + 1;
    case allocate:
      e := op.entry;
      if entries[e].state != claimed | entries[e].set != op.set | entries[e].way != op.way then
        error "miss status entry taken by another operation";
      endif;
      if op.victim.valid & op.victim.dirty then
        push(writeback, op.victim.slot, e, op.data);
      endif;
      push(fill, op.request.slot, e, false);
      if op.victim.valid then
        victim_pointer[op.set] := op.way;
      endif;
      tags[op.set][op.way].valid := true;
      tags[op.set][op.way].dirty := false;
      tags[op.set][op.way].slot := op.request.slot;
      undefine lines[op.set][op.way];
      entries[e].state := filling;
      entries[e].waiter[0] := op.request;
      entries[e].waiters := 1;
    case refuse:
    endswitch;
    if op.decision != refuse then
      sources[op.request.source].offered := false;
      undefine sources[op.request.source].request;
    endif;
  endswitch;
end;

-- arbiter priority is fill return, waiter replay, then round robin, and no
-- operation is granted while its set has one in the pipeline

procedure grant(var op: operation);
var
  chosen: boolean;
  candidate: source_id;
  e: entry_id;
begin
  op.valid := false;

  if returned > 0 then
    e := returns[0].entry;
    if entries[e].state != filling | entries[e].slot != returns[0].slot then
      error "fill return for an entry that is not filling";
    endif;
    if !busy(entries[e].set) then
      op.valid := true;
      op.kind := fill_operation;
      op.entry := e;
      op.set := entries[e].set;
      op.way := entries[e].way;
      op.request.slot := returns[0].slot;
      op.data := returns[0].data;
      for i: return_index do
        if i < returned - 1 then
          returns[i] := returns[i + 1];
        endif;
      endfor;
      undefine returns[returned - 1];
      returned := returned - 1;
    endif;
  endif;

  for e: entry_id do
    if !op.valid & entries[e].state = replaying & !busy(entries[e].set) then
      op.valid := true;
      op.kind := replay_operation;
      op.entry := e;
      op.set := entries[e].set;
      op.way := entries[e].way;
      op.request := entries[e].waiter[0];
    endif;
  endfor;

  chosen := false;
  for step := 1 to 3 do
    candidate := (arbiter_pointer + step) % 3;
    if !op.valid & !chosen & sources[candidate].offered & !in_pipe(candidate)
       & !busy(set_of(sources[candidate].request.slot)) then
      chosen := true;
      arbiter_pointer := candidate;
      op.valid := true;
      op.kind := offer_operation;
      op.request := sources[candidate].request;
      op.set := set_of(op.request.slot);
    endif;
  endfor;
end;

function grantable(): boolean;
begin
  if returned > 0 then
    if !busy(entries[returns[0].entry].set) then
      return true;
    endif;
  endif;
  if exists e: entry_id do
       entries[e].state = replaying & !busy(entries[e].set)
     endexists then
    return true;
  endif;
  return exists c: source_id do
    sources[c].offered & !in_pipe(c) & !busy(set_of(sources[c].request.slot))
  endexists;
end;

function pipe_empty(): boolean;
begin
  return forall i: stage_id do !pipe[i].valid endforall;
end;

-- one core cycle, later stages first, so a read sees a write of the same cycle

rule "clock"
  !pipe_empty() | grantable()
==>
begin
  if pipe[write_stage].valid then
    write(pipe[write_stage]);
  endif;
  if pipe[apply_stage].valid then
    apply(pipe[apply_stage]);
  endif;
  if pipe[data_read_stage].valid then
    read_data(pipe[data_read_stage]);
  endif;
  if pipe[decide_stage].valid then
    decide(pipe[decide_stage]);
  endif;
  if pipe[tag_read_stage].valid then
    read_tags(pipe[tag_read_stage]);
  endif;

  for i := stage_count - 1 to 1 by -1 do
    pipe[i] := pipe[i - 1];
  endfor;
  undefine pipe[grant_stage];
  grant(pipe[grant_stage]);
endrule;

-- ports and scanner

ruleset c: source_id; s: slot_id; changes: boolean do
  rule "source issues request"
    !sources[c].offered & sources[c].issued < limit_of(c) & (changes | c = scanner)
  ==>
  begin
    sources[c].request.source := c;
    if c = scanner then
      undefine sources[c].request.sequence;
    else
      sources[c].request.sequence := sources[c].issued;
    endif;
    sources[c].request.slot := s;
    sources[c].request.changes := changes;
    sources[c].offered := true;
    sources[c].issued := sources[c].issued + 1;
  endrule;
endruleset;

-- controller, in order on its own clock

rule "controller executes command"
  queued > 0
==>
var c: command;
begin
  c := queue[0];
  for i: queue_index do
    if i < queued - 1 then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[queued - 1];
  queued := queued - 1;

  switch c.kind
  case writeback:
    memory[c.slot] := c.data;
  case fill:
    if returned = entry_count then
      error "fill return buffer overflow";
    endif;
    returns[returned].entry := c.entry;
    returns[returned].slot := c.slot;
    returns[returned].data := memory[c.slot];
    returned := returned + 1;
  endswitch;
endrule;

-- start and end of a run

procedure initialize();
var next_home: set_id;
begin
  for i: stage_id do
    undefine pipe[i];
    pipe[i].valid := false;
  endfor;
  arbiter_pointer := scanner;
  for set: set_id do
    for w: way_id do
      tags[set][w].valid := false;
      tags[set][w].dirty := false;
      undefine tags[set][w].slot;
      undefine lines[set][w];
    endfor;
    victim_pointer[set] := way_count - 1;
  endfor;
  for e: entry_id do
    undefine entries[e];
    entries[e].state := unused;
    entries[e].waiters := 0;
  endfor;
  undefine queue;
  queued := 0;
  claimed_commands := 0;
  undefine returns;
  returned := 0;
  next_home := 0;
  for s: slot_id do
    memory[s] := true;
    home[s] := next_home;
    next_home := (next_home + 1) % set_count;
  endfor;
  for c: source_id do
    sources[c].issued := 0;
    sources[c].offered := false;
    undefine sources[c].request;
  endfor;
  for p: port_id do
    for q: sequence do
      given[p][q] := false;
    endfor;
    for s: slot_id do
      next_sequence[p][s] := 0;
    endfor;
  endfor;
end;

startstate "table clear"
begin
  initialize();
endstartstate;

function finished(): boolean;
begin
  return pipe_empty()
    & queued = 0
    & returned = 0
    & (forall e: entry_id do entries[e].state = unused endforall)
    & forall c: source_id do
        sources[c].issued = limit_of(c) & !sources[c].offered
      endforall;
end;

-- restart so that a finished run is not taken for a deadlock
rule "run ends"
  finished()
==>
begin
  for p: port_id do
    for q: sequence do
      assert q >= limit_of(p) | given[p][q] "frame left without a verdict";
    endfor;
  endfor;
  initialize();
endrule;

-- properties

invariant "the authoritative copy holds the last committed record"
  forall s: slot_id do
    authority_current(s)
  endforall;

invariant "a clean line matches its backing copy"
  forall set: set_id do
    forall w: way_id do
      tags[set][w].valid & !tags[set][w].dirty & installed_way(set, w, tags[set][w].slot)
        -> backing_current(tags[set][w].slot)
    endforall
  endforall;

invariant "a slot is held by at most one way"
  forall set: set_id do
    forall w: way_id do
      forall v: way_id do
        w < v & tags[set][w].valid & tags[set][v].valid
          -> tags[set][w].slot != tags[set][v].slot
      endforall
    endforall
  endforall;

invariant "at most one operation per set in the pipeline"
  forall i: stage_id do
    forall j: stage_id do
      i < j & pipe[i].valid & pipe[j].valid -> pipe[i].set != pipe[j].set
    endforall
  endforall;

invariant "waiters belong to the line of their entry"
  forall e: entry_id do
    forall i: waiter_index do
      i < entries[e].waiters -> entries[e].waiter[i].slot = entries[e].slot
    endforall
  endforall;

invariant "one miss status entry per line"
  forall e: entry_id do
    forall f: entry_id do
      e < f & entries[e].state != unused & entries[f].state != unused
        -> entries[e].set != entries[f].set | entries[e].way != entries[f].way
    endforall
  endforall;

liveness "every run can end"
  finished();
