const
  HOSTS: 2;
  WAYS: 2;
  LINES: 3;
  PLACES: 2;
  ENTRIES: 2;
  SLOTS: 1;
  WB_ENTRIES: 1;
  RSP_ENTRIES: 2;
  MREQ_CREDITS: 1;
  REQUESTS: 3;
  FLUSHES: 1;

  -- responses from return slots: false lets a slot's read data leave
  -- before or after any queued response, which covers the rtl as built;
  -- true gives it its place in the queue's order when the data arrives
  SLOT_ORDER: true;

  -- true holds a read miss's hazard entry until the read's response has
  -- left on rsp, as built; false frees it when the data reaches the slot
  READ_ENTRY_HELD: true;

  -- false gives the walker's drain as built, which waits only for admitted
  -- places; true also waits for places that have not passed their host
  -- check, unless they were fenced at acceptance
  DRAIN_ALL: true;

type
  host_t: 0..HOSTS-1;
  way_t: 0..WAYS-1;
  line_t: scalarset(LINES);
  place_t: 0..PLACES-1;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..SLOTS-1;
  id_t: 0..REQUESTS-1;
  count_t: 0..REQUESTS;
  data_t: 0..3;
  be_t: 1..3;
  op_t: enum { READ, WRITE, PARTIAL };
  state_t: enum { INV, EXC, MOD };
  status_t: enum { OK, DENIED };

  request_t: record
    op: op_t;
    line: line_t;
    be: be_t;
    data: data_t;
  end;

  place_r: record
    busy: boolean;
    fenced: boolean;
    admitted: boolean;
    id: id_t;
    host: host_t;
    request: request_t;
  end;

  way_r: record
    state: state_t;
    line: line_t;
    owner: host_t;
    data: data_t;
    visited: boolean;
  end;

  entry_kind_t: enum { FREE, READ_MISS, FILL, WRITE_BACK };
  entry_phase_t: enum { QUEUED, ISSUED, FILLED };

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
    response: boolean;
    id: id_t;
    host: host_t;
    entry: entry_t;
    be: 0..3;
    data: data_t;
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

  rsp_r: record
    from_slot: boolean;
    slot: slot_t;
    id: id_t;
    status: status_t;
    data: data_t;
  end;

  check_t: enum { UNUSED, UNCHECKED, ADMITTED, REFUSED };
  history_r: record
    check: check_t;
    done: boolean;
    op: op_t;
    line: line_t;
    be: be_t;
    data: data_t;
  end;

  walk_t: enum { IDLE, DRAIN, WALK, LAST_WB };

var
  accepted: count_t;

  place: array [place_t] of place_r;
  way: array [way_t] of way_r;
  entry: array [entry_t] of entry_r;
  slot: array [slot_t] of slot_r;

  issue_queue: array [entry_t] of entry_t;
  issue_count: 0..ENTRIES;
  mreq_credits: 0..MREQ_CREDITS;

  mreq_chan: array [0..MREQ_CREDITS-1] of mreq_r;
  mreq_count: 0..MREQ_CREDITS;
  mreq_credit_chan: 0..MREQ_CREDITS;

  memory: array [line_t] of data_t;
  memory_read: array [entry_t] of held_r;
  mrd_credits: 0..SLOTS;
  mrd_chan: array [entry_t] of held_r;
  mrd_credit_chan: 0..SLOTS;

  rsp_chan: array [0..RSP_ENTRIES-1] of rsp_r;
  rsp_count: 0..RSP_ENTRIES;
  owed: 0..RSP_ENTRIES;

  fence: array [host_t] of boolean;
  walk: walk_t;
  walk_host: host_t;
  walk_clean: boolean;
  walk_way: way_t;
  flush_cmd: boolean;
  flush_cmd_host: host_t;
  flush_cmd_clean: boolean;
  flush_done_msg: boolean;
  flush_busy: boolean;
  flushes: 0..FLUSHES;

  finished: boolean;
  walk_unsent: 0..WAYS;
  history: array [id_t] of history_r;

function in_mask(h: host_t; w: way_t): boolean;
begin
  return h = 1 | w = 0;
end;

function merge(old: data_t; new: data_t; be: 0..3): data_t;
var low: 0..1; high: 0..1;
begin
  if be = 1 | be = 3 then low := new % 2; else low := old % 2; end;
  if be >= 2 then high := new / 2; else high := old / 2; end;
  return high * 2 + low;
end;

function hit_way(l: line_t): 0..WAYS;
begin
  for w: way_t do
    if way[w].state != INV then
      if way[w].line = l then return w; end;
    end;
  end;
  return WAYS;
end;

function free_entry(): 0..ENTRIES;
begin
  for e: entry_t do
    if entry[e].kind = FREE then return e; end;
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

-- a legal victim is an invalid way of the mask, else any way of the mask,
-- since pseudo-LRU is not modelled at this level
function victim_ok(h: host_t; w: way_t): boolean;
begin
  if !in_mask(h, w) then return false; end;
  if way[w].state = INV then return true; end;
  return !exists v: way_t do in_mask(h, v) & way[v].state = INV endexists;
end;

function rsp_room(): boolean;
begin
  return owed < RSP_ENTRIES;
end;

procedure clear_entry(e: entry_t);
begin
  entry[e].kind := FREE;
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
  place[p].busy := false;
  undefine place[p].fenced;
  undefine place[p].admitted;
  undefine place[p].id;
  undefine place[p].host;
  undefine place[p].request;
end;

procedure clear_slot(s: slot_t);
begin
  slot[s].busy := false;
  slot[s].response := false;
  undefine slot[s].id;
  undefine slot[s].host;
  undefine slot[s].entry;
  undefine slot[s].be;
  undefine slot[s].data;
  mrd_credit_chan := mrd_credit_chan + 1;
end;

procedure clear_way(w: way_t);
begin
  way[w].state := INV;
  undefine way[w].line;
  undefine way[w].owner;
  undefine way[w].data;
  way[w].visited := false;
end;

procedure enqueue(e: entry_t);
begin
  issue_queue[issue_count] := e;
  issue_count := issue_count + 1;
end;

-- a write's data is chosen at acceptance to differ in every written byte
-- from the line as the older writes that are not refused leave it, so that
-- a lost or reordered write changes what is read
function expected_if_admitted(l: line_t; before: count_t): data_t;
var v: data_t;
begin
  v := 0;
  for i: id_t do
    if i < before & (history[i].check = ADMITTED | history[i].check = UNCHECKED)
       & !isundefined(history[i].op) then
      if history[i].op != READ & history[i].line = l then
        v := merge(v, history[i].data, history[i].be);
      end;
    end;
  end;
  return v;
end;

-- the value of line l after every admitted write accepted before the
-- request numbered before
function expected(l: line_t; before: count_t): data_t;
var v: data_t;
begin
  v := 0;
  for i: id_t do
    if i < before & history[i].check = ADMITTED & !isundefined(history[i].op) then
      if history[i].op != READ & history[i].line = l then
        v := merge(v, history[i].data, history[i].be);
      end;
    end;
  end;
  return v;
end;

procedure complete(id: id_t; status: status_t; data: data_t);
begin
  assert rsp_count < RSP_ENTRIES "response queue overflow";
  rsp_chan[rsp_count].from_slot := false;
  undefine rsp_chan[rsp_count].slot;
  rsp_chan[rsp_count].id := id;
  rsp_chan[rsp_count].status := status;
  if history[id].op = READ & status = OK then
    rsp_chan[rsp_count].data := data;
  else
    undefine rsp_chan[rsp_count].data;
  end;
  rsp_count := rsp_count + 1;
end;

-- order and data at the port: a same-line pair leaves in acceptance order
-- unless both are reads, and a read returns the line as the admitted
-- writes accepted before it left it
procedure port_check(r: rsp_r);
var id: id_t;
begin
  id := r.id;
  if history[id].done then error "second response for one request"; end;
  if r.status = DENIED then
    if history[id].check != REFUSED then error "DENIED for a request that was admitted"; end;
  else
    if history[id].check != ADMITTED then error "response for a request that was never admitted"; end;
    for older: id_t do
      if older < id & history[older].check != UNUSED & history[older].check != REFUSED then
        if !history[older].done & history[older].line = history[id].line
           & (history[older].op != READ | history[id].op != READ) then
          error "same-line requests answered out of acceptance order";
        end;
      end;
    end;
    if history[id].op = READ then
      if r.data != expected(history[id].line, id) then
        error "read returned a value other than the last write in acceptance order";
      end;
    end;
  end;
  history[id].done := true;
  if r.status = DENIED | history[id].op = READ then
    undefine history[id].op;
    undefine history[id].line;
    undefine history[id].be;
    undefine history[id].data;
  end;
  owed := owed - 1;
end;

procedure install(w: way_t; l: line_t; h: host_t; d: data_t);
begin
  way[w].state := MOD;
  way[w].line := l;
  way[w].owner := h;
  way[w].data := d;
  way[w].visited := false;
end;

function host_busy(h: host_t): boolean;
begin
  if exists p: place_t do
       place[p].busy & place[p].host = h
       & (DRAIN_ALL ? !place[p].fenced : place[p].admitted)
     endexists then
    return true;
  end;
  if exists s: slot_t do slot[s].busy & slot[s].host = h endexists then return true; end;
  return exists e: entry_t do
    entry[e].kind != FREE & entry[e].kind != WRITE_BACK & entry[e].host = h
  endexists;
end;

function quiet(): boolean;
begin
  return accepted = REQUESTS
       & forall p: place_t do !place[p].busy endforall
       & forall e: entry_t do entry[e].kind = FREE endforall
       & forall s: slot_t do !slot[s].busy endforall
       & mreq_count = 0 & rsp_count = 0 & owed = 0
       & walk = IDLE & !flush_cmd & !flush_done_msg & !flush_busy;
end;

startstate
begin
  for h: host_t do
    fence[h] := false;
  end;
  accepted := 0;
  for p: place_t do clear_place(p); end;
  for w: way_t do clear_way(w); end;
  for e: entry_t do clear_entry(e); undefine issue_queue[e]; end;
  for e: entry_t do
    memory_read[e].busy := false;
    undefine memory_read[e].data;
    mrd_chan[e].busy := false;
    undefine mrd_chan[e].data;
  end;
  for s: slot_t do
    slot[s].busy := false;
    slot[s].response := false;
    undefine slot[s].id;
    undefine slot[s].host;
    undefine slot[s].entry;
    undefine slot[s].be;
    undefine slot[s].data;
  end;
  issue_count := 0;
  mreq_credits := MREQ_CREDITS;
  for i: 0..MREQ_CREDITS-1 do undefine mreq_chan[i]; end;
  mreq_count := 0;
  mreq_credit_chan := 0;
  for l: line_t do memory[l] := 0; end;
  mrd_credits := SLOTS;
  mrd_credit_chan := 0;
  for i: 0..RSP_ENTRIES-1 do undefine rsp_chan[i]; end;
  rsp_count := 0;
  owed := 0;
  walk := IDLE;
  undefine walk_host;
  undefine walk_clean;
  undefine walk_way;
  flush_cmd := false;
  undefine flush_cmd_host;
  undefine flush_cmd_clean;
  flush_done_msg := false;
  flush_busy := false;
  flushes := 0;
  finished := false;
  walk_unsent := 0;
  for i: id_t do
    history[i].check := UNUSED;
    history[i].done := false;
    undefine history[i].op;
    undefine history[i].line;
    undefine history[i].be;
    undefine history[i].data;
  end;
end;

-- hosts

procedure take_slot(s: slot_t);
var r: rsp_r;
begin
  undefine r;
  r.from_slot := false;
  r.id := slot[s].id;
  r.status := OK;
  r.data := slot[s].data;
  port_check(r);
  if READ_ENTRY_HELD then clear_entry(slot[s].entry); end;
  clear_slot(s);
end;

rule "switch takes a response from the queue"
  rsp_count > 0
==>
begin
  if rsp_chan[0].from_slot then
    if !slot[rsp_chan[0].slot].response then error "order entry for a slot with no data"; end;
    take_slot(rsp_chan[0].slot);
  else
    port_check(rsp_chan[0]);
  end;
  for i: 0..RSP_ENTRIES-1 do
    if i + 1 < rsp_count then
      rsp_chan[i] := rsp_chan[i + 1];
    end;
  end;
  rsp_count := rsp_count - 1;
  undefine rsp_chan[rsp_count];
end;

-- read-miss data waits in its return slot and may leave before or after
-- any queued response
ruleset s: slot_t do
  rule "switch takes read data from a slot"
    slot[s].response & !SLOT_ORDER
  ==>
  begin
    take_slot(s);
  end;
end;

-- a request is accepted with a free place and a reserved response; its
-- fence state is taken at acceptance and acted on at its first pass
-- through stage I
ruleset h: host_t; op: op_t; l: line_t do
  rule "host sends a request"
    accepted < REQUESTS & rsp_room()
    & exists p: place_t do !place[p].busy endexists
  ==>
  var id: id_t; be: be_t; d: data_t;
  begin
    be := 3;
    d := 0;
    if op = WRITE then d := 3 - expected_if_admitted(l, accepted); end;
    if op = PARTIAL then
      be := 1;
      d := 1 - expected_if_admitted(l, accepted) % 2;
    end;
    id := accepted;
    accepted := accepted + 1;
    owed := owed + 1;
    history[id].check := UNCHECKED;
    history[id].op := op;
    history[id].line := l;
    if op != READ then
      history[id].be := be;
      history[id].data := d;
    end;
    for p: place_t do
      if !place[p].busy then
        place[p].busy := true;
        place[p].fenced := fence[h];
        place[p].admitted := false;
        place[p].id := id;
        place[p].host := h;
        place[p].request.op := op;
        place[p].request.line := l;
        place[p].request.be := be;
        place[p].request.data := d;
        return;
      end;
    end;
  end;
end;

-- the host check at a request's first pass: a request fenced at acceptance
-- is DENIED; one that passes is admitted here only when it is sent back,
-- otherwise by the step that serves it
function line_held(p: place_t): boolean;
begin
  return exists q: place_t do
           place[q].busy & place[q].id < place[p].id
           & place[q].request.line = place[p].request.line
         endexists
       | exists e: entry_t do
           entry[e].kind != FREE & entry[e].line = place[p].request.line
           & !(entry[e].kind = READ_MISS & place[p].request.op = READ)
         endexists;
end;

ruleset p: place_t do
  rule "request is denied at its first pass"
    place[p].busy & !place[p].admitted & place[p].fenced
  ==>
  begin
    history[place[p].id].check := REFUSED;
    complete(place[p].id, DENIED, 0);
    clear_place(p);
  end;

  rule "request is sent back at its first pass"
    place[p].busy & !place[p].admitted & !place[p].fenced & line_held(p)
  ==>
  begin
    history[place[p].id].check := ADMITTED;
    place[p].admitted := true;
  end;
end;

-- service of one place: the pipeline is atomic here, so only the
-- same-line and hazard-entry rules are left to hold the order
ruleset p: place_t; v: way_t do
  rule "slice serves a place"
    place[p].busy & (place[p].admitted | !place[p].fenced)
    & !line_held(p)
    & victim_ok(place[p].host, v)
  ==>
  var r: request_t; h: host_t; id: id_t; w: 0..WAYS; e: 0..ENTRIES; s: 0..SLOTS;
  begin
    if !place[p].admitted then
      history[place[p].id].check := ADMITTED;
      place[p].admitted := true;
    end;
    r := place[p].request;
    h := place[p].host;
    id := place[p].id;
    w := hit_way(r.line);

    if w < WAYS then
      if r.op = READ then
        complete(id, OK, way[w].data);
      else
        way[w].data := merge(way[w].data, r.data, r.be);
        way[w].state := MOD;
        way[w].visited := false;
        complete(id, OK, 0);
      end;
      clear_place(p);

    elsif r.op = READ | r.op = PARTIAL then
      e := free_entry();
      s := free_slot();
      if e < ENTRIES & s < SLOTS then
        entry[e].phase := QUEUED;
        entry[e].line := r.line;
        entry[e].id := id;
        entry[e].host := h;
        entry[e].slot := s;
        entry[e].walker := false;
        slot[s].busy := true;
        slot[s].host := h;
        slot[s].entry := e;
        if r.op = READ then
          entry[e].kind := READ_MISS;
          slot[s].be := 0;
          slot[s].data := 0;
        else
          entry[e].kind := FILL;
          slot[s].be := r.be;
          slot[s].data := r.data;
          complete(id, OK, 0);
        end;
        enqueue(e);
        clear_place(p);
      end;

    else
      if way[v].state = MOD then
        e := free_entry();
        if e < ENTRIES & write_backs() < WB_ENTRIES then
          entry[e].kind := WRITE_BACK;
          entry[e].phase := QUEUED;
          entry[e].line := way[v].line;
          entry[e].host := h;
          entry[e].data := way[v].data;
          entry[e].walker := false;
          enqueue(e);
          install(v, r.line, h, r.data);
          complete(id, OK, 0);
          clear_place(p);
        end;
      else
        install(v, r.line, h, r.data);
        complete(id, OK, 0);
        clear_place(p);
      end;
    end;
  end;
end;

-- a fill allocates like a full-line write and turns its entry into the
-- victim's write-back
ruleset e: entry_t; v: way_t do
  rule "fill allocates"
    entry[e].kind = FILL & entry[e].phase = FILLED
    & victim_ok(entry[e].host, v)
    & (way[v].state = MOD -> write_backs() < WB_ENTRIES)
  ==>
  var s: slot_t; id: id_t; l: line_t; h: host_t;
  begin
    assert hit_way(entry[e].line) = WAYS "fill of a line that is already cached";
    s := entry[e].slot;
    id := entry[e].id;
    l := entry[e].line;
    h := entry[e].host;
    if way[v].state = MOD then
      entry[e].kind := WRITE_BACK;
      entry[e].phase := QUEUED;
      entry[e].line := way[v].line;
      entry[e].data := way[v].data;
      undefine entry[e].id;
      undefine entry[e].slot;
      enqueue(e);
    else
      clear_entry(e);
    end;
    install(v, l, h, slot[s].data);
    clear_slot(s);
  end;
end;

-- memory request queue, in order, one credit per request

rule "slice issues a memory request"
  issue_count > 0 & mreq_credits > 0
==>
var e: entry_t;
begin
  e := issue_queue[0];
  for i: entry_t do
    if i + 1 < issue_count then issue_queue[i] := issue_queue[i + 1]; end;
  end;
  issue_count := issue_count - 1;
  undefine issue_queue[issue_count];
  mreq_credits := mreq_credits - 1;
  assert mreq_count < MREQ_CREDITS "memory request sent without room";
  mreq_chan[mreq_count].line := entry[e].line;
  mreq_chan[mreq_count].id := e;
  if entry[e].kind = WRITE_BACK then
    mreq_chan[mreq_count].write := true;
    mreq_chan[mreq_count].data := entry[e].data;
    if entry[e].walker then walk_unsent := walk_unsent - 1; end;
    clear_entry(e);
  else
    assert entry[e].phase = QUEUED "memory read issued twice";
    mreq_chan[mreq_count].write := false;
    undefine mreq_chan[mreq_count].data;
    entry[e].phase := ISSUED;
  end;
  mreq_count := mreq_count + 1;
end;

rule "memory takes a request"
  mreq_count > 0
==>
var m: mreq_r;
begin
  m := mreq_chan[0];
  for i: 0..MREQ_CREDITS-1 do
    if i + 1 < mreq_count then mreq_chan[i] := mreq_chan[i + 1]; end;
  end;
  mreq_count := mreq_count - 1;
  undefine mreq_chan[mreq_count];
  if m.write then
    memory[m.line] := m.data;
  else
    if memory_read[m.id].busy | mrd_chan[m.id].busy then
      error "memory read with an id already in use";
    end;
    memory_read[m.id].busy := true;
    memory_read[m.id].data := memory[m.line];
  end;
  mreq_credit_chan := mreq_credit_chan + 1;
end;

rule "slice takes an mreq credit"
  mreq_credit_chan > 0
==>
begin
  if mreq_credits = MREQ_CREDITS then
    error "mreq credit beyond the number given";
  end;
  mreq_credit_chan := mreq_credit_chan - 1;
  mreq_credits := mreq_credits + 1;
end;

-- returns may leave memory in any order, each on an mrd credit; a credit
-- can still be on its way back for a slot that the slice has reserved
ruleset e: entry_t do
  rule "memory returns read data"
    memory_read[e].busy & mrd_credits > 0
  ==>
  begin
    mrd_credits := mrd_credits - 1;
    mrd_chan[e] := memory_read[e];
    memory_read[e].busy := false;
    undefine memory_read[e].data;
  end;
end;

rule "memory takes an mrd credit"
  mrd_credit_chan > 0
==>
begin
  if mrd_credits = SLOTS then
    error "mrd credit beyond the number of return slots";
  end;
  mrd_credit_chan := mrd_credit_chan - 1;
  mrd_credits := mrd_credits + 1;
end;

ruleset e: entry_t do
  rule "slice takes read data"
    mrd_chan[e].busy
  ==>
  var d: data_t; s: slot_t;
  begin
    if entry[e].kind = FREE | entry[e].kind = WRITE_BACK then
      error "read return for an entry with no read";
    end;
    if entry[e].phase != ISSUED then
      error "read return for an entry not waiting on memory";
    end;
    d := mrd_chan[e].data;
    mrd_chan[e].busy := false;
    undefine mrd_chan[e].data;
    s := entry[e].slot;
    slot[s].data := merge(d, slot[s].data, slot[s].be);
    if entry[e].kind = READ_MISS then
      slot[s].response := true;
      slot[s].id := entry[e].id;
      if SLOT_ORDER then
        assert rsp_count < RSP_ENTRIES "response queue overflow";
        undefine rsp_chan[rsp_count];
        rsp_chan[rsp_count].from_slot := true;
        rsp_chan[rsp_count].slot := s;
        rsp_count := rsp_count + 1;
      end;
      if !READ_ENTRY_HELD then clear_entry(e); end;
    else
      entry[e].phase := FILLED;
    end;
  end;
end;

-- flush and clean

ruleset h: host_t; clean: boolean do
  rule "control starts a flush"
    !flush_busy & flushes < FLUSHES
  ==>
  begin
    flushes := flushes + 1;
    flush_busy := true;
    flush_cmd := true;
    flush_cmd_host := h;
    flush_cmd_clean := clean;
  end;
end;

rule "slice takes a flush command"
  flush_cmd
==>
begin
  if walk != IDLE then error "flush command while a walk runs"; end;
  walk := DRAIN;
  walk_host := flush_cmd_host;
  walk_clean := flush_cmd_clean;
  fence[walk_host] := true;
  flush_cmd := false;
  undefine flush_cmd_host;
  undefine flush_cmd_clean;
end;

rule "walker waits for the host to drain"
  walk = DRAIN & !host_busy(walk_host)
==>
begin
  walk := WALK;
  walk_way := 0;
end;

rule "walker visits a way"
  walk = WALK
  & !(way[walk_way].state = MOD & way[walk_way].owner = walk_host
      & (free_entry() = ENTRIES | write_backs() = WB_ENTRIES))
==>
var e: 0..ENTRIES;
begin
  if way[walk_way].state != INV then
    if way[walk_way].owner = walk_host then
      if way[walk_way].state = MOD then
        e := free_entry();
        entry[e].kind := WRITE_BACK;
        entry[e].phase := QUEUED;
        entry[e].line := way[walk_way].line;
        entry[e].host := walk_host;
        entry[e].data := way[walk_way].data;
        entry[e].walker := true;
        walk_unsent := walk_unsent + 1;
        enqueue(e);
      end;
      if walk_clean then
        way[walk_way].state := EXC;
        way[walk_way].visited := true;
      else
        clear_way(walk_way);
      end;
    end;
  end;
  if walk_way = WAYS - 1 then
    walk := LAST_WB;
    undefine walk_way;
  else
    walk_way := walk_way + 1;
  end;
end;

-- done only when the walk's last write-back has left on mreq; a line that
-- another host wrote after the clean visited it may be M again
rule "walker reports done"
  walk = LAST_WB
  & !exists e: entry_t do entry[e].kind = WRITE_BACK & entry[e].walker endexists
==>
begin
  if walk_unsent != 0 then
    error "flush done before its write-backs left on mreq";
  end;
  for w: way_t do
    if way[w].state != INV then
      if way[w].owner = walk_host then
        if !walk_clean then
          error "line of the flushed host still valid after done";
        end;
        if way[w].state = MOD & way[w].visited then
          error "line of the cleaned host still modified after done";
        end;
      end;
    end;
  end;
  fence[walk_host] := false;
  walk := IDLE;
  undefine walk_host;
  undefine walk_clean;
  flush_done_msg := true;
end;

rule "control takes done"
  flush_done_msg
==>
begin
  if !flush_busy then error "flush done with no flush running"; end;
  flush_done_msg := false;
  flush_busy := false;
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
  forall v: way_t do forall w: way_t do
    (v != w & way[v].state != INV & way[w].state != INV) -> way[v].line != way[w].line
  endforall endforall;

invariant "every cached or remembered value is the last write"
  quiet() ->
    forall l: line_t do
      (hit_way(l) < WAYS -> way[hit_way(l)].data = expected(l, REQUESTS))
      & (hit_way(l) = WAYS -> memory[l] = expected(l, REQUESTS))
    endforall;

invariant "an exclusive line equals memory"
  forall w: way_t do
    (way[w].state = EXC & mreq_count = 0 & issue_count = 0) -> memory[way[w].line] = way[w].data
  endforall;

