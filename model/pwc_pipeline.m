const
  HOSTS: 2;
  SETS: 1;
  WAYS: 2;
  LINES: 2;
  PLACES: 2;
  ENTRIES: 2;
  SLOTS: 1;
  WB_ENTRIES: 1;
  RSP_ENTRIES: 2;
  MREQ_CREDITS: 1;
  PENDING: 2;
  REQUESTS: 3;
  FLUSHES: 1;

  -- false gives the rule set as first written, in which a request in I
  -- passes a walker access in T and reads memory ahead of its write-back
  WALKER_HOLDS_SET: true;

  -- a request in I may pass an older place of its line whose request is in
  -- T in the same cycle: 0 never, 1 when that request is not sent back
  -- there, 2 only when it hits; 1 and 2 also judge the T stage for rule 1
  -- from its outcome in the cycle rather than from its opcode
  SAME_LINE_PASS: 2;

type
  host_t: 0..HOSTS-1;
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  line_t: 0..LINES-1;
  place_t: 0..PLACES-1;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..SLOTS-1;
  id_t: 0..REQUESTS-1;
  count_t: 0..REQUESTS;
  pend_index_t: 0..PENDING-1;
  data_t: 0..3;
  be_t: 0..3;
  op_t: enum { READ, WRITE, PARTIAL };
  state_t: enum { INV, EXC, MOD };
  status_t: enum { OK, DENIED };

  tag_r: record
    line: line_t;
    owner: host_t;
  end;
  row_t: array [way_t] of tag_r;

  place_kind_t: enum { FREE, WAITING, FLIGHT };
  place_r: record
    kind: place_kind_t;
    id: id_t;
    host: host_t;
    op: op_t;
    line: line_t;
    be: be_t;
    data: data_t;
  end;

  entry_kind_t: enum { NONE, READ_MISS, FILL, WRITE_BACK };
  entry_phase_t: enum { QUEUED, ISSUED, FILLED, ALLOCATING, WAIT_DATA };
  entry_r: record
    kind: entry_kind_t;
    phase: entry_phase_t;
    line: line_t;
    id: id_t;
    host: host_t;
    slot: slot_t;
    data: data_t;
    walker: boolean;
  end;

  slot_r: record
    busy: boolean;
    be: be_t;
    data: data_t;
  end;

  -- a second pass of a write miss, a merge or a fill, waiting for stage I
  pend_kind_t: enum { EMPTY, REQUEST_PASS, FILL_PASS };
  pend_r: record
    kind: pend_kind_t;
    place: place_t;
    entry: entry_t;
    slot: slot_t;
    id: id_t;
    host: host_t;
    line: line_t;
    way: way_t;
    row: row_t;
    tag_write: boolean;
    data_write: boolean;
  end;

  stage_kind_t: enum { BUBBLE, REQUEST, SECOND, FILLING, WALK };
  action_t: enum { NOTHING, READ_HIT, MERGE, VICTIM };
  stage_r: record
    kind: stage_kind_t;
    pend: pend_r;
    place: place_t;
    entry: entry_t;
    id: id_t;
    host: host_t;
    op: op_t;
    line: line_t;
    set: set_t;
    way: way_t;
    action: action_t;
    data: data_t;
    respond: boolean;
  end;

  mreq_r: record
    write: boolean;
    line: line_t;
    id: entry_t;
    data: data_t;
  end;

  held_r: record
    busy: boolean;
    data: data_t;
  end;

  track_kind_t: enum { UNUSED, OUTSTANDING, DONE };
  track_r: record
    kind: track_kind_t;
    op: op_t;
    line: line_t;
    expect: data_t;
  end;

  walk_t: enum { IDLE, DRAIN, WALK_SETS, LAST_WB };

var
  ready: boolean;
  a_valid: boolean;
  a_place: place_t;

  place: array [place_t] of place_r;
  stage_t: stage_r;
  stage_d: stage_r;
  stage_e: stage_r;
  stage_c: stage_r;
  pend: array [pend_index_t] of pend_r;

  line_state: array [set_t] of array [way_t] of state_t;
  plru: array [set_t] of way_t;
  tag_row: array [set_t] of row_t;
  line_data: array [set_t] of array [way_t] of data_t;
  visited: array [set_t] of array [way_t] of boolean;

  entry: array [entry_t] of entry_r;
  slot: array [slot_t] of slot_r;
  issue_queue: array [entry_t] of entry_t;
  issue_count: 0..ENTRIES;
  mreq_credits: 0..MREQ_CREDITS;
  mreq_chan: array [0..MREQ_CREDITS-1] of mreq_r;
  mreq_count: 0..MREQ_CREDITS;

  memory: array [line_t] of data_t;
  memory_read: array [entry_t] of held_r;
  mrd_credits: 0..SLOTS;

  rsp_count: 0..RSP_ENTRIES;
  rsp_reserved: 0..RSP_ENTRIES;

  fence: array [host_t] of boolean;
  walk: walk_t;
  walk_host: host_t;
  walk_clean: boolean;
  walk_set: set_t;
  walk_way: way_t;
  walk_unsent: 0..SETS*WAYS;
  flushes: 0..FLUSHES;

  accepted: count_t;
  golden: array [line_t] of data_t;
  track: array [id_t] of track_r;
  finished: boolean;

function set_of(l: line_t): set_t;
begin
  return l % SETS;
end;

function in_mask(h: host_t; w: way_t): boolean;
begin
  return h = 1 | w = 0;
end;

function merge(old: data_t; new: data_t; be: be_t): data_t;
var low: 0..1; high: 0..1;
begin
  if be = 1 | be = 3 then low := new % 2; else low := old % 2; end;
  if be >= 2 then high := new / 2; else high := old / 2; end;
  return high * 2 + low;
end;

function hit_way(l: line_t): 0..WAYS;
var s: set_t;
begin
  s := set_of(l);
  for w: way_t do
    if line_state[s][w] != INV & tag_row[s][w].line = l then return w; end;
  end;
  return WAYS;
end;

-- invalid way of the mask first, else the pseudo-LRU way if the mask has
-- it, else the lowest way of the mask
function victim(h: host_t; s: set_t): way_t;
begin
  for w: way_t do
    if in_mask(h, w) & line_state[s][w] = INV then return w; end;
  end;
  if in_mask(h, plru[s]) then return plru[s]; end;
  for w: way_t do
    if in_mask(h, w) then return w; end;
  end;
  error "host without ways";
  return 0;
end;

procedure touch(s: set_t; w: way_t);
begin
  plru[s] := (w + 1) % WAYS;
end;

function free_entry(): 0..ENTRIES;
begin
  for e: entry_t do
    if entry[e].kind = NONE then return e; end;
  end;
  return ENTRIES;
end;

function free_slot(): 0..SLOTS;
begin
  for s: slot_t do
    if !slot[s].busy then return s; end;
  end;
  return SLOTS;
end;

function write_backs(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entry[e].kind = WRITE_BACK then n := n + 1; end;
  end;
  return n;
end;

function pend_count(): 0..PENDING;
var n: 0..PENDING;
begin
  n := 0;
  for i: pend_index_t do
    if pend[i].kind != EMPTY then n := n + 1; end;
  end;
  return n;
end;

procedure clear_pend(var p: pend_r);
begin
  p.kind := EMPTY;
  undefine p.place;
  undefine p.entry;
  undefine p.slot;
  undefine p.id;
  undefine p.host;
  undefine p.line;
  undefine p.way;
  undefine p.row;
  undefine p.tag_write;
  undefine p.data_write;
end;

procedure clear_stage(var x: stage_r);
begin
  x.kind := BUBBLE;
  clear_pend(x.pend);
  undefine x.place;
  undefine x.entry;
  undefine x.id;
  undefine x.host;
  undefine x.op;
  undefine x.line;
  undefine x.set;
  undefine x.way;
  undefine x.action;
  undefine x.data;
  undefine x.respond;
end;

procedure clear_entry(e: entry_t);
begin
  entry[e].kind := NONE;
  undefine entry[e].phase;
  undefine entry[e].line;
  undefine entry[e].id;
  undefine entry[e].host;
  undefine entry[e].slot;
  undefine entry[e].data;
  undefine entry[e].walker;
end;

procedure clear_place(p: place_t);
begin
  place[p].kind := FREE;
  undefine place[p].id;
  undefine place[p].host;
  undefine place[p].op;
  undefine place[p].line;
  undefine place[p].be;
  undefine place[p].data;
end;

procedure clear_slot(s: slot_t; var credit_back: 0..SLOTS);
begin
  slot[s].busy := false;
  undefine slot[s].be;
  undefine slot[s].data;
  credit_back := credit_back + 1;
end;

procedure push_pend(p: pend_r);
var n: 0..PENDING;
begin
  n := pend_count();
  if n = PENDING then error "second pass with no room to wait"; end;
  pend[n] := p;
end;

procedure enqueue(e: entry_t);
begin
  issue_queue[issue_count] := e;
  issue_count := issue_count + 1;
end;

-- order: a same-line pair completes in arrival order unless both are reads
procedure complete(id: id_t; status: status_t; data: data_t);
begin
  if rsp_reserved = 0 then error "response without a reservation"; end;
  if rsp_count = RSP_ENTRIES then error "response queue overflow"; end;
  if track[id].kind != OUTSTANDING then error "second response for one request"; end;
  if status = OK then
    for older: id_t do
      if older < id & track[older].kind = OUTSTANDING then
        if track[older].line = track[id].line &
           (track[older].op != READ | track[id].op != READ) then
          error "same-line requests completed out of arrival order";
        end;
      end;
    end;
    if track[id].op = READ & data != track[id].expect then
      error "read returned a value other than the last write in arrival order";
    end;
  end;
  rsp_reserved := rsp_reserved - 1;
  rsp_count := rsp_count + 1;
  track[id].kind := DONE;
  undefine track[id].op;
  undefine track[id].line;
  undefine track[id].expect;
end;

-- the request in T keeps going this cycle: a hit, or a miss that finds
-- what it needs
function t_passes(): boolean;
var v: way_t;
begin
  if stage_t.kind != REQUEST then return false; end;
  if hit_way(stage_t.line) < WAYS then return true; end;
  if stage_t.op = WRITE then
    v := victim(stage_t.host, stage_t.set);
    if line_state[stage_t.set][v] != MOD then return true; end;
    return free_entry() < ENTRIES & write_backs() < WB_ENTRIES;
  end;
  return free_entry() < ENTRIES & free_slot() < SLOTS;
end;

-- the request in T will still write its set after this cycle, as the
-- plan's late T decision gives it: a partial-write hit, or a write miss
-- that is not sent back
function t_writes(): boolean;
begin
  if stage_t.kind != REQUEST then return false; end;
  if hit_way(stage_t.line) < WAYS then return stage_t.op = PARTIAL; end;
  return stage_t.op = WRITE & t_passes();
end;

-- an operation that will still write the tag row of set s or the data of a
-- way of it; the T stage is judged from its opcode, before its compare
function will_write(x: stage_r; s: set_t; in_t: boolean): boolean;
begin
  switch x.kind
  case BUBBLE:
    return false;
  case REQUEST:
    if x.set != s then return false; end;
    if in_t & SAME_LINE_PASS > 0 then return t_writes(); end;
    if in_t then return x.op != READ; end;
    return x.action = MERGE;
  case SECOND:
    return in_t & x.set = s & x.pend.data_write;
  case FILLING:
    return in_t & x.set = s;
  case WALK:
    return WALKER_HOLDS_SET & in_t & x.set = s;
  end;
  return false;
end;

function set_busy(s: set_t): boolean;
begin
  if will_write(stage_t, s, true) then return true; end;
  if will_write(stage_d, s, false) | will_write(stage_e, s, false) | will_write(stage_c, s, false) then return true; end;
  return exists i: pend_index_t do
    pend[i].kind != EMPTY & set_of(pend[i].line) = s
  endexists;
end;

-- rule 2: an older occupied place or a hazard entry on the line
function line_busy(p: place_t): boolean;
begin
  if exists q: place_t do
       place[q].kind != FREE & place[q].id < place[p].id & place[q].line = place[p].line
       & !(SAME_LINE_PASS > 0 & stage_t.kind = REQUEST & stage_t.place = q & t_passes()
            & (SAME_LINE_PASS = 1 | hit_way(stage_t.line) < WAYS))
     endexists then
    return true;
  end;
  return exists e: entry_t do
    entry[e].kind != NONE & entry[e].line = place[p].line
    & !(entry[e].kind = READ_MISS & place[p].op = READ)
  endexists;
end;

function host_busy(h: host_t): boolean;
begin
  if a_valid then
    if place[a_place].host = h then return true; end;
  end;
  if exists p: place_t do place[p].kind != FREE & place[p].host = h endexists then return true; end;
  if exists e: entry_t do
       entry[e].kind != NONE & entry[e].kind != WRITE_BACK & entry[e].host = h
     endexists then
    return true;
  end;
  if exists i: pend_index_t do pend[i].kind != EMPTY & pend[i].host = h endexists then return true; end;
  if stage_t.kind != BUBBLE & stage_t.kind != WALK then if stage_t.host = h then return true; end; end;
  if stage_d.kind != BUBBLE & stage_d.kind != WALK then if stage_d.host = h then return true; end; end;
  if stage_e.kind != BUBBLE & stage_e.kind != WALK then if stage_e.host = h then return true; end; end;
  if stage_c.kind != BUBBLE & stage_c.kind != WALK then if stage_c.host = h then return true; end; end;
  return false;
end;

function fill_ready(): 0..ENTRIES;
begin
  for e: entry_t do
    if entry[e].kind = FILL & entry[e].phase = FILLED then return e; end;
  end;
  return ENTRIES;
end;

function walker_in_flight(): boolean;
begin
  return stage_t.kind = WALK | stage_d.kind = WALK | stage_e.kind = WALK | stage_c.kind = WALK;
end;

function quiet(): boolean;
begin
  return accepted = REQUESTS & !a_valid
       & forall p: place_t do place[p].kind = FREE endforall
       & forall e: entry_t do entry[e].kind = NONE endforall
       & pend_count() = 0
       & stage_t.kind = BUBBLE & stage_d.kind = BUBBLE
       & stage_e.kind = BUBBLE & stage_c.kind = BUBBLE
       & mreq_count = 0 & rsp_count = 0 & rsp_reserved = 0 & walk = IDLE;
end;

-- between a first pass in T and its tag write in I the state of the victim
-- way is already M under the old tag, which stage I keeps every access of
-- the set from seeing; the checks read the tag that is on its way
function line_of(s: set_t; w: way_t): line_t;
begin
  for i: pend_index_t do
    if pend[i].kind != EMPTY then
      if pend[i].tag_write & set_of(pend[i].line) = s & pend[i].way = w then
        return pend[i].line;
      end;
    end;
  end;
  return tag_row[s][w].line;
end;

function owner_of(s: set_t; w: way_t): host_t;
begin
  for i: pend_index_t do
    if pend[i].kind != EMPTY then
      if pend[i].tag_write & set_of(pend[i].line) = s & pend[i].way = w then
        return pend[i].host;
      end;
    end;
  end;
  return tag_row[s][w].owner;
end;

startstate
begin
  ready := true;
  a_valid := false;
  undefine a_place;
  for p: place_t do clear_place(p); end;
  clear_stage(stage_t);
  clear_stage(stage_d);
  clear_stage(stage_e);
  clear_stage(stage_c);
  for i: pend_index_t do clear_pend(pend[i]); end;
  for s: set_t do
    plru[s] := 0;
    for w: way_t do
      line_state[s][w] := INV;
      tag_row[s][w].line := 0;
      tag_row[s][w].owner := 0;
      line_data[s][w] := 0;
      visited[s][w] := false;
    end;
  end;
  for e: entry_t do
    clear_entry(e);
    undefine issue_queue[e];
    memory_read[e].busy := false;
    undefine memory_read[e].data;
  end;
  for s: slot_t do
    slot[s].busy := false;
    undefine slot[s].be;
    undefine slot[s].data;
  end;
  issue_count := 0;
  mreq_credits := MREQ_CREDITS;
  for i: 0..MREQ_CREDITS-1 do undefine mreq_chan[i]; end;
  mreq_count := 0;
  for l: line_t do memory[l] := 0; golden[l] := 0; end;
  mrd_credits := SLOTS;
  rsp_count := 0;
  rsp_reserved := 0;
  for h: host_t do fence[h] := false; end;
  walk := IDLE;
  undefine walk_host;
  undefine walk_clean;
  undefine walk_set;
  undefine walk_way;
  walk_unsent := 0;
  flushes := 0;
  accepted := 0;
  for i: id_t do
    track[i].kind := UNUSED;
    undefine track[i].op;
    undefine track[i].line;
    undefine track[i].expect;
  end;
  finished := false;
end;

-- one clock edge; the rule's parameters are what the switch, memory and
-- control do in the cycle (request = 0 is no request, returned = ENTRIES
-- is no return, flush = 0 is no flush command)
ruleset request: 0..20; take: boolean; returned: 0..ENTRIES; drain: boolean; flush: 0..4 do
  rule "clock"
    (request > 0 -> accepted < REQUESTS)
    & (take -> mreq_count > 0)
    & (returned < ENTRIES -> memory_read[returned].busy & mrd_credits > 0)
    & (drain -> rsp_count > 0)
    & (flush > 0 -> walk = IDLE & flushes < FLUSHES)
  ==>
  var
    next_t: stage_r;
    x: stage_r;
    p: pend_r;
    tag_p: pend_r;
    m: mreq_r;
    slot_credit: 0..SLOTS;
    mreq_back: 0..MREQ_CREDITS;
    free_at_end_entry: 0..ENTRIES;
    free_at_end_place: 0..PLACES;
    e: 0..ENTRIES;
    s: 0..SLOTS;
    chosen: 0..PLACES;
    w: 0..WAYS;
    v: way_t;
    set: set_t;
    h: host_t;
    l: line_t;
    op: op_t;
    d: data_t;
    be: be_t;
    id: id_t;
    sent_back: boolean;
  begin
    slot_credit := 0;
    mreq_back := 0;
    free_at_end_entry := ENTRIES;
    free_at_end_place := PLACES;
    clear_pend(tag_p);
    clear_stage(next_t);
    clear_stage(x);

    -- stage I: slot mux and checks, on the state at the start of the cycle
    chosen := PLACES;
    if pend[0].kind != EMPTY then
      p := pend[0];
      for i: pend_index_t do
        if i + 1 < PENDING then pend[i] := pend[i + 1]; end;
      end;
      clear_pend(pend[PENDING - 1]);
      if p.tag_write then
        tag_p := p;
        if p.kind = FILL_PASS & !p.data_write then free_at_end_entry := p.entry; end;
      end;
      if p.kind = REQUEST_PASS & !p.data_write then free_at_end_place := p.place; end;
      x.kind := SECOND;
      x.pend := p;
      x.id := p.id;
      x.host := p.host;
      x.line := p.line;
      x.set := set_of(p.line);
      x.way := p.way;
      x.action := NOTHING;
      x.respond := true;

    elsif fill_ready() < ENTRIES then
      e := fill_ready();
      if !set_busy(set_of(entry[e].line)) then
        entry[e].phase := ALLOCATING;
        x.kind := FILLING;
        x.entry := e;
        x.id := entry[e].id;
        x.host := entry[e].host;
        x.line := entry[e].line;
        x.set := set_of(entry[e].line);
        x.action := NOTHING;
        x.respond := true;
      end;

    elsif walk = WALK_SETS & stage_t.kind != WALK then
      if !set_busy(walk_set) then
        x.kind := WALK;
        x.host := walk_host;
        x.set := walk_set;
        x.way := walk_way;
        x.action := NOTHING;
        x.respond := false;
      end;

    else
      -- oldest waiting place whose wait has ended, else the request in A
      for q: place_t do
        if place[q].kind = WAITING & !line_busy(q) then
          if chosen = PLACES then
            chosen := q;
          elsif place[q].id < place[chosen].id then
            chosen := q;
          end;
        end;
      end;
      if chosen = PLACES & a_valid then
        chosen := a_place;
      end;
      if chosen < PLACES then
        h := place[chosen].host;
        if line_busy(chosen) | set_busy(set_of(place[chosen].line)) then
          place[chosen].kind := WAITING;
        else
          place[chosen].kind := FLIGHT;
          x.kind := REQUEST;
          x.place := chosen;
          x.id := place[chosen].id;
          x.host := h;
          x.op := place[chosen].op;
          x.line := place[chosen].line;
          x.set := set_of(place[chosen].line);
        end;
      end;
    end;
    if a_valid then
      if place[a_place].kind = FLIGHT & !(x.kind = REQUEST & x.place = a_place) then
        place[a_place].kind := WAITING;
      end;
    end;

    -- switch takes a response
    if drain then
      rsp_count := rsp_count - 1;
    end;

    -- memory takes a request
    if take then
      m := mreq_chan[0];
      for i: 0..MREQ_CREDITS-1 do
        if i + 1 < mreq_count then mreq_chan[i] := mreq_chan[i + 1]; end;
      end;
      mreq_count := mreq_count - 1;
      undefine mreq_chan[mreq_count];
      if m.write then
        memory[m.line] := m.data;
      else
        if memory_read[m.id].busy then error "memory read with an id already in use"; end;
        memory_read[m.id].busy := true;
        memory_read[m.id].data := memory[m.line];
      end;
      mreq_back := 1;
    end;

    -- memory returns read data
    if returned < ENTRIES then
      e := returned;
      mrd_credits := mrd_credits - 1;
      if entry[e].kind != READ_MISS & entry[e].kind != FILL then
        error "read return for an entry with no read";
      end;
      if entry[e].phase != ISSUED then
        error "read return for an entry not waiting on memory";
      end;
      s := entry[e].slot;
      slot[s].data := merge(memory_read[e].data, slot[s].data, slot[s].be);
      memory_read[e].busy := false;
      undefine memory_read[e].data;
      if entry[e].kind = READ_MISS then
        complete(entry[e].id, OK, slot[s].data);
        clear_slot(s, slot_credit);
        clear_entry(e);
      else
        entry[e].phase := FILLED;
      end;
    end;

    -- memory request queue, one request per credit
    if issue_count > 0 & mreq_credits > 0 then
      e := issue_queue[0];
      for i: entry_t do
        if i + 1 < issue_count then issue_queue[i] := issue_queue[i + 1]; end;
      end;
      issue_count := issue_count - 1;
      undefine issue_queue[issue_count];
      mreq_credits := mreq_credits - 1;
      mreq_chan[mreq_count].line := entry[e].line;
      mreq_chan[mreq_count].id := e;
      if entry[e].kind = WRITE_BACK then
        mreq_chan[mreq_count].write := true;
        mreq_chan[mreq_count].data := entry[e].data;
        if entry[e].walker then walk_unsent := walk_unsent - 1; end;
        clear_entry(e);
      else
        mreq_chan[mreq_count].write := false;
        undefine mreq_chan[mreq_count].data;
        entry[e].phase := ISSUED;
      end;
      mreq_count := mreq_count + 1;
    end;
    if mreq_back > 0 then
      if mreq_credits = MREQ_CREDITS then error "mreq credit beyond the number given"; end;
      mreq_credits := mreq_credits + 1;
    end;

    -- stage C
    if stage_c.kind != BUBBLE then
      if stage_c.action = READ_HIT then
        complete(stage_c.id, OK, stage_c.data);
        clear_place(stage_c.place);
      elsif stage_c.action = MERGE then
        place[stage_c.place].data := merge(stage_c.data, place[stage_c.place].data, place[stage_c.place].be);
        place[stage_c.place].be := 3;
        clear_pend(p);
        p.kind := REQUEST_PASS;
        p.place := stage_c.place;
        p.id := stage_c.id;
        p.host := stage_c.host;
        p.line := stage_c.line;
        p.way := stage_c.way;
        p.tag_write := false;
        p.data_write := true;
        push_pend(p);
      elsif stage_c.action = VICTIM then
        entry[stage_c.entry].data := stage_c.data;
        entry[stage_c.entry].phase := QUEUED;
        enqueue(stage_c.entry);
      end;
      if stage_c.respond then
        complete(stage_c.id, OK, 0);
      end;
    end;

    -- stage T
    next_t := stage_t;
    sent_back := false;
    switch stage_t.kind
    case BUBBLE:

    case REQUEST:
      set := stage_t.set;
      op := stage_t.op;
      l := stage_t.line;
      h := stage_t.host;
      w := hit_way(l);
      next_t.action := NOTHING;
      next_t.respond := false;

      if w < WAYS then
        next_t.way := w;
        touch(set, w);
        if op = READ then
          next_t.action := READ_HIT;
          next_t.data := line_data[set][w];
        elsif op = WRITE then
          line_data[set][w] := place[stage_t.place].data;
          line_state[set][w] := MOD;
          visited[set][w] := false;
          next_t.respond := true;
          clear_place(stage_t.place);
        else
          next_t.action := MERGE;
          next_t.data := line_data[set][w];
        end;

      elsif op = READ | op = PARTIAL then
        e := free_entry();
        s := free_slot();
        if e = ENTRIES | s = SLOTS then
          sent_back := true;
        else
          entry[e].phase := QUEUED;
          entry[e].line := l;
          entry[e].id := stage_t.id;
          entry[e].host := h;
          entry[e].slot := s;
          entry[e].walker := false;
          slot[s].busy := true;
          if op = READ then
            entry[e].kind := READ_MISS;
            slot[s].be := 0;
            slot[s].data := 0;
          else
            entry[e].kind := FILL;
            slot[s].be := place[stage_t.place].be;
            slot[s].data := place[stage_t.place].data;
          end;
          enqueue(e);
          clear_place(stage_t.place);
          clear_stage(next_t);
        end;

      else
        v := victim(h, set);
        if line_state[set][v] = MOD then
          e := free_entry();
          if e = ENTRIES | write_backs() = WB_ENTRIES then
            sent_back := true;
          else
            entry[e].kind := WRITE_BACK;
            entry[e].phase := WAIT_DATA;
            entry[e].line := tag_row[set][v].line;
            entry[e].host := tag_row[set][v].owner;
            entry[e].walker := false;
            next_t.action := VICTIM;
            next_t.entry := e;
            next_t.data := line_data[set][v];
          end;
        end;
        if !sent_back then
          clear_pend(p);
          p.kind := REQUEST_PASS;
          p.place := stage_t.place;
          p.id := stage_t.id;
          p.host := h;
          p.line := l;
          p.way := v;
          p.row := tag_row[set];
          p.tag_write := true;
          p.data_write := line_state[set][v] = MOD;
          if line_state[set][v] != MOD then
            line_data[set][v] := place[stage_t.place].data;
            clear_stage(next_t);
          end;
          line_state[set][v] := MOD;
          visited[set][v] := false;
          touch(set, v);
          push_pend(p);
        end;
      end;

      if sent_back then
        place[stage_t.place].kind := WAITING;
        clear_stage(next_t);
      end;

    case FILLING:
      e := stage_t.entry;
      set := stage_t.set;
      h := entry[e].host;
      l := entry[e].line;
      s := entry[e].slot;
      if hit_way(l) < WAYS then error "fill of a line that is already cached"; end;
      v := victim(h, set);
      if line_state[set][v] = MOD & write_backs() = WB_ENTRIES then
        entry[e].phase := FILLED;
        clear_stage(next_t);
      else
        clear_pend(p);
        p.kind := FILL_PASS;
        p.slot := s;
        p.id := entry[e].id;
        p.host := h;
        p.line := l;
        p.way := v;
        p.row := tag_row[set];
        p.tag_write := true;
        p.data_write := line_state[set][v] = MOD;
        if line_state[set][v] = MOD then
          entry[e].kind := WRITE_BACK;
          entry[e].phase := WAIT_DATA;
          entry[e].line := tag_row[set][v].line;
          entry[e].host := tag_row[set][v].owner;
          undefine entry[e].id;
          undefine entry[e].slot;
          next_t.action := VICTIM;
          next_t.respond := false;
          next_t.data := line_data[set][v];
        else
          p.entry := e;
          line_data[set][v] := slot[s].data;
          clear_slot(s, slot_credit);
          undefine p.slot;
          clear_stage(next_t);
        end;
        line_state[set][v] := MOD;
        visited[set][v] := false;
        touch(set, v);
        push_pend(p);
      end;

    case SECOND:
      p := stage_t.pend;
      set := stage_t.set;
      if p.data_write then
        if p.kind = REQUEST_PASS then
          line_data[set][p.way] := place[p.place].data;
          clear_place(p.place);
        else
          line_data[set][p.way] := slot[p.slot].data;
          clear_slot(p.slot, slot_credit);
        end;
        line_state[set][p.way] := MOD;
        visited[set][p.way] := false;
      end;

    case WALK:
      set := stage_t.set;
      v := stage_t.way;
      if line_state[set][v] != INV & tag_row[set][v].owner = walk_host then
        if line_state[set][v] = MOD then
          e := free_entry();
          if e = ENTRIES | write_backs() = WB_ENTRIES then
            sent_back := true;
          else
            entry[e].kind := WRITE_BACK;
            entry[e].phase := WAIT_DATA;
            entry[e].line := tag_row[set][v].line;
            entry[e].host := walk_host;
            entry[e].walker := true;
            walk_unsent := walk_unsent + 1;
            next_t.action := VICTIM;
            next_t.entry := e;
            next_t.data := line_data[set][v];
          end;
        end;
        if !sent_back then
          if walk_clean then
            line_state[set][v] := EXC;
            visited[set][v] := true;
          else
            line_state[set][v] := INV;
          end;
        end;
      end;
      if sent_back | next_t.action != VICTIM then
        clear_stage(next_t);
      end;
      if !sent_back then
        if v = WAYS - 1 then
          if set = SETS - 1 then
            walk := LAST_WB;
            undefine walk_set;
            undefine walk_way;
          else
            walk_set := set + 1;
            walk_way := 0;
          end;
        else
          walk_way := v + 1;
        end;
      end;
    end;

    -- tag row write and frees issued in stage I land at the edge
    if tag_p.kind != EMPTY then
      set := set_of(tag_p.line);
      tag_row[set] := tag_p.row;
      tag_row[set][tag_p.way].line := tag_p.line;
      tag_row[set][tag_p.way].owner := tag_p.host;
    end;
    if free_at_end_entry < ENTRIES then clear_entry(free_at_end_entry); end;
    if free_at_end_place < PLACES then clear_place(free_at_end_place); end;
    if slot_credit > 0 then
      if mrd_credits + slot_credit > SLOTS then error "mrd credit beyond the number of return slots"; end;
      mrd_credits := mrd_credits + slot_credit;
    end;

    -- advance
    stage_c := stage_e;
    stage_e := stage_d;
    stage_d := next_t;
    stage_t := x;

    -- port register A
    a_valid := false;
    undefine a_place;
    if request > 0 & ready then
      h := (request - 1) / 10;
      l := ((request - 1) % 10) / 5;
      switch (request - 1) % 5
      case 0: op := READ;    be := 0; d := 0;
      case 1: op := WRITE;   be := 3; d := 1;
      case 2: op := WRITE;   be := 3; d := 2;
      case 3: op := PARTIAL; be := 1; d := 0;
      case 4: op := PARTIAL; be := 1; d := 1;
      end;
      id := accepted;
      accepted := accepted + 1;
      track[id].kind := OUTSTANDING;
      track[id].op := op;
      track[id].line := l;
      rsp_reserved := rsp_reserved + 1;
      if fence[h] then
        complete(id, DENIED, 0);
      elsif op = READ then
        track[id].expect := golden[l];
      else
        golden[l] := merge(golden[l], d, be);
      end;
      for q: place_t do
        if !a_valid & !fence[h] & place[q].kind = FREE then
          a_valid := true;
          a_place := q;
          place[q].kind := FLIGHT;
          place[q].id := id;
          place[q].host := h;
          place[q].op := op;
          place[q].line := l;
          place[q].be := be;
          place[q].data := d;
        end;
      end;
      if !a_valid & !fence[h] then error "request accepted with no free place"; end;
    end;

    -- flush control and walker
    if flush > 0 then
      flushes := flushes + 1;
      walk := DRAIN;
      walk_host := (flush - 1) / 2;
      walk_clean := (flush - 1) % 2 = 1;
      fence[walk_host] := true;
    elsif walk = DRAIN then
      if !host_busy(walk_host) then
        walk := WALK_SETS;
        walk_set := 0;
        walk_way := 0;
      end;
    elsif walk = LAST_WB then
      if walk_unsent = 0 & !walker_in_flight() then
        for s2: set_t do
          for w2: way_t do
            if line_state[s2][w2] != INV & owner_of(s2, w2) = walk_host then
              if !walk_clean then
                error "line of the flushed host still valid after done";
              end;
              if line_state[s2][w2] = MOD & visited[s2][w2] then
                error "line of the cleaned host still modified after done";
              end;
            end;
          end;
        end;
        fence[walk_host] := false;
        walk := IDLE;
        undefine walk_host;
        undefine walk_clean;
      end;
    end;

    -- ready for the next edge
    ready := rsp_count + rsp_reserved < RSP_ENTRIES
           & exists q: place_t do place[q].kind = FREE endexists;
  end;
end;

-- quiet states alternate between two values of one bit, so that a state
-- whose only moves stay in place is reported as a deadlock
rule "all done"
  quiet()
==>
begin
  finished := !finished;
end;

invariant "a line is cached at most once"
  forall s: set_t do forall v: way_t do forall w: way_t do
    (v != w & line_state[s][v] != INV & line_state[s][w] != INV)
    -> line_of(s, v) != line_of(s, w)
  endforall endforall endforall;

invariant "every cached or remembered value is the last write"
  quiet() ->
    forall l: line_t do
      (hit_way(l) < WAYS -> line_data[set_of(l)][hit_way(l)] = golden[l])
      & (hit_way(l) = WAYS -> memory[l] = golden[l])
    endforall;
