-- ----------------------------------------------------------------------
-- cpk_map_queue.m
-- Map pipeline, miss queue and victim buffer of one set
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------

-- Both pages share the one set of one way, so every install evicts the
-- other page. A map entry is a version number of its page, counted modulo
-- VERSIONS, and 0 is the unmapped entry that the table starts with.
-- One accepted page is in flight at a time, because two ran past five
-- minutes. MUTANT 0 is the design, other values are known-bad variants.
const
  PAGES     : 2;
  ENTRIES   : 2;
  VICTIMS   : 2;
  BEATS     : 2;
  FLIGHT    : 1;
  DEPTH     : 3;
  VERSIONS  : 2;
  MUTANT    : 0;

type
  page_t    : scalarset(PAGES);
  entry_t   : 0..ENTRIES-1;
  victim_t  : 0..VICTIMS-1;
  value_t   : 0..VERSIONS-1;
  op_t      : enum { OP_INSTALL, OP_COMMIT, OP_READ, OP_PREFETCH };

  row_rec : record
    valid : boolean;
    dirty : boolean;
    page  : page_t;
    value : value_t;
  end;

  queue_rec : record
    valid : boolean;
    ready : boolean;
    dirty : boolean;
    page  : page_t;
    value : value_t;
  end;

  victim_rec : record
    valid : boolean;
    dirty : boolean;
    sent  : boolean;
    page  : page_t;
    value : value_t;
  end;

  -- Entries of the beat and the lanes it writes, as they joined it
  beat_rec : record
    mask       : array [victim_t] of boolean;
    lane_valid : array [page_t] of boolean;
    lane_value : array [page_t] of value_t;
  end;

  stage_rec : record
    op         : op_t;
    page       : page_t;
    entry      : entry_t;
    generation : boolean;
  end;

  wait_rec : record
    waiting : boolean;
    any     : boolean;
    entry   : entry_t;
  end;

var
  -- ----------------------------------------------------------------------
  -- Cache
  -- ----------------------------------------------------------------------
  row           : row_rec;
  queue         : array [entry_t] of queue_rec;
  fills         : array [0..ENTRIES-1] of entry_t;
  fill_count    : 0..ENTRIES;
  victims       : array [victim_t] of victim_rec;
  beats         : array [0..BEATS-1] of beat_rec;
  beat_count    : 0..BEATS;
  assembling    : boolean;

  -- ----------------------------------------------------------------------
  -- Pipeline, oldest operation first
  -- ----------------------------------------------------------------------
  pipe          : array [0..DEPTH-1] of stage_rec;
  pipe_count    : 0..DEPTH;

  -- ----------------------------------------------------------------------
  -- Request sources
  -- ----------------------------------------------------------------------
  flight        : array [0..FLIGHT-1] of page_t;
  flight_count  : 0..FLIGHT;
  commit_held   : boolean;
  commit_wait   : wait_rec;
  read_held     : boolean;
  read_page     : page_t;
  read_wait     : wait_rec;
  read_blocked  : boolean;
  generation    : boolean;
  prefetch_held : boolean;
  prefetch_page : page_t;

  -- ----------------------------------------------------------------------
  -- Memory and reference state
  -- ----------------------------------------------------------------------
  dram          : array [page_t] of value_t;
  committed     : array [page_t] of value_t;

-- ----------------------------------------------------------------------
-- Searches
-- ----------------------------------------------------------------------

function row_holds(p : page_t) : boolean;
begin
  return row.valid & row.page = p;
end;

function queue_match(p : page_t) : boolean;
begin
  return exists e : entry_t do queue[e].valid & queue[e].page = p endexists;
end;

function queue_index(p : page_t) : entry_t;
begin
  for e : entry_t do
    if queue[e].valid & queue[e].page = p then return e; endif;
  endfor;
  error "queue index of a page not in the queue";
end;

function queue_full() : boolean;
begin
  return forall e : entry_t do queue[e].valid endforall;
end;

function free_index() : entry_t;
begin
  for e : entry_t do
    if !queue[e].valid then return e; endif;
  endfor;
  return 0;
end;

function victim_match(p : page_t) : boolean;
begin
  return exists v : victim_t do victims[v].valid & victims[v].page = p endexists;
end;

function victim_index(p : page_t) : victim_t;
begin
  for v : victim_t do
    if victims[v].valid & victims[v].page = p then return v; endif;
  endfor;
  error "victim index of a page not in the buffer";
end;

-- Room for a dirty victim: a free entry, or a clean one that is dropped
function victim_room(v : victim_t) : boolean;
begin
  return !victims[v].valid | !victims[v].dirty;
end;

function victims_free() : boolean;
begin
  return exists v : victim_t do victim_room(v) endexists;
end;

function victim_live(v : victim_t) : boolean;
begin
  return victims[v].valid & victims[v].dirty & !victims[v].sent;
end;

function in_flight(p : page_t) : boolean;
begin
  return exists i : 0..FLIGHT-1 do i < flight_count & flight[i] = p endexists;
end;

-- Value that a lookup of p would end with: the row, a queue entry whose
-- data is in, the victim buffer, else the table
function map_lookup(p : page_t) : value_t;
begin
  if row_holds(p) then return row.value; endif;
  for e : entry_t do
    if queue[e].valid & queue[e].ready & queue[e].page = p then return queue[e].value; endif;
  endfor;
  if victim_match(p) then return victims[victim_index(p)].value; endif;
  return dram[p];
end;

function writer_in_pipe() : boolean;
begin
  return exists i : 0..DEPTH-1 do
    i < pipe_count & (pipe[i].op = OP_INSTALL | pipe[i].op = OP_COMMIT)
  endexists;
end;

function op_in_pipe(op : op_t) : boolean;
begin
  return exists i : 0..DEPTH-1 do i < pipe_count & pipe[i].op = op endexists;
end;

function install_in_pipe(e : entry_t) : boolean;
begin
  return exists i : 0..DEPTH-1 do
    i < pipe_count & pipe[i].op = OP_INSTALL & pipe[i].entry = e
  endexists;
end;

-- ----------------------------------------------------------------------
-- Queue and buffer updates
-- ----------------------------------------------------------------------

procedure push_fill(e : entry_t);
begin
  if fill_count = ENTRIES then error "fill order overflow"; endif;
  fills[fill_count] := e;
  fill_count := fill_count + 1;
end;

procedure pop_fill();
begin
  for i : 0..ENTRIES-1 do
    if i+1 < fill_count then fills[i] := fills[i+1]; else undefine fills[i]; endif;
  endfor;
  fill_count := fill_count - 1;
end;

procedure clear_victim(v : victim_t);
begin
  undefine victims[v];
  victims[v].valid := false;
  victims[v].dirty := false;
  victims[v].sent := false;
end;

procedure clear_entry(e : entry_t);
begin
  undefine queue[e];
  queue[e].valid := false;
  queue[e].ready := false;
  queue[e].dirty := false;
end;

-- A miss takes the page back from the victim buffer into a free entry, or
-- allocates one for a fill, unless an entry holds the page or none is free
procedure allocate(p : page_t);
var e : entry_t;
    v : victim_t;
begin
  if (queue_match(p) & MUTANT != 1) | queue_full() then return; endif;

  e := free_index();
  queue[e].valid := true;
  queue[e].page := p;
  -- A take frees the entry at once and drops it from a beat that is out,
  -- whose response then finds no entry
  if victim_match(p) & MUTANT != 2 then
    v := victim_index(p);
    queue[e].ready := true;
    queue[e].dirty := victims[v].dirty;
    queue[e].value := victims[v].value;
    if MUTANT != 5 then
      for b : 0..BEATS-1 do
        if b < beat_count | (b = beat_count & assembling) then beats[b].mask[v] := false; endif;
      endfor;
    endif;
    clear_victim(v);
  else
    queue[e].ready := false;
    queue[e].dirty := false;
    push_fill(e);
  endif;
end;

procedure join_beat(v : victim_t);
begin
  victims[v].sent := true;
  beats[beat_count].mask[v] := true;
  beats[beat_count].lane_valid[victims[v].page] := true;
  beats[beat_count].lane_value[victims[v].page] := victims[v].value;
end;

-- A commit or read that missed waits for its page's entry, or for any
-- entry when the queue was full
procedure park(p : page_t; var wait : wait_rec);
begin
  wait.waiting := true;
  wait.any := !queue_match(p) & queue_full();
  if queue_match(p) then
    wait.entry := queue_index(p);
  else
    wait.entry := free_index();
  endif;
  allocate(p);
end;

procedure wake(e : entry_t; var wait : wait_rec);
begin
  if wait.waiting & (wait.any | wait.entry = e) then
    undefine wait;
    wait.waiting := false;
  endif;
end;

-- ----------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------

startstate "reset"
begin
  undefine row;
  row.valid := false;
  for e : entry_t do clear_entry(e); endfor;
  undefine fills;
  fill_count := 0;
  for v : victim_t do clear_victim(v); endfor;
  undefine beats;
  beat_count := 0;
  assembling := false;
  undefine pipe;
  pipe_count := 0;
  undefine flight;
  flight_count := 0;
  commit_held := false;
  undefine commit_wait;
  commit_wait.waiting := false;
  read_held := false;
  undefine read_page;
  undefine read_wait;
  read_wait.waiting := false;
  read_blocked := false;
  generation := false;
  prefetch_held := false;
  undefine prefetch_page;
  for p : page_t do
    dram[p] := 0;
    committed[p] := 0;
  endfor;
end;

-- ----------------------------------------------------------------------
-- Sources: acceptance, commit requests, the page read and prefetches
-- ----------------------------------------------------------------------

ruleset p : page_t do
  rule "accept page"
    flight_count < FLIGHT
  ==>
  begin
    flight[flight_count] := p;
    flight_count := flight_count + 1;
  end;
endruleset;

-- The oldest version in flight has all its write responses
rule "commit request"
  flight_count > 0 & !commit_held
==>
begin
  commit_held := true;
end;

ruleset p : page_t do
  rule "read request"
    !read_held
  ==>
  begin
    read_held := true;
    read_page := p;
  end;
endruleset;

ruleset p : page_t do
  rule "prefetch request"
    !prefetch_held
  ==>
  begin
    prefetch_held := true;
    prefetch_page := p;
  end;
endruleset;

-- ----------------------------------------------------------------------
-- Issue
-- ----------------------------------------------------------------------

-- With one set the interlock and the port owned by a writer at stage 2
-- hold every issue while a writer is in the pipeline. The choice among
-- ready operations is left free, which contains the priority order.
procedure issue(op : op_t; p : page_t; e : entry_t);
begin
  undefine pipe[pipe_count];
  pipe[pipe_count].op := op;
  pipe[pipe_count].page := p;
  if op = OP_INSTALL then pipe[pipe_count].entry := e; endif;
  if op = OP_READ then pipe[pipe_count].generation := generation; endif;
  pipe_count := pipe_count + 1;
end;

ruleset e : entry_t do
  rule "issue install"
    pipe_count < DEPTH & !writer_in_pipe()
    & queue[e].valid & queue[e].ready & !install_in_pipe(e) & victims_free()
  ==>
  begin
    issue(OP_INSTALL, queue[e].page, e);
  end;
endruleset;

rule "issue commit"
  pipe_count < DEPTH & !writer_in_pipe()
  & commit_held & !commit_wait.waiting & !op_in_pipe(OP_COMMIT)
==>
begin
  issue(OP_COMMIT, flight[0], 0);
end;

-- A blocked read is issued again behind its own earlier copies
rule "issue read"
  pipe_count < DEPTH & !writer_in_pipe()
  & read_held & !read_wait.waiting & (read_blocked | !op_in_pipe(OP_READ))
==>
begin
  issue(OP_READ, read_page, 0);
end;

rule "issue prefetch"
  pipe_count < DEPTH & !writer_in_pipe()
  & prefetch_held & !op_in_pipe(OP_PREFETCH)
==>
begin
  issue(OP_PREFETCH, prefetch_page, 0);
end;

-- ----------------------------------------------------------------------
-- Stage 2
-- ----------------------------------------------------------------------

rule "stage 2"
  pipe_count > 0
==>
var op : stage_rec;
    p  : page_t;
    e  : entry_t;
    v  : victim_t;
    previous : value_t;
begin
  op := pipe[0];
  for i : 0..DEPTH-1 do
    if i+1 < pipe_count then pipe[i] := pipe[i+1]; else undefine pipe[i]; endif;
  endfor;
  pipe_count := pipe_count - 1;
  p := op.page;

  switch op.op
  case OP_INSTALL:
    -- A dirty victim that finds no free or clean entry leaves the install
    -- unwritten. A clean victim takes a free entry, else a clean one, else
    -- it is dropped.
    e := op.entry;
    if !queue[e].valid | !queue[e].ready | queue[e].page != p then
      error "install of an entry whose data is not in";
    endif;
    if row.valid & row.dirty & !victims_free() then return; endif;

    if row.valid & !(row.dirty & MUTANT = 3) then
      for w : victim_t do
        if !victims[w].valid & isundefined(v) then v := w; endif;
      endfor;
      for w : victim_t do
        if victim_room(w) & isundefined(v) then v := w; endif;
      endfor;
      if !isundefined(v) then
        victims[v].valid := true;
        victims[v].dirty := row.dirty;
        victims[v].sent := false;
        victims[v].page := row.page;
        victims[v].value := row.value;
      endif;
    endif;
    row.valid := true;
    row.dirty := queue[e].dirty;
    row.page := p;
    row.value := queue[e].value;
    clear_entry(e);
    wake(e, commit_wait);
    wake(e, read_wait);

  case OP_COMMIT:
    if !commit_held | flight_count = 0 | flight[0] != p then
      error "commit that the bank does not hold";
    endif;
    if row_holds(p) then
      previous := row.value;
    elsif MUTANT = 4 then
      previous := 0;
    else
      park(p, commit_wait);
      return;
    endif;

    if previous != committed[p] then
      error "commit returns a previous version that is not the newest committed";
    endif;
    committed[p] := (committed[p] + 1) % VERSIONS;
    if row_holds(p) then
      row.value := committed[p];
      row.dirty := true;
    endif;
    for i : 0..FLIGHT-1 do
      if i+1 < flight_count then flight[i] := flight[i+1]; else undefine flight[i]; endif;
    endfor;
    flight_count := flight_count - 1;
    commit_held := false;
    undefine commit_wait;
    commit_wait.waiting := false;

  case OP_READ:
    -- A copy of an older generation does nothing. A read of a page in
    -- flight is blocked and issued again.
    if op.generation != generation & MUTANT != 7 then return; endif;
    if !read_held | read_page != p then error "read that the map does not hold"; endif;
    if in_flight(p) then
      read_blocked := true;
      return;
    endif;
    generation := !generation;
    read_blocked := false;
    if row_holds(p) then
      previous := row.value;
    elsif MUTANT = 6 then
      previous := 0;
    else
      park(p, read_wait);
      return;
    endif;

    if previous != committed[p] then
      error "read looked up a version that is not the newest committed";
    endif;
    read_held := false;
    undefine read_page;

  case OP_PREFETCH:
    -- The queue head stays when the queue was full
    if !prefetch_held | prefetch_page != p then error "prefetch that the map does not hold"; endif;
    if !row_holds(p) & !queue_match(p) & queue_full() then return; endif;
    if !row_holds(p) then allocate(p); endif;
    prefetch_held := false;
    undefine prefetch_page;
  endswitch;
end;

-- ----------------------------------------------------------------------
-- Table reads: R beats in send order, a failed fill is sent again last
-- ----------------------------------------------------------------------

ruleset okay : boolean do
  rule "fill response"
    fill_count > 0
  ==>
  var e : entry_t;
      p : page_t;
  begin
    e := fills[0];
    if !queue[e].valid | queue[e].ready then
      error "fill response for an entry that is not filling";
    endif;
    pop_fill();
    if !okay then
      push_fill(e);
      if MUTANT != 8 then return; endif;
    endif;

    p := queue[e].page;
    queue[e].ready := true;
    queue[e].value := dram[p];
  end;
endruleset;

-- ----------------------------------------------------------------------
-- Victim buffer: beats built one entry at a time, B responses in order
-- ----------------------------------------------------------------------

-- Both pages are in one line. The first live entry opens a beat, other
-- live entries join it, and it is sent when none is left.
ruleset v : victim_t do
  rule "write-back open"
    !assembling & beat_count < BEATS & victim_live(v)
  ==>
  begin
    undefine beats[beat_count];
    for p : page_t do
      beats[beat_count].lane_valid[p] := false;
    endfor;
    for w : victim_t do
      beats[beat_count].mask[w] := false;
    endfor;
    assembling := true;
    join_beat(v);
  end;

  rule "write-back join"
    assembling & victim_live(v)
  ==>
  begin
    join_beat(v);
  end;
endruleset;

rule "write-back send"
  assembling & !(exists v : victim_t do victim_live(v) endexists)
==>
begin
  assembling := false;
  beat_count := beat_count + 1;
end;

-- A response whose entry was taken back finds none, and a failed one is
-- not repeated
ruleset okay : boolean do
  rule "write-back response"
    beat_count > 0
  ==>
  var beat : beat_rec;
  begin
    -- A beat being built moves down with the others
    beat := beats[0];
    for i : 0..BEATS-1 do
      if i+1 < beat_count | (i+1 = beat_count & assembling) then
        beats[i] := beats[i+1];
      else
        undefine beats[i];
      endif;
    endfor;
    beat_count := beat_count - 1;

    for v : victim_t do
      if beat.mask[v] & !(victims[v].valid & victims[v].sent) then
        error "write-back response for an entry not in flight";
      endif;
    endfor;
    if okay then
      for p : page_t do
        if beat.lane_valid[p] then dram[p] := beat.lane_value[p]; endif;
      endfor;
    endif;
    for v : victim_t do
      if beat.mask[v] then
        if okay then
          clear_victim(v);
        else
          victims[v].sent := false;
        endif;
      endif;
    endfor;
  end;
endruleset;

-- ----------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------

invariant "two queue entries hold one page"
  forall e : entry_t do forall f : entry_t do
    (e < f & queue[e].valid & queue[f].valid) -> queue[e].page != queue[f].page
  endforall endforall;

function places(p : page_t) : 0..1 + ENTRIES + VICTIMS;
var n : 0..1 + ENTRIES + VICTIMS;
begin
  n := 0;
  if row_holds(p) then n := n + 1; endif;
  for e : entry_t do
    if queue[e].valid & queue[e].page = p then n := n + 1; endif;
  endfor;
  for v : victim_t do
    if victims[v].valid & victims[v].page = p then n := n + 1; endif;
  endfor;
  return n;
end;

invariant "a page is held in at most one place"
  forall p : page_t do places(p) <= 1 endforall;

invariant "map holds the newest committed version"
  forall p : page_t do map_lookup(p) = committed[p] endforall;
