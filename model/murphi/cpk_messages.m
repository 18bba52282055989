-- ----------------------------------------------------------------------
-- cpk_messages.m
-- Slot lifecycle messages of one bank and the map
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------

-- The run is split in two configurations to stay within minutes. With
-- MAP_CACHE false the map is one exact copy. With SHAPES 1 and DROPS false
-- every page is a body-only page with good framing. MUTANT selects a
-- known-bad variant of one rule, so that each check is seen to fail, and
-- 0 is the design.
const
  PAGES         : 2;
  SLOTS         : 4;
  POSITIONS     : 2;
  ENTRIES       : 2;
  READS         : 2;
  MAP_READS     : 1;
  WRITES        : 4;
  BREQ_DEPTH    : 3;
  MAP_CACHE     : true;
  SHAPES        : 3;
  DROPS         : true;
  MUTANT        : 0;

type
  page_t     : scalarset(PAGES);
  slot_t     : scalarset(SLOTS);
  pos_t      : 0..POSITIONS-1;
  entry_t    : 0..ENTRIES-1;
  count_t    : 0..SLOTS;

  -- Unused fields stay undefined so that equal entries are one state
  map_entry_t : record
    mapped   : boolean;
    has_body : boolean;
    body     : slot_t;
    has_tail : boolean;
    tail     : slot_t;
    pos      : pos_t;
  end;

  slot_state_t : enum { S_FREE, S_BODY, S_TAIL };
  image_t      : enum { IMG_OPEN, IMG_QUEUED, IMG_OKAY, IMG_ERROR };

  -- Slot contents use page_t itself. A type declared as an alias of page_t
  -- was not permuted by the symmetry reduction and gave false errors.
  slot_rec : record
    state : slot_state_t;
    data  : array [pos_t] of page_t;
    stage : array [pos_t] of page_t;
    live  : 0..POSITIONS;
    used  : 0..POSITIONS;
    image : image_t;
  end;

  entry_state_t : enum { E_FREE, E_INFLIGHT, E_COMMIT, E_ABORT, E_PENDING, E_ABORTED };

  entry_rec : record
    state       : entry_state_t;
    page        : page_t;
    dropped     : boolean;
    body_done   : boolean;
    body_error  : boolean;
    new         : map_entry_t;
    prev        : map_entry_t;
    reads_ahead : 0..READS;
    early_prev  : map_entry_t;
  end;

  write_kind_t : enum { W_BODY, W_IMAGE };

  write_rec : record
    kind  : write_kind_t;
    entry : entry_t;
    slot  : slot_t;
  end;

  map_req_kind_t : enum { M_COMMIT, M_ABORT };

  map_req_rec : record
    valid : boolean;
    kind  : map_req_kind_t;
    entry : entry_t;
    page  : page_t;
    value : map_entry_t;
  end;

  breq_kind_t : enum { B_READ, B_COMMIT_ACK, B_ABORT_ACK };

  breq_rec : record
    kind  : breq_kind_t;
    entry : entry_t;
    page  : page_t;
    value : map_entry_t;
  end;

  read_state_t : enum { R_QUEUED, R_DONE };

  body_count_t : array [slot_t] of 0..8;
  tail_count_t : array [slot_t] of array [pos_t] of 0..8;

  read_rec : record
    state : read_state_t;
    page  : page_t;
    value : map_entry_t;
  end;

var
  -- ----------------------------------------------------------------------
  -- Bank
  -- ----------------------------------------------------------------------
  slots        : array [slot_t] of slot_rec;
  open_valid   : boolean;
  open_slot    : slot_t;
  table        : array [entry_t] of entry_rec;
  table_head   : entry_t;
  table_count  : 0..ENTRIES;
  writes       : array [0..WRITES-1] of write_rec;
  write_count  : 0..WRITES;
  bank_reads   : array [0..READS-1] of read_rec;
  bank_count   : 0..READS;

  -- ----------------------------------------------------------------------
  -- Channels between bank and map
  -- ----------------------------------------------------------------------
  map_req      : map_req_rec;
  breq         : array [0..BREQ_DEPTH-1] of breq_rec;
  breq_count   : 0..BREQ_DEPTH;

  -- ----------------------------------------------------------------------
  -- Map cache: one line, one victim entry, the DRAM map table
  -- ----------------------------------------------------------------------
  line_valid   : boolean;
  line_page    : page_t;
  line_value   : map_entry_t;
  line_dirty   : boolean;
  victim_valid : boolean;
  victim_page  : page_t;
  victim_value : map_entry_t;
  victim_sent  : boolean;
  victim_gone  : boolean;
  fill_valid   : boolean;
  fill_page    : page_t;
  dram_map     : array [page_t] of map_entry_t;
  flight       : array [entry_t] of page_t;
  flight_head  : entry_t;
  flight_count : 0..ENTRIES;
  requests     : array [0..MAP_READS-1] of page_t;
  request_count: 0..MAP_READS;
  reads_out    : 0..READS;

  -- ----------------------------------------------------------------------
  -- Reference state
  -- ----------------------------------------------------------------------
  committed    : array [page_t] of map_entry_t;

-- ----------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------

function next_entry(e : entry_t) : entry_t;
begin
  if e = ENTRIES-1 then return 0; else return e+1; endif;
end;

function entry_index(offset : 0..ENTRIES-1) : entry_t;
begin
  return (table_head + offset) % ENTRIES;
end;

procedure set_unmapped(var value : map_entry_t);
begin
  undefine value;
  value.mapped := false;
end;

function same_entry(a : map_entry_t; b : map_entry_t) : boolean;
begin
  if a.mapped != b.mapped then return false; endif;
  if !a.mapped then return true; endif;
  if a.has_body != b.has_body | a.has_tail != b.has_tail then
    return false;
  endif;
  if a.has_body & a.body != b.body then return false; endif;
  if a.has_tail & (a.tail != b.tail | a.pos != b.pos) then return false; endif;
  return true;
end;

function free_slots() : count_t;
var n : count_t;
begin
  n := 0;
  for s : slot_t do
    if slots[s].state = S_FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function page_in_flight_list(p : page_t) : boolean;
begin
  for i : 0..ENTRIES-1 do
    if i < flight_count & flight[(flight_head + i) % ENTRIES] = p then
      return true;
    endif;
  endfor;
  return false;
end;

-- A version of p is accepted and its commit not yet applied at the map
function page_unresolved(p : page_t) : boolean;
begin
  for e : entry_t do
    if table[e].state = E_INFLIGHT & table[e].page = p then return true; endif;
    if table[e].state = E_COMMIT & map_req.valid & map_req.entry = e & table[e].page = p then
      return true;
    endif;
  endfor;
  return false;
end;

function read_waiting(p : page_t) : boolean;
begin
  return request_count > 0 & requests[0] = p & page_in_flight_list(p);
end;

procedure free_slot(s : slot_t);
begin
  if slots[s].state = S_FREE then
    error "slot freed twice";
  endif;
  slots[s].state := S_FREE;
  undefine slots[s].data;
  undefine slots[s].stage;
  slots[s].live := 0;
  slots[s].used := 0;
  slots[s].image := IMG_OPEN;
end;

procedure drop_tail(s : slot_t);
begin
  if slots[s].state != S_TAIL | slots[s].live = 0 then
    error "live count decremented below zero";
  endif;
  slots[s].live := slots[s].live - 1;
  if slots[s].live = 0 & !(open_valid & open_slot = s) then
    free_slot(s);
  endif;
end;

procedure push_write(kind : write_kind_t; e : entry_t; s : slot_t);
begin
  if write_count = WRITES then error "write queue overflow"; endif;
  undefine writes[write_count];
  writes[write_count].kind := kind;
  if kind = W_BODY then writes[write_count].entry := e; endif;
  writes[write_count].slot := s;
  write_count := write_count + 1;
end;

procedure pop_write();
begin
  for i : 0..WRITES-2 do
    if i+1 < write_count then writes[i] := writes[i+1]; else undefine writes[i]; endif;
  endfor;
  undefine writes[WRITES-1];
  write_count := write_count - 1;
end;

procedure close_open();
begin
  slots[open_slot].image := IMG_QUEUED;
  slots[open_slot].used := 0;
  push_write(W_IMAGE, 0, open_slot);
  open_valid := false;
  undefine open_slot;
end;

procedure push_breq(kind : breq_kind_t; e : entry_t; p : page_t; value : map_entry_t);
begin
  if breq_count = BREQ_DEPTH then error "breq overflow"; endif;
  undefine breq[breq_count];
  breq[breq_count].kind := kind;
  if kind != B_READ then breq[breq_count].entry := e; endif;
  breq[breq_count].page := p;
  if kind != B_ABORT_ACK then breq[breq_count].value := value; endif;
  breq_count := breq_count + 1;
end;

procedure pop_breq();
begin
  for i : 0..BREQ_DEPTH-1 do
    if i+1 < breq_count then breq[i] := breq[i+1]; else undefine breq[i]; endif;
  endfor;
  breq_count := breq_count - 1;
end;

-- Oldest entry still in flight, ENTRIES when none
function oldest_inflight() : 0..ENTRIES;
var e : entry_t;
begin
  for i : 0..ENTRIES-1 do
    if i < table_count then
      e := entry_index(i);
      if table[e].state = E_INFLIGHT then return e; endif;
    endif;
  endfor;
  return ENTRIES;
end;

function map_request_outstanding() : boolean;
begin
  return exists e : entry_t do table[e].state = E_COMMIT | table[e].state = E_ABORT endexists;
end;

function writes_done(e : entry_t) : boolean;
begin
  if table[e].new.has_body & !table[e].dropped & !table[e].body_done then return false; endif;
  if table[e].new.has_tail & !(table[e].dropped & MUTANT = 10) then
    if slots[table[e].new.tail].image != IMG_OKAY & slots[table[e].new.tail].image != IMG_ERROR then
      return false;
    endif;
  endif;
  return true;
end;

function writes_failed(e : entry_t) : boolean;
begin
  if table[e].dropped then return true; endif;
  if table[e].new.has_body & table[e].body_error then return true; endif;
  if table[e].new.has_tail & slots[table[e].new.tail].image = IMG_ERROR then return true; endif;
  return false;
end;

-- Map value that a lookup of p would find
function map_lookup(p : page_t) : map_entry_t;
begin
  if line_valid & line_page = p then return line_value; endif;
  if victim_valid & !victim_gone & victim_page = p then return victim_value; endif;
  return dram_map[p];
end;

function map_current(p : page_t) : boolean;
var value : map_entry_t;
begin
  value := map_lookup(p);
  return same_entry(value, committed[p]);
end;

function line_holds(p : page_t) : boolean;
begin
  return !MAP_CACHE | (line_valid & line_page = p);
end;

function map_value(p : page_t) : map_entry_t;
begin
  if MAP_CACHE then return line_value; endif;
  return dram_map[p];
end;

-- ----------------------------------------------------------------------
-- Holders of each slot, from the reference state
-- ----------------------------------------------------------------------

procedure count_holder(value : map_entry_t; var bodies : body_count_t; var tails : tail_count_t);
begin
  if value.mapped & value.has_body then
    bodies[value.body] := bodies[value.body] + 1;
  endif;
  if value.mapped & value.has_tail then
    tails[value.tail][value.pos] := tails[value.tail][value.pos] + 1;
  endif;
end;

-- Every slot is free, or the body of exactly one version, or the tail slot
-- of as many versions as its live count, one version per position
function ownership_holds() : boolean;
var bodies : body_count_t;
    tails  : tail_count_t;
    live   : 0..8;
begin
  for s : slot_t do
    bodies[s] := 0;
    for q : pos_t do tails[s][q] := 0; endfor;
  endfor;
  for p : page_t do
    count_holder(committed[p], bodies, tails);
  endfor;
  for e : entry_t do
    if table[e].state = E_INFLIGHT | (table[e].state = E_COMMIT & map_req.valid & map_req.entry = e) then
      count_holder(table[e].new, bodies, tails);
    endif;
    if table[e].state = E_PENDING then
      count_holder(table[e].prev, bodies, tails);
    endif;
  endfor;
  for i : 0..BREQ_DEPTH-1 do
    if i < breq_count & breq[i].kind = B_COMMIT_ACK then
      count_holder(breq[i].value, bodies, tails);
    endif;
  endfor;

  for s : slot_t do
    live := 0;
    for q : pos_t do
      if tails[s][q] > 1 then error "two versions hold one tail position"; endif;
      live := live + tails[s][q];
    endfor;
    if slots[s].state = S_BODY & (bodies[s] != 1 | live != 0) then
      error "body slot not held by exactly one version";
    endif;
    if slots[s].state = S_FREE & (bodies[s] != 0 | live != 0) then
      error "free slot still held by a version";
    endif;
    if slots[s].state = S_TAIL & bodies[s] != 0 then
      error "tail slot also held as a body slot";
    endif;
    if slots[s].state = S_TAIL & slots[s].live != live then
      error "live count differs from the live tails in the slot";
    endif;
  endfor;
  return true;
end;

-- ----------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------

startstate "reset"
begin
  for s : slot_t do
    undefine slots[s];
    slots[s].state := S_FREE;
    slots[s].live := 0;
    slots[s].used := 0;
    slots[s].image := IMG_OPEN;
  endfor;
  open_valid := false;
  undefine open_slot;
  for e : entry_t do
    undefine table[e];
    table[e].state := E_FREE;
  endfor;
  table_head := 0;
  table_count := 0;
  undefine writes;
  write_count := 0;
  undefine bank_reads;
  bank_count := 0;
  undefine map_req;
  map_req.valid := false;
  undefine breq;
  breq_count := 0;
  line_valid := false;
  undefine line_page;
  undefine line_value;
  line_dirty := false;
  victim_valid := false;
  undefine victim_page;
  undefine victim_value;
  victim_sent := false;
  victim_gone := false;
  fill_valid := false;
  undefine fill_page;
  for p : page_t do
    set_unmapped(dram_map[p]);
    set_unmapped(committed[p]);
  endfor;
  undefine flight;
  flight_head := 0;
  flight_count := 0;
  undefine requests;
  request_count := 0;
  reads_out := 0;
end;

-- ----------------------------------------------------------------------
-- Distributor and bank: accept a page and allocate its slots
-- ----------------------------------------------------------------------

function new_tail_needed(shape : 1..3) : boolean;
begin
  return shape != 1 & !(open_valid & slots[open_slot].used < POSITIONS);
end;

-- Allocation is in acceptance order, so it is folded into acceptance here.
-- The guard on free slots stands for the allocation stall of an exhausted
-- class, which the small pool would otherwise reach with committed pages.
-- shape 1 body only, 2 tail only, 3 body and tail
ruleset p : page_t; shape : 1..3; dropped : boolean; body : slot_t; tail : slot_t do
  rule "accept page"
    table_count < ENTRIES & !read_waiting(p) & shape <= SHAPES & (dropped -> DROPS)
    & (shape = 2 -> body = tail)
    & (shape != 2 -> slots[body].state = S_FREE)
    & (new_tail_needed(shape) & !(dropped & MUTANT != 10) -> (slots[tail].state = S_FREE & tail != body))
    & (shape != 2 & !(new_tail_needed(shape) & !(dropped & MUTANT != 10)) -> tail = body)
  ==>
  var e : entry_t;
  begin
    e := entry_index(table_count);
    undefine table[e];
    table[e].state := E_INFLIGHT;
    table[e].page := p;
    table[e].dropped := dropped;
    table[e].body_done := false;
    table[e].body_error := false;
    table[e].reads_ahead := 0;
    undefine table[e].new;
    table[e].new.mapped := true;
    table[e].new.has_body := (shape != 2);
    -- A dropped page never reaches the tail step, so it appends no tail
    table[e].new.has_tail := (shape != 1) & !(dropped & MUTANT != 10);

    -- Previous version taken at acceptance, as the review cases had it
    if MUTANT = 2 then
      table[e].early_prev := map_lookup(p);
    endif;
    if MUTANT = 3 then
      table[e].early_prev := map_lookup(p);
      for i : 0..ENTRIES-1 do
        if i < table_count
           & (table[entry_index(i)].state = E_INFLIGHT | table[entry_index(i)].state = E_COMMIT)
           & table[entry_index(i)].page = p then
          table[e].early_prev := table[entry_index(i)].new;
        endif;
      endfor;
    endif;

    if table[e].new.has_body then
      slots[body].state := S_BODY;
      table[e].new.body := body;
      if !dropped then
        push_write(W_BODY, e, body);
      endif;
    endif;

    if table[e].new.has_tail then
      if open_valid & slots[open_slot].used = POSITIONS then
        close_open();
      endif;
      if !open_valid then
        slots[tail].state := S_TAIL;
        slots[tail].image := IMG_OPEN;
        slots[tail].live := 0;
        slots[tail].used := 0;
        open_valid := true;
        open_slot := tail;
      endif;
      table[e].new.tail := open_slot;
      table[e].new.pos := slots[open_slot].used;
      if !dropped then
        slots[open_slot].stage[slots[open_slot].used] := p;
      endif;
      slots[open_slot].used := slots[open_slot].used + 1;
      slots[open_slot].live := slots[open_slot].live + 1;
    endif;
    table_count := table_count + 1;

    flight[(flight_head + flight_count) % ENTRIES] := p;
    flight_count := flight_count + 1;
  end;
endruleset;

-- Flush timer expiry closes the open slot
rule "flush open tail slot"
  open_valid & slots[open_slot].used > 0
==>
begin
  close_open();
end;

-- ----------------------------------------------------------------------
-- Memory: write responses in the bank's issue order
-- ----------------------------------------------------------------------

ruleset okay : boolean do
  rule "write response"
    write_count > 0
  ==>
  var s : slot_t;
      e : entry_t;
  begin
    s := writes[0].slot;
    if writes[0].kind = W_BODY then
      e := writes[0].entry;
      if table[e].state != E_INFLIGHT | !table[e].new.has_body | table[e].new.body != s then
        error "body write response for an entry not in flight";
      endif;
      table[e].body_done := true;
      table[e].body_error := !okay;
      if okay then
        slots[s].data[0] := table[e].page;
      else
        undefine slots[s].data;
      endif;
    else
      if slots[s].state != S_TAIL | slots[s].image != IMG_QUEUED then
        error "image write response for a slot that is not waiting";
      endif;
      if okay then
        slots[s].data := slots[s].stage;
        slots[s].image := IMG_OKAY;
        undefine slots[s].stage;
      else
        undefine slots[s].data;
        undefine slots[s].stage;
        slots[s].image := IMG_ERROR;
      endif;
    endif;
    pop_write();
  end;
endruleset;

-- ----------------------------------------------------------------------
-- Bank: commit or abort the oldest entry in flight
-- ----------------------------------------------------------------------

ruleset pick : entry_t do
  rule "commit or abort"
    table[pick].state = E_INFLIGHT & !map_request_outstanding() & writes_done(pick)
    & (pick = oldest_inflight() | MUTANT = 1)
  ==>
  begin
    undefine map_req;
    map_req.valid := true;
    map_req.entry := pick;
    map_req.page := table[pick].page;
    if writes_failed(pick) & MUTANT != 7 then
      if table[pick].new.has_body then
        free_slot(table[pick].new.body);
      endif;
      if table[pick].new.has_tail then
        drop_tail(table[pick].new.tail);
      endif;
      map_req.kind := M_ABORT;
      table[pick].state := E_ABORT;
    else
      map_req.kind := M_COMMIT;
      map_req.value := table[pick].new;
      table[pick].state := E_COMMIT;
    endif;
    table[pick].body_done := false;
    table[pick].body_error := false;
    table[pick].dropped := false;
  end;
endruleset;

-- ----------------------------------------------------------------------
-- Map: commit and abort requests
-- ----------------------------------------------------------------------

rule "map abort"
  map_req.valid & map_req.kind = M_ABORT & breq_count < BREQ_DEPTH
==>
begin
  if flight_count = 0 | flight[flight_head] != map_req.page then
    error "abort out of acceptance order";
  endif;
  flight_head := next_entry(flight_head);
  flight_count := flight_count - 1;
  push_breq(B_ABORT_ACK, map_req.entry, map_req.page, map_req.value);
  undefine map_req;
  map_req.valid := false;
end;

rule "map commit"
  map_req.valid & map_req.kind = M_COMMIT & breq_count < BREQ_DEPTH & line_holds(map_req.page)
==>
var p : page_t;
    e : entry_t;
    older : boolean;
    previous : map_entry_t;
begin
  p := map_req.page;
  e := map_req.entry;
  if flight_count = 0 | flight[flight_head] != p then
    error "commit out of acceptance order";
  endif;
  older := true;
  for i : 0..ENTRIES-1 do
    if entry_index(i) = e then older := false; endif;
    if older & i < table_count & table[entry_index(i)].state = E_INFLIGHT
       & table[entry_index(i)].page = p then
      error "commit out of acceptance order, ahead of an older version";
    endif;
  endfor;
  previous := map_value(p);
  if !same_entry(previous, committed[p]) then
    error "map returns a previous version that is not the newest committed";
  endif;

  flight_head := next_entry(flight_head);
  flight_count := flight_count - 1;
  push_breq(B_COMMIT_ACK, e, p, previous);
  if MAP_CACHE then
    line_value := map_req.value;
    line_dirty := true;
  else
    dram_map[p] := map_req.value;
  endif;
  committed[p] := map_req.value;
  undefine map_req;
  map_req.valid := false;
end;

-- ----------------------------------------------------------------------
-- Map: reads at the head of the request queue
-- ----------------------------------------------------------------------

ruleset p : page_t do
  rule "read request"
    request_count < MAP_READS
  ==>
  begin
    requests[request_count] := p;
    request_count := request_count + 1;
  end;
endruleset;

rule "map read"
  request_count > 0 & !map_req.valid & breq_count < BREQ_DEPTH & reads_out < READS
  & line_holds(requests[0]) & (!page_in_flight_list(requests[0]) | MUTANT = 4)
==>
var p : page_t;
    value : map_entry_t;
begin
  p := requests[0];
  value := map_value(p);
  if page_unresolved(p) then
    error "read looked up while a newer version is in flight";
  endif;
  if !same_entry(value, committed[p]) then
    error "read looked up a version that is not the newest committed";
  endif;
  push_breq(B_READ, 0, p, value);
  reads_out := reads_out + 1;
  for i : 0..MAP_READS-1 do
    if i+1 < request_count then requests[i] := requests[i+1]; else undefine requests[i]; endif;
  endfor;
  request_count := request_count - 1;
end;

-- ----------------------------------------------------------------------
-- Map: misses, fills and write-backs
-- ----------------------------------------------------------------------

function wanted_valid() : boolean;
begin
  if map_req.valid & map_req.kind = M_COMMIT then return true; endif;
  return request_count > 0 & (!page_in_flight_list(requests[0]) | MUTANT = 4);
end;

function wanted_page() : page_t;
begin
  if map_req.valid & map_req.kind = M_COMMIT then return map_req.page; endif;
  return requests[0];
end;

-- A miss found in the victim entry takes it back. An entry already sent
-- stays, superseded, until its response and is then dropped whatever the
-- response, because the line now holds the value.
rule "map miss from victim"
  MAP_CACHE & !fill_valid & wanted_valid() & !line_holds(wanted_page()) & MUTANT != 5
  & victim_valid & !victim_gone & victim_page = wanted_page() & !(line_valid & line_dirty)
==>
begin
  line_valid := true;
  line_page := victim_page;
  line_value := victim_value;
  line_dirty := true;
  if victim_sent then
    victim_gone := true;
  else
    victim_valid := false;
    undefine victim_page;
    undefine victim_value;
  endif;
end;

rule "map miss"
  MAP_CACHE & !fill_valid & wanted_valid() & !line_holds(wanted_page())
  & !(victim_valid & !victim_gone & victim_page = wanted_page() & MUTANT != 5)
  & !(line_valid & line_dirty & victim_valid)
==>
begin
  if line_valid & line_dirty then
    victim_valid := true;
    victim_page := line_page;
    victim_value := line_value;
    victim_sent := false;
    victim_gone := false;
  endif;
  line_valid := false;
  undefine line_page;
  undefine line_value;
  line_dirty := false;
  fill_valid := true;
  fill_page := wanted_page();
end;

ruleset okay : boolean do
  rule "map fill response"
    fill_valid
  ==>
  begin
    if okay then
      line_valid := true;
      line_page := fill_page;
      line_value := dram_map[fill_page];
      line_dirty := false;
      fill_valid := false;
      undefine fill_page;
    endif;
  end;
endruleset;

rule "map write-back"
  victim_valid & !victim_sent & !victim_gone
==>
begin
  victim_sent := true;
end;

ruleset okay : boolean do
  rule "map write-back response"
    victim_valid & victim_sent
  ==>
  begin
    if okay then
      dram_map[victim_page] := victim_value;
    endif;
    if okay | victim_gone | MUTANT = 6 then
      victim_valid := false;
      undefine victim_page;
      undefine victim_value;
      victim_gone := false;
    endif;
    victim_sent := false;
  end;
endruleset;

-- ----------------------------------------------------------------------
-- Bank: breq items in arrival order
-- ----------------------------------------------------------------------

rule "bank breq"
  breq_count > 0 & (breq[0].kind != B_READ | bank_count < READS)
==>
var e : entry_t;
begin
  if breq[0].kind = B_READ then
    undefine bank_reads[bank_count];
    bank_reads[bank_count].state := R_QUEUED;
    bank_reads[bank_count].page := breq[0].page;
    bank_reads[bank_count].value := breq[0].value;
    bank_count := bank_count + 1;
  else
    e := breq[0].entry;
    if breq[0].kind = B_COMMIT_ACK then
      if table[e].state != E_COMMIT then
        error "commit acknowledge for an entry that did not commit";
      endif;
      table[e].state := E_PENDING;
      if MUTANT = 2 | MUTANT = 3 then
        table[e].prev := table[e].early_prev;
      else
        table[e].prev := breq[0].value;
      endif;
      -- Reads up to and including the youngest read of the same page
      table[e].reads_ahead := 0;
      for i : 0..READS-1 do
        if i < bank_count & (bank_reads[i].page = table[e].page) != (MUTANT = 11) then
          if MUTANT = 12 then
            table[e].reads_ahead := i;
          else
            table[e].reads_ahead := i + 1;
          endif;
        endif;
      endfor;
    else
      if table[e].state != E_ABORT then
        error "abort acknowledge for an entry that did not abort";
      endif;
      table[e].state := E_ABORTED;
    endif;
    undefine table[e].new;
    undefine table[e].early_prev;
    table[e].body_done := false;
    table[e].body_error := false;
    table[e].dropped := false;
  endif;
  pop_breq();
end;

-- ----------------------------------------------------------------------
-- Bank: reads in order, DRAM returns data any time before the last beat
-- ----------------------------------------------------------------------

ruleset okay : boolean do
  rule "read data"
    exists i : 0..READS-1 do i < bank_count & bank_reads[i].state = R_QUEUED endexists
  ==>
  var i : 0..READS-1;
      value : map_entry_t;
      p : page_t;
  begin
    i := 0;
    for j : 0..READS-1 do
      if j < bank_count & bank_reads[j].state = R_QUEUED & (i = j | bank_reads[i].state != R_QUEUED) then
        i := j;
      endif;
    endfor;
    value := bank_reads[i].value;
    p := bank_reads[i].page;
    if okay & value.mapped then
      if value.has_body then
        if slots[value.body].state != S_BODY | isundefined(slots[value.body].data[0]) then
          error "read finds its body slot freed or unwritten";
        endif;
        if slots[value.body].data[0] != p then
          error "read returns another version in its body slot";
        endif;
      endif;
      if value.has_tail then
        if slots[value.tail].state != S_TAIL | isundefined(slots[value.tail].data[value.pos]) then
          error "read finds its tail slot freed or unwritten";
        endif;
        if slots[value.tail].data[value.pos] != p then
          error "read returns another version in its tail slot";
        endif;
      endif;
    endif;
    bank_reads[i].state := R_DONE;
    undefine bank_reads[i].value;
  end;
endruleset;

-- The last beat leaves on the read stream, possibly much later
rule "read finished"
  bank_count > 0 & bank_reads[0].state = R_DONE
==>
begin
  for i : 0..READS-1 do
    if i+1 < bank_count then bank_reads[i] := bank_reads[i+1]; else undefine bank_reads[i]; endif;
  endfor;
  bank_count := bank_count - 1;
  reads_out := reads_out - 1;
  for e : entry_t do
    if table[e].state = E_PENDING & table[e].reads_ahead > 0 then
      table[e].reads_ahead := table[e].reads_ahead - 1;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------
-- Bank: release in order
-- ----------------------------------------------------------------------

rule "release"
  table_count > 0
  & (table[table_head].state = E_ABORTED
     | (table[table_head].state = E_PENDING & (table[table_head].reads_ahead = 0 | MUTANT = 8)))
==>
var prev : map_entry_t;
    s : slot_t;
begin
  if table[table_head].state = E_PENDING then
    prev := table[table_head].prev;
    if prev.mapped & prev.has_body then
      free_slot(prev.body);
    endif;
    if prev.mapped & prev.has_tail then
      if MUTANT = 9 then
        s := prev.tail;
        if slots[s].state != S_FREE then free_slot(s); endif;
      else
        drop_tail(prev.tail);
      endif;
    endif;
  endif;
  undefine table[table_head];
  table[table_head].state := E_FREE;
  table_head := next_entry(table_head);
  table_count := table_count - 1;
end;

-- ----------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------

invariant "slot ownership and live counts"
  ownership_holds();

invariant "a closed tail slot with no live tail is free"
  forall s : slot_t do
    (slots[s].state = S_TAIL & slots[s].live = 0) -> (open_valid & open_slot = s)
  endforall;

invariant "map holds the newest committed version"
  forall p : page_t do
    map_current(p)
  endforall;

function version_live(p : page_t; value : map_entry_t) : boolean;
begin
  if !value.mapped then return true; endif;
  if same_entry(value, committed[p]) then return true; endif;
  for e : entry_t do
    if table[e].state = E_PENDING & table[e].page = p & same_entry(value, table[e].prev) then
      return true;
    endif;
  endfor;
  for i : 0..BREQ_DEPTH-1 do
    if i < breq_count & breq[i].kind = B_COMMIT_ACK & breq[i].page = p
       & same_entry(value, breq[i].value) then
      return true;
    endif;
  endfor;
  return false;
end;

invariant "a read keeps its version until its data returns"
  (forall i : 0..BREQ_DEPTH-1 do
     (i < breq_count & breq[i].kind = B_READ) -> version_live(breq[i].page, breq[i].value)
   endforall)
  & (forall i : 0..READS-1 do
     (i < bank_count & bank_reads[i].state = R_QUEUED) -> version_live(bank_reads[i].page, bank_reads[i].value)
   endforall);
