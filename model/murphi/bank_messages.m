const
  port_count: 2;
  set_count: 2;
  way_count: 2;
  key_count: 2;
  head_ways: 1;
  line_ways: 1;
  entry_count: 2;
  waiter_depth: 2;
  request_limit: 2;
  visit_limit: 1;
  reset_limit: 0;
  -- tracking enabled again without a channel reset, which keeps the queue
  restart_limit: 0;
  timeout: 1;
  last_tick: 1;
  evict_policy: false;
  -- the refusal order of marks and the turn; without it requests are taken
  -- in any order, which allows every order the rules allow
  ordered: true;

  -- a visit judges age with its own tick less this lag
  scan_lag: 1;

type
  port_id: scalarset(port_count);
  set_id: scalarset(set_count);
  way_id: 0..way_count - 1;
  upper_way: 1..way_count - 1;
  way_search: -1..way_count - 1;
  half_id: 0..1;
  key_id: scalarset(key_count);
  fingerprint: 0..1;
  tick_value: 0..last_tick;
  judge_tick: -1..last_tick;
  head_id: 0..head_ways - 1;
  head_search: -1..head_ways - 1;
  line_id: 0..line_ways - 1;
  line_search: -1..line_ways - 1;
  sequence: 0..request_limit - 1;
  request_count: 0..request_limit;
  waiter_index: 0..waiter_depth - 1;
  waiter_count: 0..waiter_depth;
  queue_index: 0..1;
  queue_count: 0..2;
  expiry_count: 0..way_count;
  surplus_count: -(set_count * way_count * request_limit)..set_count * way_count * (visit_limit + port_count * request_limit);

  context_state: enum { free, open, complete, dropped, expired };
  outcome: enum { accepts, completes, rejects };
  reason: enum { pass_fragment, rejected, expired_reason, datagram_dropped, table_full };

  -- table contents: way 0 and the directory in the head half, the other
  -- ways' keys and ticks in their own records, bodies only as versions
  directory_entry: record
    fingerprint: fingerprint;
    state: context_state;
    created: tick_value;
  end;

  head_half: record
    state: context_state;
    key: key_id;
    created: tick_value;
    directory: array [upper_way] of directory_entry;
  end;

  upper_half: record
    key: key_id;
    created: tick_value;
  end;

  table_set: record
    head: head_half;
    upper: array [upper_way] of upper_half;
    defined: array [way_id] of array [half_id] of boolean;
  end;

  context: record
    state: context_state;
    key: key_id;
    created: tick_value;
  end;

  way_view: record
    stored: context_state;
    effective: context_state;
    age: tick_value;
  end;
  set_view: array [way_id] of way_view;

  source_kind: enum { port_source, scanner_source };
  operation: record
    source: source_kind;
    port: port_id;
    sequence: sequence;
    set: set_id;
    key: key_id;
    outcome: outcome;
    stamp: tick_value;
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
    held: array [half_id] of boolean;
    data: array [half_id] of boolean;
  end;

  phase: enum { unused, head_filling, line_filling, replaying };
  miss_entry: record
    phase: phase;
    head: head_id;
    pinned: boolean;
    line: line_id;
    differs: array [upper_way] of boolean;
    waiter: array [waiter_index] of operation;
    waiters: waiter_count;
    marked: boolean;
  end;

  command_kind: enum { fill, writeback };
  command: record
    kind: command_kind;
    set: set_id;
    way: way_id;
    halves: array [half_id] of boolean;
    data: array [half_id] of boolean;
  end;

  service: enum { served, waiting, refused };
  turn_kind: enum { no_turn, port_turn, scanner_turn, replay_turn };

var
  tick: tick_value;
  tracking: boolean;
  resets: 0..reset_limit;
  restarts: 0..restart_limit;
  restarting: boolean;
  zeroing: array [set_id] of boolean;

  ports: array [port_id] of record
    issued: request_count;
    offered: boolean;
    request: operation;
    given: array [sequence] of boolean;
    marked: boolean;
  end;

  scanner: record
    issued: 0..visit_limit;
    offered: boolean;
    visit: operation;
    marked: boolean;
  end;

  -- the turn among refused sources, with what its holder lacked; kept and
  -- the shortages are set and cleared within one decision
  turn: turn_kind;
  turn_port: port_id;
  turn_set: set_id;
  lack_commands: boolean;
  lack_entry: boolean;
  kept: boolean;
  short_commands: boolean;
  short_entry: boolean;

  heads: array [head_id] of head_entry;
  head_pointer: head_id;
  lines: array [line_id] of line_entry;
  line_pointer: line_id;
  entries: array [set_id] of miss_entry;

  queue: array [queue_index] of command;
  queued: queue_count;
  returned: record
    valid: boolean;
    command: command;
  end;

  memory: array [set_id] of array [way_id] of array [half_id] of boolean;

  -- the table as the last writes left it
  table: array [set_id] of table_set;

  -- reference state, not hardware: a plain table that no visit touches
  shadow: array [set_id] of array [way_id] of context;
  surplus: surplus_count;
  hidden: 0..set_count * way_count * (reset_limit + restart_limit);
  next_sequence: array [port_id] of array [set_id] of request_count;

-- rules

-- every key of a set has one fingerprint, as with a forced fingerprint
function fingerprint_of(k: key_id): fingerprint;
begin
  return 0;
end;

function age(now: judge_tick; created: tick_value): tick_value;
begin
  if now > created then
    return now - created;
  endif;
  return 0;
end;

procedure view_way(var v: way_view; stored: context_state; created: tick_value;
                   now: judge_tick);
begin
  v.stored := stored;
  v.effective := stored;
  if stored = free then
    undefine v.age;
    return;
  endif;
  v.age := age(now, created);
  if v.effective = open & v.age >= timeout then
    v.effective := expired;
  endif;
  if v.age >= 2 * timeout then
    v.effective := free;
  endif;
end;

function keyed(e: context_state): boolean;
begin
  return e = open | e = expired | e = dropped;
end;

function older(v: set_view; w: way_id; taken: way_search): boolean;
begin
  if taken < 0 then
    return true;
  endif;
  return v[w].age > v[taken].age;
end;

procedure choose_way(v: set_view; var taken: way_search; var eviction: boolean;
                     var takeover: boolean);
begin
  taken := -1;
  eviction := false;
  takeover := false;

  for w: way_id do
    if taken < 0 & v[w].effective = free then
      taken := w;
    endif;
  endfor;
  if taken >= 0 then
    return;
  endif;

  for w: way_id do
    if (v[w].effective = expired | (v[w].effective = dropped & v[w].age >= timeout))
       & older(v, w, taken) then
      taken := w;
    endif;
  endfor;
  if taken >= 0 then
    return;
  endif;

  for w: way_id do
    if v[w].effective = complete & older(v, w, taken) then
      taken := w;
    endif;
  endfor;
  if taken >= 0 then
    takeover := true;
    return;
  endif;

  if evict_policy then
    for w: way_id do
      if older(v, w, taken) then
        taken := w;
      endif;
    endfor;
    eviction := true;
  endif;
end;

procedure apply_outcome(o: outcome; fresh: boolean; var state: context_state;
                        var verdict: reason);
begin
  switch o
  case accepts:
    verdict := pass_fragment;
  case completes:
    verdict := pass_fragment;
    if !fresh then
      state := complete;
    endif;
  case rejects:
    verdict := rejected;
    state := dropped;
  endswitch;
end;

-- reference: the rules on a plain table

procedure shadow_frame(r: operation; var verdict: reason; var expiry: boolean;
                       var eviction: boolean; var takeover: boolean);
var
  v: set_view;
  m: way_search;
  state: context_state;
begin
  expiry := false;
  eviction := false;
  takeover := false;
  for w: way_id do
    view_way(v[w], shadow[r.set][w].state, shadow[r.set][w].created, r.stamp);
  endfor;

  m := -1;
  for w: way_id do
    if m < 0 & keyed(v[w].effective) & shadow[r.set][w].key = r.key then
      m := w;
    endif;
  endfor;

  if m >= 0 then
    switch v[m].effective
    case open:
      state := open;
      apply_outcome(r.outcome, false, state, verdict);
      shadow[r.set][m].state := state;
    case expired:
      verdict := expired_reason;
      if v[m].stored = open then
        shadow[r.set][m].state := expired;
        expiry := true;
      endif;
    case dropped:
      verdict := datagram_dropped;
    endswitch;
    return;
  endif;

  choose_way(v, m, eviction, takeover);
  if m < 0 then
    verdict := table_full;
    return;
  endif;
  expiry := v[m].stored = open & v[m].age >= timeout;
  state := open;
  apply_outcome(r.outcome, true, state, verdict);
  shadow[r.set][m].state := state;
  shadow[r.set][m].key := r.key;
  shadow[r.set][m].created := r.stamp;
end;

-- copies

function head_of(s: set_id): head_search;
begin
  for h: head_id do
    if heads[h].valid & heads[h].set = s then
      return h;
    endif;
  endfor;
  return -1;
end;

function line_of(s: set_id; w: way_id): line_search;
begin
  for l: line_id do
    if lines[l].valid & lines[l].set = s & lines[l].way = w then
      return l;
    endif;
  endfor;
  return -1;
end;

function head_pinned(h: head_id): boolean;
begin
  return exists s: set_id do
    entries[s].phase != unused & entries[s].head = h
  endexists;
end;

function line_pinned(l: line_id): boolean;
begin
  return exists s: set_id do
    entries[s].phase != unused & entries[s].pinned & entries[s].line = l
  endexists;
end;

function head_installed(h: head_id): boolean;
begin
  return heads[h].valid
    & !(entries[heads[h].set].phase = head_filling & entries[heads[h].set].head = h);
end;

function line_installed(l: line_id): boolean;
begin
  return lines[l].valid
    & !(entries[lines[l].set].phase = line_filling & entries[lines[l].set].pinned
        & entries[lines[l].set].line = l);
end;

function backing_current(s: set_id; w: way_id; h: half_id): boolean;
var latest: -1..1;
begin
  latest := -1;
  for i: queue_index do
    if i < queued & queue[i].kind = writeback & queue[i].set = s & queue[i].way = w
       & queue[i].halves[h] then
      latest := i;
    endif;
  endfor;
  if latest >= 0 then
    return queue[latest].data[h];
  endif;
  return memory[s][w][h];
end;

function cached_copies(s: set_id; w: way_id; h: half_id): 0..head_ways + line_ways;
var copies: 0..head_ways + line_ways;
begin
  copies := 0;
  if w = 0 & h = 1 then
    for i: head_id do
      if heads[i].valid & heads[i].set = s then
        copies := copies + 1;
      endif;
    endfor;
  endif;
  for l: line_id do
    if lines[l].valid & lines[l].set = s & lines[l].way = w & lines[l].held[h] then
      copies := copies + 1;
    endif;
  endfor;
  return copies;
end;

function authority_current(s: set_id; w: way_id; h: half_id): boolean;
begin
  if w = 0 & h = 1 then
    for i: head_id do
      if heads[i].valid & heads[i].set = s & head_installed(i) then
        return heads[i].data;
      endif;
    endfor;
  endif;
  for l: line_id do
    if lines[l].valid & lines[l].set = s & lines[l].way = w & lines[l].held[h]
       & line_installed(l) then
      return lines[l].data[h];
    endif;
  endfor;
  return backing_current(s, w, h);
end;

procedure make_stale(s: set_id; w: way_id; h: half_id);
begin
  memory[s][w][h] := false;
  for i: queue_index do
    if i < queued & queue[i].kind = writeback & queue[i].set = s & queue[i].way = w
       & queue[i].halves[h] then
      queue[i].data[h] := false;
    endif;
  endfor;
  if returned.valid & returned.command.set = s & returned.command.way = w
     & returned.command.halves[h] then
    returned.command.data[h] := false;
  endif;
  if w = 0 & h = 1 then
    for i: head_id do
      if heads[i].valid & heads[i].set = s then
        heads[i].data := false;
      endif;
    endfor;
  endif;
  for l: line_id do
    if lines[l].valid & lines[l].set = s & lines[l].way = w & lines[l].held[h] then
      lines[l].data[h] := false;
    endif;
  endfor;
end;

procedure write_head(s: set_id);
var h: head_search;
begin
  h := head_of(s);
  make_stale(s, 0, 1);
  heads[h].data := true;
  heads[h].dirty := true;
end;

procedure write_line(l: line_id);
begin
  for h: half_id do
    if lines[l].held[h] then
      make_stale(lines[l].set, lines[l].way, h);
      lines[l].data[h] := true;
      table[lines[l].set].defined[lines[l].way][h] := true;
    endif;
  endfor;
  lines[l].dirty := true;
end;

procedure read_head(s: set_id);
var h: head_search;
begin
  h := head_of(s);
  assert h >= 0 & head_installed(h) "operation without its head";
  assert heads[h].data "operation applied to a stale record";
end;

procedure read_line(l: line_id; h: half_id);
begin
  assert line_installed(l) "operation used a line that is filling";
  assert table[lines[l].set].defined[lines[l].way][h]
    "record read before it was written";
  assert lines[l].data[h] "operation applied to a stale record";
end;

procedure undefine_way(s: set_id; w: way_id);
begin
  if w = 0 then
    undefine table[s].head.key;
    undefine table[s].head.created;
  else
    undefine table[s].head.directory[w].fingerprint;
    undefine table[s].head.directory[w].created;
    undefine table[s].upper[w];
    table[s].defined[w][1] := false;
  endif;
  table[s].defined[w][0] := false;
end;

-- commands

function fill_room(): boolean;
begin
  return queued < 2 & !returned.valid & !(kept & lack_commands)
    & !exists i: queue_index do i < queued & queue[i].kind = fill endexists;
end;

function writeback_room(): boolean;
begin
  return queued < 2 & !(kept & lack_commands)
    & !exists i: queue_index do i < queued & queue[i].kind = writeback endexists;
end;

procedure push(kind: command_kind; s: set_id; w: way_id; half_zero: boolean;
               half_one: boolean);
begin
  queue[queued].kind := kind;
  queue[queued].set := s;
  queue[queued].way := w;
  queue[queued].halves[0] := half_zero;
  queue[queued].halves[1] := half_one;
  undefine queue[queued].data;
  queued := queued + 1;
end;

-- victims: the first invalid way, else the unpinned way after the pointer

function head_victim(): head_search;
var h: head_id;
begin
  for i: head_id do
    if !heads[i].valid then
      return i;
    endif;
  endfor;
  for step := 1 to head_ways do
    h := (head_pointer + step) % head_ways;
    if !head_pinned(h) then
      return h;
    endif;
  endfor;
  return -1;
end;

function line_victim(): line_search;
var l: line_id;
begin
  for i: line_id do
    if !lines[i].valid then
      return i;
    endif;
  endfor;
  for step := 1 to line_ways do
    l := (line_pointer + step) % line_ways;
    if !line_pinned(l) then
      return l;
    endif;
  endfor;
  return -1;
end;

function line_room(fills: boolean): boolean;
var l: line_search;
begin
  l := line_victim();
  if l < 0 then
    return false;
  endif;
  if fills & !fill_room() then
    return false;
  endif;
  if lines[l].valid & lines[l].dirty & !writeback_room() then
    return false;
  endif;
  return true;
end;

-- a line that can be taken but not with its commands is short of commands
procedure note_line_shortage(fills: boolean);
var l: line_search;
begin
  l := line_victim();
  if l >= 0 then
    if (fills & !fill_room()) | (lines[l].valid & lines[l].dirty & !writeback_room()) then
      short_commands := true;
    endif;
  endif;
end;

-- takes a line for way w of set s, writing back a dirty victim
procedure take_line(s: set_id; w: way_id; var l: line_search);
begin
  l := line_victim();
  if lines[l].valid then
    if lines[l].dirty then
      cover "a dirty line written back" true;
      push(writeback, lines[l].set, lines[l].way, lines[l].held[0], lines[l].held[1]);
      queue[queued - 1].data := lines[l].data;
    endif;
    line_pointer := l;
  endif;
  lines[l].valid := true;
  lines[l].dirty := false;
  lines[l].set := s;
  lines[l].way := w;
  lines[l].held[0] := true;
  lines[l].held[1] := w != 0;
  undefine lines[l].data;
end;

procedure new_entry(s: set_id; r: operation);
begin
  entries[s].phase := head_filling;
  undefine entries[s].head;
  entries[s].pinned := false;
  undefine entries[s].line;
  for w: upper_way do
    entries[s].differs[w] := false;
  endfor;
  undefine entries[s].waiter;
  entries[s].waiter[0] := r;
  entries[s].waiters := 1;
  entries[s].marked := false;
end;

function entries_in_use(): 0..set_count;
var n: 0..set_count;
begin
  n := 0;
  for s: set_id do
    if entries[s].phase != unused then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- a new miss status entry, counting one kept for the turn holder
function entry_free(): boolean;
begin
  if kept & lack_entry then
    return entries_in_use() + 1 < entry_count;
  endif;
  return entries_in_use() < entry_count;
end;

-- verdicts

procedure give_verdict(p: port_id; q: sequence);
begin
  if ports[p].given[q] then
    error "second verdict for one frame";
  endif;
  ports[p].given[q] := true;
end;

procedure commit_frame(r: operation; verdict: reason; expiry: boolean;
                       eviction: boolean; takeover: boolean);
var
  shadow_verdict: reason;
  shadow_expiry: boolean;
  shadow_eviction: boolean;
  shadow_takeover: boolean;
begin
  assert r.sequence >= next_sequence[r.port][r.set]
    "frames of one port applied out of order";
  next_sequence[r.port][r.set] := r.sequence + 1;

  shadow_frame(r, shadow_verdict, shadow_expiry, shadow_eviction, shadow_takeover);
  assert verdict = shadow_verdict "verdict depends on scanner timing";
  cover "an expired verdict" verdict = expired_reason;
  cover "a table full verdict" verdict = table_full;
  cover "a takeover" takeover;
  cover "an eviction" eviction;
  assert eviction = shadow_eviction & takeover = shadow_takeover
    "event depends on scanner timing";
  if expiry then
    surplus := surplus + 1;
  endif;
  if shadow_expiry then
    surplus := surplus - 1;
  endif;
  give_verdict(r.port, r.sequence);
end;

-- a visit reads and writes the head half only

procedure visit(r: operation);
var
  v: way_view;
  changed: boolean;
  counted: expiry_count;
  now: judge_tick;
begin
  read_head(r.set);
  now := r.stamp - scan_lag;
  changed := false;
  counted := 0;
  for w: way_id do
    if w = 0 then
      view_way(v, table[r.set].head.state, table[r.set].head.created, now);
    else
      view_way(v, table[r.set].head.directory[w].state,
               table[r.set].head.directory[w].created, now);
    endif;
    if v.stored != free then
      if v.stored = open & v.age >= timeout then
        counted := counted + 1;
      endif;
      if v.stored = open & v.effective != open then
        changed := true;
        if w = 0 then
          table[r.set].head.state := expired;
        else
          table[r.set].head.directory[w].state := expired;
        endif;
      endif;
      if v.effective = free then
        changed := true;
        if w = 0 then
          table[r.set].head.state := free;
        else
          table[r.set].head.directory[w].state := free;
        endif;
        undefine_way(r.set, w);
      endif;
    endif;
  endfor;
  cover "a visit counts an expiry" counted > 0;
  surplus := surplus + counted;
  if changed then
    write_head(r.set);
  endif;
end;

-- a frame with its head resident: served, waiting for a line fill, or
-- refused with nothing changed but the ways whose key was found to differ

procedure frame(r: operation; replay: boolean; var result: service);
var
  v: set_view;
  m: way_search;
  check: way_search;
  l: line_search;
  differs: array [upper_way] of boolean;
  verdict: reason;
  state: context_state;
  expiry: boolean;
  eviction: boolean;
  takeover: boolean;
  s: set_id;
begin
  s := r.set;
  read_head(s);
  result := served;
  expiry := false;
  eviction := false;
  takeover := false;
  if replay then
    differs := entries[s].differs;
  else
    for w: upper_way do
      differs[w] := false;
    endfor;
  endif;

  view_way(v[0], table[s].head.state, table[s].head.created, r.stamp);
  for w: upper_way do
    view_way(v[w], table[s].head.directory[w].state,
             table[s].head.directory[w].created, r.stamp);
  endfor;

  -- match: way 0 by its key, the others by fingerprint then key
  m := -1;
  check := -1;
  if keyed(v[0].effective) & table[s].head.key = r.key then
    m := 0;
  endif;
  for w: upper_way do
    if m < 0 & check < 0 & keyed(v[w].effective) & !differs[w]
       & table[s].head.directory[w].fingerprint = fingerprint_of(r.key) then
      l := line_of(s, w);
      if l >= 0 then
        read_line(l, 1);
        if table[s].upper[w].key = r.key then
          m := w;
        else
          differs[w] := true;
          cover "a candidate key differs" true;
        endif;
      else
        check := w;
      endif;
    endif;
  endfor;

  -- an applied fragment needs the matched way's record
  if m >= 0 & v[m].effective = open & line_of(s, m) < 0 then
    check := m;
  endif;

  if check >= 0 then
    if !line_room(true) | (!replay & !entry_free()) then
      result := refused;
      note_line_shortage(true);
      short_entry := !replay & !entry_free();
    else
      result := waiting;
      cover "a waiter waits for a second fill" replay;
      if !replay then
        new_entry(s, r);
        entries[s].head := head_of(s);
      endif;
      take_line(s, check, l);
      push(fill, s, check, true, check != 0);
      entries[s].phase := line_filling;
      entries[s].pinned := true;
      entries[s].line := l;
    endif;
    if replay then
      entries[s].differs := differs;
    endif;
    return;
  endif;

  if m >= 0 then
    switch v[m].effective
    case open:
      l := line_of(s, m);
      read_line(l, 0);
      if m != 0 then
        read_line(l, 1);
      endif;
      state := open;
      apply_outcome(r.outcome, false, state, verdict);
      write_line(l);
      if state != open then
        if m = 0 then
          table[s].head.state := state;
        else
          table[s].head.directory[m].state := state;
        endif;
        write_head(s);
      endif;
    case expired:
      verdict := expired_reason;
      if v[m].stored = open then
        expiry := true;
        if m = 0 then
          table[s].head.state := expired;
        else
          table[s].head.directory[m].state := expired;
        endif;
        write_head(s);
      endif;
    case dropped:
      verdict := datagram_dropped;
    endswitch;
  else
    choose_way(v, m, eviction, takeover);
    if m < 0 then
      verdict := table_full;
    else
      -- a new record is written whole without any read
      l := line_of(s, m);
      if l < 0 & !line_room(false) then
        result := refused;
        note_line_shortage(false);
        if replay then
          entries[s].differs := differs;
        endif;
        return;
      endif;
      if l < 0 then
        take_line(s, m, l);
      endif;
      expiry := v[m].stored = open & v[m].age >= timeout;
      state := open;
      apply_outcome(r.outcome, true, state, verdict);
      if m = 0 then
        table[s].head.state := state;
        table[s].head.key := r.key;
        table[s].head.created := r.stamp;
      else
        table[s].head.directory[m].fingerprint := fingerprint_of(r.key);
        table[s].head.directory[m].state := state;
        table[s].head.directory[m].created := r.stamp;
        table[s].upper[m].key := r.key;
        table[s].upper[m].created := r.stamp;
      endif;
      write_line(l);
      write_head(s);
    endif;
  endif;

  commit_frame(r, verdict, expiry, eviction, takeover);
end;

procedure serve(r: operation; replay: boolean; var result: service);
begin
  if r.source = scanner_source then
    visit(r);
    result := served;
  else
    frame(r, replay, result);
  endif;
end;

-- bank

procedure offer(r: operation; var accepted: boolean);
var
  h: head_search;
  result: service;
begin
  accepted := true;

  -- a busy set takes every request into its queue
  if entries[r.set].phase != unused then
    if entries[r.set].waiters = waiter_depth then
      accepted := false;
    else
      entries[r.set].waiter[entries[r.set].waiters] := r;
      entries[r.set].waiters := entries[r.set].waiters + 1;
    endif;
    return;
  endif;

  if head_of(r.set) >= 0 then
    serve(r, false, result);
    accepted := result != refused;
    return;
  endif;

  -- head miss
  h := head_victim();
  if h < 0 then
    accepted := false;
    return;
  endif;
  short_commands := !fill_room() | (heads[h].valid & heads[h].dirty & !writeback_room());
  short_entry := !entry_free();
  if short_commands | short_entry then
    accepted := false;
    return;
  endif;
  if heads[h].valid then
    if heads[h].dirty then
      cover "a dirty head written back" true;
      push(writeback, heads[h].set, 0, false, true);
      queue[queued - 1].data[1] := heads[h].data;
    endif;
    head_pointer := h;
  endif;
  heads[h].valid := true;
  heads[h].dirty := false;
  heads[h].set := r.set;
  undefine heads[h].data;
  push(fill, r.set, 0, false, true);
  new_entry(r.set, r);
  entries[r.set].head := h;
end;

procedure pop(s: set_id);
begin
  for i: waiter_index do
    if i < entries[s].waiters - 1 then
      entries[s].waiter[i] := entries[s].waiter[i + 1];
    endif;
  endfor;
  undefine entries[s].waiter[entries[s].waiters - 1];
  entries[s].waiters := entries[s].waiters - 1;
  for w: upper_way do
    entries[s].differs[w] := false;
  endfor;
  if entries[s].waiters = 0 then
    undefine entries[s];
    entries[s].phase := unused;
    entries[s].waiters := 0;
    entries[s].marked := false;
  endif;
end;

procedure clear_order();
begin
  for p: port_id do
    ports[p].marked := false;
  endfor;
  scanner.marked := false;
  turn := no_turn;
  undefine turn_port;
  undefine turn_set;
  lack_commands := false;
  lack_entry := false;
  kept := false;
  short_commands := false;
  short_entry := false;
end;

-- heads, lines and miss status entries, without writeback
procedure drop_copies();
begin
  for h: head_id do
    undefine heads[h];
    heads[h].valid := false;
  endfor;
  for l: line_id do
    undefine lines[l];
    lines[l].valid := false;
  endfor;
  for s: set_id do
    undefine entries[s];
    entries[s].phase := unused;
    entries[s].waiters := 0;
    entries[s].marked := false;
  endfor;
  clear_order();
end;

procedure clear_cache();
begin
  drop_copies();
  undefine queue;
  queued := 0;
  returned.valid := false;
  undefine returned.command;
end;

-- the table clear writes a zero head half to every set and nothing else
procedure clear_table();
begin
  for s: set_id do
    undefine table[s];
    table[s].head.state := free;
    for w: upper_way do
      table[s].head.directory[w].state := free;
    endfor;
    for w: way_id do
      for h: half_id do
        table[s].defined[w][h] := w = 0 & h = 1;
      endfor;
    endfor;
    memory[s][0][1] := true;
    for w: way_id do
      undefine shadow[s][w];
      shadow[s][w].state := free;
    endfor;
  endfor;
end;

procedure initialize();
begin
  tick := 0;
  tracking := true;
  resets := 0;
  restarts := 0;
  restarting := false;
  for s: set_id do
    zeroing[s] := false;
  endfor;
  for p: port_id do
    ports[p].issued := 0;
    ports[p].offered := false;
    undefine ports[p].request;
    for q: sequence do
      ports[p].given[q] := false;
    endfor;
    for s: set_id do
      next_sequence[p][s] := 0;
    endfor;
    ports[p].marked := false;
  endfor;
  scanner.issued := 0;
  scanner.offered := false;
  undefine scanner.visit;
  clear_cache();
  head_pointer := head_ways - 1;
  line_pointer := line_ways - 1;
  for s: set_id do
    for w: way_id do
      for h: half_id do
        memory[s][w][h] := false;
      endfor;
    endfor;
  endfor;
  clear_table();
  surplus := 0;
  hidden := 0;
end;

startstate "tracking, table clear"
begin
  initialize();
endstartstate;

-- ports

ruleset p: port_id; s: set_id; k: key_id; o: outcome do
  rule "port issues frame"
    !ports[p].offered & ports[p].issued < request_limit
  ==>
  begin
    if tracking then
      ports[p].request.source := port_source;
      ports[p].request.port := p;
      ports[p].request.sequence := ports[p].issued;
      ports[p].request.set := s;
      ports[p].request.key := k;
      ports[p].request.outcome := o;
      ports[p].request.stamp := tick;
      ports[p].offered := true;
    else
      give_verdict(p, ports[p].issued);
    endif;
    ports[p].issued := ports[p].issued + 1;
  endrule;
endruleset;

-- refusal order: a refused source is marked until it is accepted, and while
-- any source is marked no unmarked request is taken. The turn passes to one
-- marked source at a time, and every other decision counts what the holder
-- lacked as taken.

function any_marked(): boolean;
begin
  return scanner.marked
    | (exists p: port_id do ports[p].marked endexists)
    | exists s: set_id do entries[s].phase != unused & entries[s].marked endexists;
end;

-- the turn passes before the next decision
function decision_allowed(marked: boolean): boolean;
begin
  if !ordered then
    return true;
  endif;
  if turn = no_turn & any_marked() then
    return false;
  endif;
  return marked | !any_marked();
end;

procedure begin_decision(holder: boolean);
begin
  kept := turn != no_turn & !holder;
  short_commands := false;
  short_entry := false;
end;

procedure end_decision(holder: boolean; refused: boolean);
begin
  if holder then
    if refused then
      lack_commands := short_commands;
      lack_entry := short_entry;
    else
      turn := no_turn;
      undefine turn_port;
      undefine turn_set;
      lack_commands := false;
      lack_entry := false;
    endif;
  endif;
  kept := false;
  short_commands := false;
  short_entry := false;
end;

ruleset p: port_id do
  rule "turn passes to a port"
    turn = no_turn & ports[p].marked
  ==>
  begin
    turn := port_turn;
    turn_port := p;
  endrule;
endruleset;

rule "turn passes to the scanner"
  turn = no_turn & scanner.marked
==>
begin
  turn := scanner_turn;
endrule;

ruleset s: set_id do
  rule "turn passes to a replay"
    turn = no_turn & entries[s].phase != unused & entries[s].marked
  ==>
  begin
    turn := replay_turn;
    turn_set := s;
  endrule;
endruleset;

-- a refusal leaves the request at the head of its queue, so once the source
-- is marked it is a transition back to the same state, and a deadlock shows
-- up as a state in which every enabled rule is a refusal
ruleset p: port_id do
  rule "bank takes frame request"
    ports[p].offered & decision_allowed(ports[p].marked)
  ==>
  var
    accepted: boolean;
    holder: boolean;
  begin
    if tracking then
      holder := false;
      if turn = port_turn then
        holder := turn_port = p;
      endif;
      begin_decision(holder);
      offer(ports[p].request, accepted);
      ports[p].marked := ordered & !accepted;
      if ports[p].marked & turn = no_turn then
        turn := port_turn;
        turn_port := p;
        holder := true;
      endif;
      end_decision(holder, !accepted);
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

ruleset s: set_id do
  rule "scanner issues visit"
    tracking & !scanner.offered & scanner.issued < visit_limit
  ==>
  begin
    scanner.visit.source := scanner_source;
    undefine scanner.visit.port;
    undefine scanner.visit.sequence;
    scanner.visit.set := s;
    undefine scanner.visit.key;
    undefine scanner.visit.outcome;
    scanner.visit.stamp := tick;
    scanner.offered := true;
    scanner.issued := scanner.issued + 1;
  endrule;
endruleset;

rule "bank takes scanner visit"
  scanner.offered & decision_allowed(scanner.marked)
==>
var
  accepted: boolean;
  holder: boolean;
begin
  if !tracking then
    error "visit offered during the table clear";
  endif;
  holder := turn = scanner_turn;
  begin_decision(holder);
  offer(scanner.visit, accepted);
  scanner.marked := ordered & !accepted;
  if scanner.marked & turn = no_turn then
    turn := scanner_turn;
    holder := true;
  endif;
  end_decision(holder, !accepted);
  if accepted then
    scanner.offered := false;
    undefine scanner.visit;
  endif;
endrule;

-- fill return and replay

rule "bank takes fill return"
  returned.valid
==>
var
  c: command;
  s: set_id;
begin
  c := returned.command;
  s := c.set;
  for h: half_id do
    if c.halves[h] & table[s].defined[c.way][h] then
      assert c.data[h] "fill returned a stale record";
    endif;
  endfor;

  switch entries[s].phase
  case head_filling:
    if c.way != 0 | c.halves[0] | !c.halves[1] then
      error "head fill of the wrong halves";
    endif;
    heads[entries[s].head].data := c.data[1];
  case line_filling:
    if !entries[s].pinned | lines[entries[s].line].way != c.way then
      error "line fill for a line that is not filling";
    endif;
    for h: half_id do
      if c.halves[h] != lines[entries[s].line].held[h] then
        error "line fill of the wrong halves";
      endif;
    endfor;
    lines[entries[s].line].data := c.data;
  else
    error "fill return for a set that is not filling";
  endswitch;

  entries[s].phase := replaying;
  returned.valid := false;
  undefine returned.command;
endrule;

ruleset s: set_id do
  rule "bank replays waiter"
    entries[s].phase = replaying & !(turn = no_turn & any_marked())
  ==>
  var
    result: service;
    holder: boolean;
  begin
    if entries[s].waiters = 0 then
      error "replaying set without waiters";
    endif;
    holder := false;
    if turn = replay_turn then
      holder := turn_set = s;
    endif;
    begin_decision(holder);
    -- the pinned line is used by this replay, or not at all
    entries[s].pinned := false;
    undefine entries[s].line;
    serve(entries[s].waiter[0], true, result);
    cover "a replay refused" result = refused;
    if result = served then
      pop(s);
    endif;
    if entries[s].phase != unused then
      entries[s].marked := ordered & result = refused;
      if entries[s].marked & turn = no_turn then
        cover "the turn held by a replay" true;
        turn := replay_turn;
        turn_set := s;
        holder := true;
      endif;
    endif;
    end_decision(holder, result = refused);
  endrule;
endruleset;

procedure execute(i: queue_index);
var c: command;
begin
  c := queue[i];
  if i = 0 then
    queue[0] := queue[1];
  endif;
  undefine queue[queued - 1];
  queued := queued - 1;

  switch c.kind
  case writeback:
    for h: half_id do
      if c.halves[h] then
        memory[c.set][c.way][h] := c.data[h];
      endif;
    endfor;
  case fill:
    if returned.valid then
      error "fill issued while another is in flight";
    endif;
    returned.valid := true;
    returned.command := c;
    for h: half_id do
      if c.halves[h] then
        returned.command.data[h] := memory[c.set][c.way][h];
      endif;
    endfor;
  endswitch;
end;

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
var v: way_view;
begin
  for s: set_id do
    for i: waiter_index do
      if i < entries[s].waiters & entries[s].waiter[i].source = port_source then
        give_verdict(entries[s].waiter[i].port, entries[s].waiter[i].sequence);
      endif;
    endfor;
  endfor;
  clear_cache();
  scanner.offered := false;
  undefine scanner.visit;

  -- open contexts that a visit may already have counted
  for s: set_id do
    for w: way_id do
      view_way(v, shadow[s][w].state, shadow[s][w].created, tick - 1);
      if v.stored = open & v.age >= timeout then
        hidden := hidden + 1;
      endif;
    endfor;
  endfor;

  tracking := false;
  resets := resets + 1;
endrule;

rule "table clear"
  !tracking & !restarting
==>
begin
  clear_table();
  tracking := true;
endrule;

-- tracking enabled again: the bank drops its copies and waiters as on a
-- channel reset and discards the fills still to return, but the writebacks
-- already queued stay and run before the zero head writes
rule "tracking enabled"
  tracking & restarts < restart_limit
==>
var
  v: way_view;
  n: queue_count;
begin
  for s: set_id do
    for i: waiter_index do
      if i < entries[s].waiters & entries[s].waiter[i].source = port_source then
        give_verdict(entries[s].waiter[i].port, entries[s].waiter[i].sequence);
      endif;
    endfor;
  endfor;
  drop_copies();
  scanner.offered := false;
  undefine scanner.visit;
  returned.valid := false;
  undefine returned.command;
  n := 0;
  for i: queue_index do
    if i < queued then
      if queue[i].kind = writeback then
        queue[n] := queue[i];
        n := n + 1;
      endif;
    endif;
  endfor;
  for i: queue_index do
    if i >= n then
      undefine queue[i];
    endif;
  endfor;
  queued := n;
  cover "a writeback queued before a clear" queued > 0;
  cover "a head writeback queued before a clear" queued > 0 & queue[0].halves[1] & queue[0].way = 0;

  for s: set_id do
    for w: way_id do
      view_way(v, shadow[s][w].state, shadow[s][w].created, tick - 1);
      if v.stored = open & v.age >= timeout then
        hidden := hidden + 1;
      endif;
    endfor;
  endfor;

  -- the zero write of each set becomes its head half's last write
  clear_table();
  for s: set_id do
    memory[s][0][1] := false;
    zeroing[s] := true;
  endfor;
  for i: queue_index do
    if i < queued & queue[i].way = 0 & queue[i].halves[1] then
      queue[i].data[1] := false;
    endif;
  endfor;

  tracking := false;
  restarting := true;
  restarts := restarts + 1;
endrule;

ruleset s: set_id do
  rule "zero head write"
    restarting & queued = 0 & zeroing[s]
  ==>
  begin
    memory[s][0][1] := true;
    zeroing[s] := false;
  endrule;
endruleset;

rule "clear ends"
  restarting & queued = 0 & forall s: set_id do !zeroing[s] endforall
==>
begin
  restarting := false;
  tracking := true;
endrule;

-- end of a run

function all_sets_wait(): boolean;
begin
  return forall s: set_id do entries[s].phase != unused endforall;
end;

function finished(): boolean;
begin
  return tracking
    & !scanner.offered
    & queued = 0
    & !returned.valid
    & (forall s: set_id do entries[s].phase = unused endforall)
    & forall p: port_id do
        ports[p].issued = request_limit & !ports[p].offered
      endforall;
end;

-- restart so that a finished run is not taken for a deadlock
rule "run ends"
  finished()
==>
var
  opened: -(set_count * way_count)..set_count * way_count;
begin
  for p: port_id do
    for q: sequence do
      assert ports[p].given[q] "frame left without a verdict";
    endfor;
  endfor;

  -- an open context is counted once a visit passes it after the timeout
  opened := 0;
  for s: set_id do
    if table[s].head.state = open then
      opened := opened + 1;
    endif;
    for w: upper_way do
      if table[s].head.directory[w].state = open then
        opened := opened + 1;
      endif;
    endfor;
    for w: way_id do
      if shadow[s][w].state = open then
        opened := opened - 1;
      endif;
    endfor;
  endfor;
  assert surplus + opened >= 0 & surplus + opened <= hidden
    "expiry count depends on scanner timing";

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

-- a reset loses the table by design, and the clear rebuilds it
invariant "the authoritative copy holds the last write"
  tracking -> forall s: set_id do
    forall w: way_id do
      forall h: half_id do
        table[s].defined[w][h] -> authority_current(s, w, h)
      endforall
    endforall
  endforall;

invariant "a clean copy matches its backing copy"
  (forall h: head_id do
     heads[h].valid & !heads[h].dirty & head_installed(h)
       -> backing_current(heads[h].set, 0, 1)
   endforall)
  & forall l: line_id do
      forall h: half_id do
        lines[l].valid & !lines[l].dirty & line_installed(l) & lines[l].held[h]
          & table[lines[l].set].defined[lines[l].way][h]
          -> backing_current(lines[l].set, lines[l].way, h)
      endforall
    endforall;

invariant "the directory agrees with the records"
  tracking -> forall s: set_id do
    forall w: upper_way do
      table[s].head.directory[w].state != free
        -> table[s].defined[w][1]
           & fingerprint_of(table[s].upper[w].key) = table[s].head.directory[w].fingerprint
           & table[s].upper[w].created = table[s].head.directory[w].created
    endforall
  endforall;

invariant "a pinned head and line belong to their set"
  forall s: set_id do
    entries[s].phase != unused
      -> heads[entries[s].head].valid & heads[entries[s].head].set = s
         & (entries[s].pinned -> lines[entries[s].line].valid
                                 & lines[entries[s].line].set = s)
  endforall;

cover "every set waits at once" all_sets_wait();

liveness "every run can end"
  finished();
