const
  set_count: 2;
  -- table set s uses cache set s % cache_sets
  cache_sets: 1;
  way_count: 2;
  head_ways: 1;
  line_ways: 1;
  entry_count: 2;
  waiter_depth: 2;
  first_port_limit: 2;
  second_port_limit: 1;
  visit_limit: 1;
  stage_count: 6;
  scanner: 2;
  queue_depth: 3;
  buffer_lines: 2;
  half_words: 1;
  kept_commands: 2;
  channel_limit: 1;
  retry_limit: 2;
  -- start with each cache set's head cached clean and its line holding a
  -- dirty record of way 1, for runs with one table set per cache set
  warm_start: false;

  grant_stage: 0;
  tag_read_stage: 1;
  decide_stage: 2;
  data_read_stage: 3;
  apply_stage: 4;
  write_stage: 5;

type
  set_id: 0..set_count - 1;
  cache_set_id: 0..cache_sets - 1;
  way_id: 0..way_count - 1;
  half_id: 0..1;
  head_id: 0..head_ways - 1;
  head_search: -1..head_ways - 1;
  line_id: 0..line_ways - 1;
  line_search: -1..line_ways - 1;
  entry_id: 0..entry_count - 1;
  entry_search: -1..entry_count - 1;
  port_id: 0..1;
  source_id: 0..2;
  stage_id: 0..stage_count - 1;
  sequence: 0..first_port_limit - 1;
  request_count: 0..first_port_limit;
  waiter_index: 0..waiter_depth - 1;
  waiter_count: 0..waiter_depth;
  queue_index: 0..queue_depth - 1;
  queue_count: 0..queue_depth;
  claim_count: 0..queue_depth;
  buffer_id: 0..buffer_lines - 1;
  word_count: 0..2 * half_words;
  free_count: 0..write_stage - decide_stage + 4 * half_words;

  -- refused sources: the two ports, the scanner and the replays of each entry
  mark_id: 0..scanner + entry_count;
  mark_search: -1..scanner + entry_count;
  refusal_count: 0..retry_limit + 1;

  -- what the head decides for a request: nothing beyond the head, apply
  -- to a way, meet the key of way 1 in vain and then open a new record,
  -- or open a new record
  pattern: enum { head_read, head_write, apply, vain_then_new, new_record };
  request: record
    source: source_id;
    sequence: sequence;
    set: set_id;
    pattern: pattern;
    way: way_id;
  end;

  -- data fields hold whether the copy is the last write of its half
  head_entry: record
    valid: boolean;
    dirty: boolean;
    set: set_id;
    data: boolean;
  end;

  line_entry: record
    valid: boolean;
    dirty: boolean;
    set: set_id;
    way: way_id;
    data: array [half_id] of boolean;
  end;

  entry_state: enum { unused, claimed, head_filling, line_filling, replaying };
  miss_entry: record
    state: entry_state;
    set: set_id;
    head: head_id;
    pinned: boolean;
    line: line_id;
    differs: boolean;
    waiter: array [waiter_index] of request;
    waiters: waiter_count;
  end;

  operation_kind: enum { offer_operation, fill_operation, replay_operation };
  decision: enum { hit, append, head_miss, line_miss, new_line, key_differs, refuse };

  target: enum { head_target, line_target };
  command_kind: enum { fill, writeback };
  command: record
    kind: command_kind;
    target: target;
    set: set_id;
    way: way_id;
    entry: entry_id;
    data: array [half_id] of boolean;
    line: buffer_id;
    unpushed: word_count;
  end;

  operation: record
    valid: boolean;
    kind: operation_kind;
    request: request;
    set: set_id;
    entry: entry_id;
    decision: decision;
    head: head_id;
    line: line_id;
    victim: command;
    victim_dirty: boolean;
    words: word_count;
    head_data: boolean;
    line_data: array [half_id] of boolean;
    fill: command;
  end;

var
  pipe: array [stage_id] of operation;
  arbiter_pointer: source_id;

  heads: array [cache_set_id] of array [head_id] of head_entry;
  head_pointer: array [cache_set_id] of head_id;
  lines: array [cache_set_id] of array [line_id] of line_entry;
  line_pointer: array [cache_set_id] of line_id;
  entries: array [entry_id] of miss_entry;

  queue: array [queue_index] of command;
  queued: queue_count;
  claimed_fills: claim_count;
  claimed_writebacks: claim_count;
  returned: record
    valid: boolean;
    command: command;
  end;
  front_wait: 0..channel_limit;
  memory: array [set_id] of array [way_id] of array [half_id] of boolean;

  -- write buffer: words held per line, and cycles until each line may be loaded
  buffer_words: array [buffer_id] of word_count;
  free_in: array [buffer_id] of free_count;
  last_line: buffer_id;

  -- refusal order
  replay_pointer: entry_id;
  marked: array [mark_id] of boolean;
  holder: mark_search;
  last_holder: mark_id;
  lack_buffer: boolean;
  lack_commands: boolean;
  lack_entry: boolean;
  refusals: array [mark_id] of refusal_count;

  sources: array [source_id] of record
    issued: request_count;
    offered: boolean;
    request: request;
  end;

  -- reference state, not hardware
  given: array [port_id] of array [sequence] of boolean;
  next_sequence: array [port_id] of array [set_id] of request_count;

function cache_set_of(s: set_id): cache_set_id;
begin
  return s % cache_sets;
end;

function held(w: way_id; h: half_id): boolean;
begin
  return w != 0 | h = 0;
end;

function covers(c: command; s: set_id; w: way_id; h: half_id): boolean;
begin
  if c.set != s | c.way != w then
    return false;
  endif;
  if c.target = head_target then
    return w = 0 & h = 1;
  endif;
  return held(w, h);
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

-- the interlock is on the cache set index
function busy(s: set_id): boolean;
begin
  return exists i: stage_id do
    pipe[i].valid & cache_set_of(pipe[i].set) = cache_set_of(s)
  endexists;
end;

function in_pipe(source: source_id): boolean;
begin
  return exists i: stage_id do
    pipe[i].valid & pipe[i].kind = offer_operation & pipe[i].request.source = source
  endexists;
end;

-- lookups

function entry_of(s: set_id): entry_search;
begin
  for e: entry_id do
    if entries[e].state != unused & entries[e].set = s then
      return e;
    endif;
  endfor;
  return -1;
end;

function free_entry(): entry_search;
begin
  for e: entry_id do
    if entries[e].state = unused then
      return e;
    endif;
  endfor;
  return -1;
end;

function head_of(s: set_id): head_search;
begin
  for h: head_id do
    if heads[cache_set_of(s)][h].valid & heads[cache_set_of(s)][h].set = s then
      return h;
    endif;
  endfor;
  return -1;
end;

function line_of(s: set_id; w: way_id): line_search;
begin
  for l: line_id do
    if lines[cache_set_of(s)][l].valid & lines[cache_set_of(s)][l].set = s
       & lines[cache_set_of(s)][l].way = w then
      return l;
    endif;
  endfor;
  return -1;
end;

function head_pinned(c: cache_set_id; h: head_id): boolean;
begin
  return exists e: entry_id do
    entries[e].state != unused & entries[e].state != claimed
    & cache_set_of(entries[e].set) = c & entries[e].head = h
  endexists;
end;

function line_pinned(c: cache_set_id; l: line_id): boolean;
begin
  return exists e: entry_id do
    entries[e].state != unused & entries[e].state != claimed & entries[e].pinned
    & cache_set_of(entries[e].set) = c & entries[e].line = l
  endexists;
end;

function head_installed(c: cache_set_id; h: head_id): boolean;
begin
  return heads[c][h].valid
    & !exists e: entry_id do
         entries[e].state = head_filling & cache_set_of(entries[e].set) = c
         & entries[e].head = h
       endexists;
end;

function line_installed(c: cache_set_id; l: line_id): boolean;
begin
  return lines[c][l].valid
    & !exists e: entry_id do
         entries[e].state = line_filling & cache_set_of(entries[e].set) = c
         & entries[e].pinned & entries[e].line = l
       endexists;
end;

function head_victim(c: cache_set_id): head_search;
var h: head_id;
begin
  for i: head_id do
    if !heads[c][i].valid then
      return i;
    endif;
  endfor;
  for step := 1 to head_ways do
    h := (head_pointer[c] + step) % head_ways;
    if !head_pinned(c, h) then
      return h;
    endif;
  endfor;
  return -1;
end;

function line_victim(c: cache_set_id): line_search;
var l: line_id;
begin
  for i: line_id do
    if !lines[c][i].valid then
      return i;
    endif;
  endfor;
  for step := 1 to line_ways do
    l := (line_pointer[c] + step) % line_ways;
    if !line_pinned(c, l) then
      return l;
    endif;
  endfor;
  return -1;
end;

-- one fill in flight, and decisions count the claims

function fill_room_unclaimed(): boolean;
begin
  return !returned.valid
    & !exists i: queue_index do i < queued & queue[i].kind = fill endexists;
end;

function fill_room(): boolean;
begin
  return claimed_fills = 0 & fill_room_unclaimed();
end;

-- the turn holder's lacking resources are kept from every other decision

function mark_of(op: operation): mark_id;
begin
  if op.kind = replay_operation then
    return scanner + 1 + op.entry;
  endif;
  return op.request.source;
end;

function kept_from(op: operation): boolean;
begin
  return holder >= 0 & holder != mark_of(op);
end;

function command_room(op: operation; needed: claim_count): boolean;
var reserve: claim_count;
begin
  reserve := 0;
  if kept_from(op) & lack_commands then
    reserve := kept_commands;
  endif;
  return queued + claimed_fills + claimed_writebacks + needed + reserve <= queue_depth;
end;

function fill_allowed(op: operation): boolean;
begin
  return fill_room() & !(kept_from(op) & lack_commands);
end;

function entry_for(op: operation): entry_search;
var
  e: entry_search;
  free: 0..entry_count;
begin
  e := free_entry();
  free := 0;
  for f: entry_id do
    if entries[f].state = unused then
      free := free + 1;
    endif;
  endfor;
  if kept_from(op) & lack_entry & free < 2 then
    return -1;
  endif;
  return e;
end;

-- the next claim takes the line after the last one taken, which must have
-- pushed its last word by the cycle the victim is loaded

function next_line(): buffer_id;
begin
  return (last_line + 1) % buffer_lines;
end;

function buffer_room(op: operation; load: free_count): boolean;
begin
  return !(kept_from(op) & lack_buffer) & free_in[next_line()] <= load;
end;

function victim_words(w: way_id): word_count;
begin
  if w = 0 then
    return half_words;
  endif;
  return 2 * half_words;
end;

-- copies

function backing_current(s: set_id; w: way_id; h: half_id): boolean;
var latest: -1..queue_depth - 1;
begin
  latest := -1;
  for i: queue_index do
    if i < queued & queue[i].kind = writeback & covers(queue[i], s, w, h) then
      latest := i;
    endif;
  endfor;
  if latest >= 0 then
    return queue[latest].data[h];
  endif;
  return memory[s][w][h];
end;

function cached_copies(s: set_id; w: way_id; h: half_id): 0..head_ways + line_ways;
var
  copies: 0..head_ways + line_ways;
  c: cache_set_id;
begin
  copies := 0;
  c := cache_set_of(s);
  if w = 0 & h = 1 then
    for i: head_id do
      if heads[c][i].valid & heads[c][i].set = s then
        copies := copies + 1;
      endif;
    endfor;
  endif;
  for l: line_id do
    if lines[c][l].valid & lines[c][l].set = s & lines[c][l].way = w & held(w, h) then
      copies := copies + 1;
    endif;
  endfor;
  return copies;
end;

function authority_current(s: set_id; w: way_id; h: half_id): boolean;
var c: cache_set_id;
begin
  c := cache_set_of(s);
  if w = 0 & h = 1 then
    for i: head_id do
      if heads[c][i].valid & heads[c][i].set = s & head_installed(c, i) then
        return heads[c][i].data;
      endif;
    endfor;
  endif;
  for l: line_id do
    if lines[c][l].valid & lines[c][l].set = s & lines[c][l].way = w & held(w, h)
       & line_installed(c, l) then
      return lines[c][l].data[h];
    endif;
  endfor;
  return backing_current(s, w, h);
end;

procedure make_stale(s: set_id; w: way_id; h: half_id);
var c: cache_set_id;
begin
  c := cache_set_of(s);
  memory[s][w][h] := false;
  for i: queue_index do
    if i < queued & queue[i].kind = writeback & covers(queue[i], s, w, h) then
      queue[i].data[h] := false;
    endif;
  endfor;
  if returned.valid & covers(returned.command, s, w, h) then
    returned.command.data[h] := false;
  endif;
  if w = 0 & h = 1 then
    for i: head_id do
      if heads[c][i].valid & heads[c][i].set = s then
        heads[c][i].data := false;
      endif;
    endfor;
  endif;
  for l: line_id do
    if lines[c][l].valid & lines[c][l].set = s & lines[c][l].way = w & held(w, h) then
      lines[c][l].data[h] := false;
    endif;
  endfor;
  -- copies on their way to the write stage
  for i: stage_id do
    if pipe[i].valid & !isundefined(pipe[i].victim.set) then
      if covers(pipe[i].victim, s, w, h) & !isundefined(pipe[i].victim.data[h]) then
        pipe[i].victim.data[h] := false;
      endif;
    endif;
    if pipe[i].valid & pipe[i].kind = fill_operation then
      if covers(pipe[i].fill, s, w, h) then
        pipe[i].fill.data[h] := false;
      endif;
    endif;
  endfor;
end;

procedure write_head(s: set_id; h: head_id);
begin
  make_stale(s, 0, 1);
  heads[cache_set_of(s)][h].data := true;
  heads[cache_set_of(s)][h].dirty := true;
end;

procedure write_line(s: set_id; l: line_id);
var w: way_id;
begin
  w := lines[cache_set_of(s)][l].way;
  for h: half_id do
    if held(w, h) then
      make_stale(s, w, h);
      lines[cache_set_of(s)][l].data[h] := true;
    endif;
  endfor;
  lines[cache_set_of(s)][l].dirty := true;
end;

-- the request's needs in this pass, from its pattern and its entry

function needs_line(r: request; differs: boolean; var w: way_id): boolean;
begin
  switch r.pattern
  case apply:
    w := r.way;
    return true;
  case vain_then_new:
    if !differs then
      w := 1;
      return true;
    endif;
  endswitch;
  return false;
end;

function writes_new(r: request; differs: boolean): boolean;
begin
  return r.pattern = new_record | (r.pattern = vain_then_new & differs);
end;

-- stages

-- marks and the turn: a refused source is marked until an operation of it
-- is accepted, and the turn passes to the next marked source in fixed order

procedure pass_turn();
var m: mark_id;
begin
  if holder >= 0 then
    if marked[holder] then
      return;
    endif;
  endif;
  holder := -1;
  lack_buffer := false;
  lack_commands := false;
  lack_entry := false;
  for step := 1 to scanner + entry_count + 1 do
    m := (last_holder + step) % (scanner + entry_count + 1);
    if holder < 0 & marked[m] then
      holder := m;
      last_holder := m;
    endif;
  endfor;
end;

procedure settle(op: operation; refused: boolean; buffer: boolean; commands: boolean;
                 entry: boolean);
var m: mark_id;
begin
  m := mark_of(op);
  if refused then
    marked[m] := true;
    if refusals[m] <= retry_limit then
      refusals[m] := refusals[m] + 1;
    endif;
  else
    marked[m] := false;
    refusals[m] := 0;
  endif;
  pass_turn();
  if refused & holder = m then
    lack_buffer := buffer;
    lack_commands := commands;
    lack_entry := entry;
  endif;
end;

procedure decide(var op: operation);
var
  s: set_id;
  c: cache_set_id;
  e: entry_search;
  h: head_search;
  l: line_search;
  w: way_id;
  differs: boolean;
  fills: 0..1;
  writebacks: 0..1;
  load: free_count;
  needs_entry: boolean;
  refused: boolean;
  short_entry: boolean;
  short_commands: boolean;
  short_buffer: boolean;
begin
  if op.kind = fill_operation then
    return;
  endif;
  s := op.set;
  c := cache_set_of(s);
  fills := 0;
  writebacks := 0;
  load := 0;
  needs_entry := false;
  refused := false;
  short_entry := false;
  short_commands := false;
  short_buffer := false;
  op.words := 0;

  -- a busy set queues every new request
  if op.kind = offer_operation then
    e := entry_of(s);
    if e >= 0 then
      if entries[e].state = claimed then
        error "lookup found an entry claimed by another operation";
      endif;
      if entries[e].waiters < waiter_depth then
        op.decision := append;
        op.entry := e;
        settle(op, false, false, false, false);
      else
        op.decision := refuse;
        settle(op, true, false, false, false);
      endif;
      return;
    endif;
    differs := false;
  else
    differs := entries[op.entry].differs;
  endif;

  h := head_of(s);
  if h < 0 then
    if op.kind != offer_operation then
      error "replay without its head";
    endif;
    h := head_victim(c);
    if h < 0 then
      refused := true;
    else
      op.decision := head_miss;
      op.head := h;
      needs_entry := true;
      fills := 1;
      if heads[c][h].valid & heads[c][h].dirty then
        writebacks := 1;
        load := write_stage - decide_stage;
        op.words := half_words;
        op.victim.kind := writeback;
        op.victim.target := head_target;
        op.victim.set := heads[c][h].set;
        op.victim.way := 0;
      endif;
    endif;
  else
    op.head := h;
    l := -1;
    if needs_line(op.request, differs, w) then
      l := line_of(s, w);
      if l >= 0 then
        op.line := l;
        if op.request.pattern = vain_then_new then
          op.decision := key_differs;
        else
          op.decision := hit;
        endif;
      else
        op.decision := line_miss;
        fills := 1;
      endif;
    elsif writes_new(op.request, differs) then
      op.decision := new_line;
      w := op.request.way;
      l := line_of(s, w);
      if l >= 0 then
        op.line := l;
      endif;
    else
      op.decision := hit;
    endif;

    -- a line without a fill, or with one
    if l < 0 & (op.decision = line_miss | op.decision = new_line) then
      l := line_victim(c);
      if l < 0 then
        refused := true;
      else
        op.line := l;
        if lines[c][l].valid & lines[c][l].dirty then
          writebacks := 1;
          load := data_read_stage - decide_stage;
          op.words := victim_words(lines[c][l].way);
          op.victim.kind := writeback;
          op.victim.target := line_target;
          op.victim.set := lines[c][l].set;
          op.victim.way := lines[c][l].way;
        endif;
      endif;
    endif;

    -- a new request that waits or stays first needs an entry
    needs_entry := op.kind = offer_operation
                   & (op.decision = line_miss | op.decision = key_differs);
  endif;

  -- the tables that all sets share
  if !refused then
    if needs_entry then
      e := entry_for(op);
      short_entry := e < 0;
    endif;
    short_commands := (fills = 1 & !fill_allowed(op)) | !command_room(op, fills + writebacks);
    short_buffer := writebacks = 1 & !buffer_room(op, load);
    refused := short_entry | short_commands | short_buffer;
  endif;
  if refused then
    cover "a decision refused for what the turn holder lacked" kept_from(op) & ((short_buffer & lack_buffer) | (short_commands & lack_commands) | (short_entry & lack_entry));
    op.decision := refuse;
    settle(op, true, short_buffer, short_commands, short_entry);
    return;
  endif;
  settle(op, false, false, false, false);

  op.victim_dirty := writebacks = 1;
  if needs_entry then
    op.entry := e;
    entries[op.entry].state := claimed;
    entries[op.entry].set := s;
  endif;
  if writebacks = 1 then
    op.victim.line := next_line();
    op.victim.unpushed := op.words;
    if free_in[last_line] > write_stage - decide_stage then
      free_in[next_line()] := free_in[last_line] + op.words;
    else
      free_in[next_line()] := write_stage - decide_stage + op.words;
    endif;
    last_line := next_line();
  endif;
  claimed_fills := claimed_fills + fills;
  claimed_writebacks := claimed_writebacks + writebacks;
end;

-- a line victim is loaded in the stage after the decision, a head victim in
-- the write stage, and its words leave one a cycle once it is queued
procedure load_buffer(op: operation);
begin
  assert buffer_words[op.victim.line] = 0 "write buffer line loaded before its last word left";
  buffer_words[op.victim.line] := op.words;
end;

procedure push_word();
var done: boolean;
begin
  for b: buffer_id do
    if free_in[b] > 0 then
      free_in[b] := free_in[b] - 1;
    endif;
  endfor;
  done := false;
  for i: queue_index do
    if !done & i < queued & queue[i].kind = writeback & queue[i].unpushed > 0 then
      queue[i].unpushed := queue[i].unpushed - 1;
      buffer_words[queue[i].line] := buffer_words[queue[i].line] - 1;
      done := true;
    endif;
  endfor;
end;

procedure read_data(var op: operation);
var c: cache_set_id;
begin
  if op.kind = fill_operation | op.decision = refuse | op.decision = append then
    return;
  endif;
  c := cache_set_of(op.set);
  if op.decision != head_miss then
    op.head_data := heads[c][op.head].data;
  endif;
  if (op.decision = hit & op.request.pattern = apply) | op.decision = key_differs then
    op.line_data := lines[c][op.line].data;
  endif;
  if op.victim_dirty then
    if op.victim.target = head_target then
      op.victim.data[1] := heads[c][op.head].data;
    else
      op.victim.data := lines[c][op.line].data;
      load_buffer(op);
    endif;
  endif;
end;

procedure apply_rules(var op: operation);
begin
  if op.kind = fill_operation | op.decision = refuse | op.decision = append
     | op.decision = head_miss then
    return;
  endif;
  assert op.head_data "operation applied to a stale record";
  undefine op.head_data;
  if !isundefined(op.line_data[0]) | !isundefined(op.line_data[1]) then
    for h: half_id do
      if held(lines[cache_set_of(op.set)][op.line].way, h) then
        assert op.line_data[h] "operation applied to a stale record";
      endif;
    endfor;
    undefine op.line_data;
  endif;
end;

procedure push(c: command);
begin
  if c.kind = fill & !fill_room_unclaimed() then
    error "more than one fill in flight";
  endif;
  if queued = queue_depth then
    error "command queue overflow";
  endif;
  queue[queued] := c;
  queued := queued + 1;
  if c.kind = fill then
    claimed_fills := claimed_fills - 1;
  else
    claimed_writebacks := claimed_writebacks - 1;
  endif;
end;

procedure commit(r: request);
begin
  if r.source != scanner then
    assert r.sequence >= next_sequence[r.source][r.set]
      "frames of one port applied out of order";
    next_sequence[r.source][r.set] := r.sequence + 1;
    if given[r.source][r.sequence] then
      error "second verdict for one frame";
    endif;
    given[r.source][r.sequence] := true;
  endif;
end;

procedure pop(e: entry_id);
begin
  for i: waiter_index do
    if i < entries[e].waiters - 1 then
      entries[e].waiter[i] := entries[e].waiter[i + 1];
    endif;
  endfor;
  undefine entries[e].waiter[entries[e].waiters - 1];
  entries[e].waiters := entries[e].waiters - 1;
  entries[e].differs := false;
  if entries[e].waiters = 0 then
    undefine entries[e];
    entries[e].state := unused;
    entries[e].waiters := 0;
  endif;
end;

-- allocations: the victim's tag is replaced and its writeback queued

procedure take_line(op: operation; w: way_id);
var c: cache_set_id;
begin
  c := cache_set_of(op.set);
  if lines[c][op.line].valid then
    if op.victim_dirty then
      cover "a dirty line written back" true;
      push(op.victim);
    endif;
    line_pointer[c] := op.line;
  endif;
  lines[c][op.line].valid := true;
  lines[c][op.line].dirty := false;
  lines[c][op.line].set := op.set;
  lines[c][op.line].way := w;
  undefine lines[c][op.line].data;
end;

procedure queue_fill(op: operation; t: target; w: way_id);
var f: command;
begin
  f.kind := fill;
  f.target := t;
  f.set := op.set;
  f.way := w;
  f.entry := op.entry;
  undefine f.data;
  f.unpushed := 0;
  push(f);
end;

procedure start_entry(op: operation; state: entry_state);
var e: entry_id;
begin
  e := op.entry;
  if op.kind = offer_operation then
    if entries[e].state != claimed | entries[e].set != op.set then
      error "miss status entry taken by another operation";
    endif;
    entries[e].head := op.head;
    entries[e].pinned := false;
    entries[e].differs := false;
    undefine entries[e].waiter;
    entries[e].waiter[0] := op.request;
    entries[e].waiters := 1;
  endif;
  entries[e].state := state;
end;

procedure write(var op: operation);
var
  c: cache_set_id;
  e: entry_id;
  w: way_id;
  done: boolean;
begin
  c := cache_set_of(op.set);

  if op.kind = fill_operation then
    e := op.entry;
    if op.fill.target = head_target then
      if entries[e].state != head_filling then
        error "fill return for an entry that is not filling";
      endif;
      assert op.fill.data[1] "fill returned a stale record";
      heads[c][entries[e].head].data := op.fill.data[1];
    else
      if entries[e].state != line_filling | !entries[e].pinned then
        error "fill return for an entry that is not filling";
      endif;
      for h: half_id do
        if held(op.fill.way, h) then
          assert op.fill.data[h] "fill returned a stale record";
        endif;
      endfor;
      lines[c][entries[e].line].data := op.fill.data;
    endif;
    entries[e].state := replaying;
    return;
  endif;

  if op.kind = replay_operation then
    if entries[op.entry].waiter[0] != op.request then
      error "replayed waiter is not the head of its queue";
    endif;
    -- the pinned line was used by this pass, or is not needed
    entries[op.entry].pinned := false;
    undefine entries[op.entry].line;
  endif;

  done := false;
  switch op.decision
  case refuse:
    cover "a replay refused" op.kind = replay_operation;
  case append:
    cover "a request joins a waiter queue" true;
    e := op.entry;
    entries[e].waiter[entries[e].waiters] := op.request;
    entries[e].waiters := entries[e].waiters + 1;
    done := true;
  case head_miss:
    if heads[c][op.head].valid then
      if op.victim_dirty then
        cover "a dirty head written back" true;
        load_buffer(op);
        push(op.victim);
      endif;
      head_pointer[c] := op.head;
    endif;
    heads[c][op.head].valid := true;
    heads[c][op.head].dirty := false;
    heads[c][op.head].set := op.set;
    undefine heads[c][op.head].data;
    queue_fill(op, head_target, 0);
    start_entry(op, head_filling);
    done := true;
  case line_miss:
    if !needs_line(op.request, op.kind = replay_operation & entries[op.entry].differs, w) then
      error "line miss without a line";
    endif;
    cover "a waiter waits for a second fill" op.kind = replay_operation;
    take_line(op, w);
    queue_fill(op, line_target, w);
    start_entry(op, line_filling);
    entries[op.entry].pinned := true;
    entries[op.entry].line := op.line;
    done := true;
  case key_differs:
    cover "a candidate key differs" true;
    start_entry(op, replaying);
    entries[op.entry].differs := true;
    done := true;
  case new_line:
    w := op.request.way;
    if line_of(op.set, w) < 0 then
      take_line(op, w);
    endif;
    write_line(op.set, op.line);
    write_head(op.set, op.head);
    commit(op.request);
    if op.kind = replay_operation then
      pop(op.entry);
    endif;
    done := true;
  case hit:
    if op.kind = offer_operation then
      assert entry_of(op.set) < 0 "new request overtook a waiter of its set";
    endif;
    if op.request.pattern = apply then
      write_line(op.set, op.line);
    elsif op.request.pattern = head_write then
      write_head(op.set, op.head);
    endif;
    commit(op.request);
    if op.kind = replay_operation then
      pop(op.entry);
    endif;
    done := true;
  endswitch;

  if op.kind = offer_operation & done then
    sources[op.request.source].offered := false;
    undefine sources[op.request.source].request;
  endif;
end;

-- arbiter priority is fill return, then waiter replay in round robin, then
-- the ports and scanner in round robin. While any source is marked only
-- marked sources are offered, the turn holder first, and no operation is
-- granted while its cache set has one in the pipeline

function any_marked(): boolean;
begin
  return exists m: mark_id do marked[m] endexists;
end;

function offer_ready(c: source_id): boolean;
begin
  if !sources[c].offered | in_pipe(c) then
    return false;
  endif;
  if busy(sources[c].request.set) then
    return false;
  endif;
  return !any_marked() | marked[c];
end;

procedure grant(var op: operation);
var
  chosen: boolean;
  candidate: source_id;
  e: entry_id;
  f: entry_id;
begin
  op.valid := false;

  if returned.valid then
    e := returned.command.entry;
    if !busy(entries[e].set) then
      op.valid := true;
      op.kind := fill_operation;
      op.entry := e;
      op.set := entries[e].set;
      op.fill := returned.command;
      returned.valid := false;
      undefine returned.command;
    endif;
  endif;

  for step := 1 to entry_count do
    f := (replay_pointer + step) % entry_count;
    if !op.valid & entries[f].state = replaying & !busy(entries[f].set) then
      replay_pointer := f;
      op.valid := true;
      op.kind := replay_operation;
      op.entry := f;
      op.set := entries[f].set;
      op.request := entries[f].waiter[0];
    endif;
  endfor;

  chosen := false;
  if holder >= 0 & holder <= scanner then
    if !op.valid & offer_ready(holder) then
      chosen := true;
      op.valid := true;
      op.kind := offer_operation;
      op.request := sources[holder].request;
      op.set := op.request.set;
    endif;
  endif;
  for step := 1 to 3 do
    candidate := (arbiter_pointer + step) % 3;
    if !op.valid & !chosen & offer_ready(candidate) then
      chosen := true;
      arbiter_pointer := candidate;
      op.valid := true;
      op.kind := offer_operation;
      op.request := sources[candidate].request;
      op.set := op.request.set;
    endif;
  endfor;
end;

function grantable(): boolean;
begin
  if returned.valid then
    if !busy(entries[returned.command.entry].set) then
      return true;
    endif;
  endif;
  if exists e: entry_id do
       entries[e].state = replaying & !busy(entries[e].set)
     endexists then
    return true;
  endif;
  return exists c: source_id do offer_ready(c) endexists;
end;

-- the controller takes a write once its words have been pushed, and takes
-- the front command within channel_limit cycles of it being ready

function front_ready(): boolean;
begin
  if queued = 0 then
    return false;
  endif;
  if queue[0].kind = writeback then
    return queue[0].unpushed = 0;
  endif;
  return !returned.valid;
end;

function pushing(): boolean;
begin
  return exists i: queue_index do
    i < queued & queue[i].kind = writeback & queue[i].unpushed > 0
  endexists;
end;

function pipe_empty(): boolean;
begin
  return forall i: stage_id do !pipe[i].valid endforall;
end;

-- one core cycle, later stages first, so a read sees a write of the same cycle

rule "clock"
  (!pipe_empty() | grantable() | pushing()) & !(front_ready() & front_wait = channel_limit)
==>
begin
  push_word();
  if front_ready() then
    front_wait := front_wait + 1;
  endif;
  if pipe[write_stage].valid then
    write(pipe[write_stage]);
  endif;
  if pipe[apply_stage].valid then
    apply_rules(pipe[apply_stage]);
  endif;
  if pipe[data_read_stage].valid then
    read_data(pipe[data_read_stage]);
  endif;
  if pipe[decide_stage].valid then
    decide(pipe[decide_stage]);
  endif;

  for i := stage_count - 1 to 1 by -1 do
    pipe[i] := pipe[i - 1];
  endfor;
  undefine pipe[grant_stage];
  grant(pipe[grant_stage]);
endrule;

-- ports and scanner, a new record after a key in vain taking way 0

function issues(c: source_id; p: pattern; w: way_id): boolean;
begin
  switch p
  case head_read:
    return c = scanner & w = 0;
  case head_write:
    return w = 0;
  case vain_then_new:
    return c != scanner & w = 0;
  else
    return c != scanner;
  endswitch;
end;

ruleset c: source_id; s: set_id; p: pattern; w: way_id do
  rule "source issues request"
    !sources[c].offered & sources[c].issued < limit_of(c) & issues(c, p, w)
  ==>
  begin
    sources[c].request.source := c;
    if c = scanner then
      undefine sources[c].request.sequence;
    else
      sources[c].request.sequence := sources[c].issued;
    endif;
    sources[c].request.set := s;
    sources[c].request.pattern := p;
    sources[c].request.way := w;
    sources[c].offered := true;
    sources[c].issued := sources[c].issued + 1;
  endrule;
endruleset;

-- controller, in order on its own clock

rule "controller executes command"
  front_ready()
==>
var c: command;
begin
  c := queue[0];
  for i: queue_index do
    if i < queue_depth - 1 then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[queue_depth - 1];
  queued := queued - 1;
  front_wait := 0;

  switch c.kind
  case writeback:
    for h: half_id do
      if covers(c, c.set, c.way, h) then
        memory[c.set][c.way][h] := c.data[h];
      endif;
    endfor;
  case fill:
    if returned.valid then
      error "fill return buffer overflow";
    endif;
    returned.valid := true;
    returned.command := c;
    for h: half_id do
      if covers(c, c.set, c.way, h) then
        returned.command.data[h] := memory[c.set][c.way][h];
      endif;
    endfor;
  endswitch;
endrule;

-- start and end of a run

function overlapping(): boolean;
begin
  return exists i: stage_id do
    exists j: stage_id do
      i < j & pipe[i].valid & pipe[j].valid
    endexists
  endexists;
end;

procedure initialize();
begin
  for i: stage_id do
    undefine pipe[i];
    pipe[i].valid := false;
  endfor;
  arbiter_pointer := scanner;
  for c: cache_set_id do
    for h: head_id do
      undefine heads[c][h];
      heads[c][h].valid := false;
    endfor;
    for l: line_id do
      undefine lines[c][l];
      lines[c][l].valid := false;
    endfor;
    head_pointer[c] := head_ways - 1;
    line_pointer[c] := line_ways - 1;
  endfor;
  for e: entry_id do
    undefine entries[e];
    entries[e].state := unused;
    entries[e].waiters := 0;
  endfor;
  undefine queue;
  queued := 0;
  claimed_fills := 0;
  claimed_writebacks := 0;
  returned.valid := false;
  undefine returned.command;
  front_wait := 0;
  for b: buffer_id do
    buffer_words[b] := 0;
    free_in[b] := 0;
  endfor;
  last_line := buffer_lines - 1;
  replay_pointer := entry_count - 1;
  for m: mark_id do
    marked[m] := false;
    refusals[m] := 0;
  endfor;
  holder := -1;
  last_holder := scanner + entry_count;
  lack_buffer := false;
  lack_commands := false;
  lack_entry := false;
  for s: set_id do
    for w: way_id do
      for h: half_id do
        memory[s][w][h] := true;
      endfor;
    endfor;
  endfor;
  if warm_start then
    for s: set_id do
      heads[cache_set_of(s)][0].valid := true;
      heads[cache_set_of(s)][0].dirty := false;
      heads[cache_set_of(s)][0].set := s;
      heads[cache_set_of(s)][0].data := true;
      lines[cache_set_of(s)][0].valid := true;
      lines[cache_set_of(s)][0].dirty := true;
      lines[cache_set_of(s)][0].set := s;
      lines[cache_set_of(s)][0].way := 1;
      for h: half_id do
        lines[cache_set_of(s)][0].data[h] := true;
        memory[s][1][h] := false;
      endfor;
    endfor;
  endif;
  for c: source_id do
    sources[c].issued := 0;
    sources[c].offered := false;
    undefine sources[c].request;
  endfor;
  for p: port_id do
    for q: sequence do
      given[p][q] := false;
    endfor;
    for s: set_id do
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
    & !returned.valid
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

invariant "each half of a record has at most one cached copy"
  forall s: set_id do
    forall w: way_id do
      forall h: half_id do
        cached_copies(s, w, h) <= 1
      endforall
    endforall
  endforall;

invariant "the authoritative copy holds the last write"
  forall s: set_id do
    forall w: way_id do
      forall h: half_id do
        held(w, h) | (w = 0 & h = 1) -> authority_current(s, w, h)
      endforall
    endforall
  endforall;

invariant "a clean copy matches its backing copy"
  forall c: cache_set_id do
    (forall h: head_id do
       heads[c][h].valid & !heads[c][h].dirty & head_installed(c, h)
         -> backing_current(heads[c][h].set, 0, 1)
     endforall)
    & forall l: line_id do
        forall h: half_id do
          lines[c][l].valid & !lines[c][l].dirty & line_installed(c, l)
            & held(lines[c][l].way, h)
            -> backing_current(lines[c][l].set, lines[c][l].way, h)
        endforall
      endforall
  endforall;

invariant "at most one operation per cache set in the pipeline"
  forall i: stage_id do
    forall j: stage_id do
      i < j & pipe[i].valid & pipe[j].valid
        -> cache_set_of(pipe[i].set) != cache_set_of(pipe[j].set)
    endforall
  endforall;

invariant "one miss status entry per set"
  forall e: entry_id do
    forall f: entry_id do
      e < f & entries[e].state != unused & entries[f].state != unused
        -> entries[e].set != entries[f].set
    endforall
  endforall;

invariant "waiters belong to the set of their entry"
  forall e: entry_id do
    forall i: waiter_index do
      i < entries[e].waiters -> entries[e].waiter[i].set = entries[e].set
    endforall
  endforall;

invariant "a pinned head and line belong to their set"
  forall e: entry_id do
    entries[e].state != unused & entries[e].state != claimed
      -> heads[cache_set_of(entries[e].set)][entries[e].head].valid
         & heads[cache_set_of(entries[e].set)][entries[e].head].set = entries[e].set
         & (entries[e].pinned
              -> lines[cache_set_of(entries[e].set)][entries[e].line].valid
                 & lines[cache_set_of(entries[e].set)][entries[e].line].set = entries[e].set)
  endforall;

invariant "a refused source is served within the retry bound"
  forall m: mark_id do
    refusals[m] <= retry_limit
  endforall;

invariant "the turn is held while a source is marked"
  (holder >= 0) = any_marked();

cover "two operations in the pipeline" overlapping();
cover "a refusal for the write buffer" lack_buffer;
cover "a refusal for command room" lack_commands;
cover "the turn held by a replay" holder > scanner;

liveness "every run can end"
  finished();
