-- ----------------------------------------------------------------------
-- cpk_bank_pipeline.m
-- Live-count cache, tail slot frees and class 0 list
-- ----------------------------------------------------------------------

-- One rule is one clk_core cycle. The writer, the free engine and the memory
-- port are free to do anything legal in a cycle, and the cache computes its
-- next state from its registers as the bank does, scaled to 2 entries keeping
-- 1 spare. With FREELIST true the class 0 free list (SRAM ring, prefetch
-- buffer, head, bump counter and spare tail slot) is modelled cycle by cycle
-- as well; otherwise any free slot may be opened and a freed slot is taken
-- whenever the environment chooses. MUTANT 0 is the design; other values are
-- known-bad variants.
const
  ENTRIES   : 2;
  SLOTS     : 3;
  MAX_LIVE  : 1;
  WB_DEPTH  : 2;
  CR_DEPTH  : 1;
  FREELIST  : false;
  SPARE     : 1;
  MUTANT    : 0;

  -- Input ranges that the configuration leaves open
  OPEN_CHOICE : (FREELIST ? 0 : SLOTS - 1);
  FREE_CHOICE : (FREELIST ? 0 : 1);
  PICK_CHOICE : (FREELIST ? 1 : 0);
  BODY_CHOICE : (FREELIST ? SLOTS : 0);

type
  index_t   : 0..ENTRIES-1;
  slot_t    : 0..SLOTS-1;
  count_t   : -4..4;
  live_t    : 0..MAX_LIVE;
  op_t      : enum { OP_NONE, OP_OPEN, OP_INCREMENT, OP_CLOSE };
  ghost_t   : enum { G_FREE, G_SPARE, G_OPEN, G_CLOSED, G_BODY };
  ring_t    : 0..SLOTS-1;

  entry_rec : record
    valid     : boolean;
    tag       : slot_t;
    count     : count_t;
    dirty     : boolean;
    open      : boolean;
    filling   : boolean;
    writeback : boolean;
    aw_needed : boolean;
    cr_needed : boolean;
  end;

  read_rec : record
    index : index_t;
    tag   : slot_t;
  end;

  write_rec : record
    index : index_t;
    tag   : slot_t;
    value : count_t;
  end;

var
  -- ----------------------------------------------------------------------
  -- Cache registers
  -- ----------------------------------------------------------------------
  cache        : array [index_t] of entry_rec;
  open_index   : index_t;
  held_valid   : boolean;
  held_slot    : slot_t;
  fill_applied : boolean;
  fill_entry   : index_t;
  fill_failed  : boolean;
  fill_value   : count_t;
  wb_applied   : boolean;
  wb_entry     : index_t;
  wb_failed    : boolean;
  free_valid   : boolean;
  free_slot    : slot_t;

  -- ----------------------------------------------------------------------
  -- Requesters and memory
  -- ----------------------------------------------------------------------
  op_pending   : op_t;
  op_slot      : slot_t;
  dec_pending  : boolean;
  dec_slot     : slot_t;
  reads        : array [0..CR_DEPTH-1] of read_rec;
  read_count   : 0..CR_DEPTH;
  writes       : array [0..WB_DEPTH-1] of write_rec;
  write_count  : 0..WB_DEPTH;
  dram         : array [slot_t] of count_t;

  -- ----------------------------------------------------------------------
  -- Class 0 free list
  -- ----------------------------------------------------------------------
  ring         : array [ring_t] of slot_t;
  write_pointer: ring_t;
  read_pointer : ring_t;
  available    : 0..SLOTS;
  read_pending : boolean;
  read_data    : slot_t;
  prefetch     : array [0..1] of slot_t;
  prefetch_count : 0..2;
  head_valid   : boolean;
  head_slot    : slot_t;
  bump         : 0..SLOTS;
  spare_valid  : boolean;
  spare_slot   : slot_t;
  body_pending : boolean;
  body_slot    : slot_t;

  -- ----------------------------------------------------------------------
  -- Reference state
  -- ----------------------------------------------------------------------
  ghost        : array [slot_t] of ghost_t;
  live         : array [slot_t] of live_t;
  image_open   : boolean;
  image_slot   : slot_t;

-- ----------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------

function wrap(value : -8..8) : count_t;
begin
  if value > 4 | value < -4 then error "live count out of the modelled range"; endif;
  return value;
end;

-- Decrements chosen by the free engine but not yet applied to the cache
function in_transit(s : slot_t) : 0..2;
var n : 0..2;
begin
  n := 0;
  if dec_pending & dec_slot = s then n := n + 1; endif;
  if held_valid & held_slot = s then n := n + 1; endif;
  return n;
end;

function cached(s : slot_t) : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for i : index_t do
    if cache[i].valid & cache[i].tag = s then n := n + 1; endif;
  endfor;
  return n;
end;

-- Count the bank would see for s: the cache entry, plus the DRAM line while
-- a fill is outstanding, or the DRAM line alone
function seen_count(s : slot_t) : -8..8;
begin
  for i : index_t do
    if cache[i].valid & cache[i].tag = s then
      if !cache[i].filling then return cache[i].count; endif;
      if fill_applied & fill_entry = i & !fill_failed then
        return cache[i].count + fill_value;
      endif;
      return cache[i].count + dram[s];
    endif;
  endfor;
  return dram[s];
end;

procedure push_read(i : index_t; s : slot_t);
begin
  reads[read_count].index := i;
  reads[read_count].tag := s;
  read_count := read_count + 1;
end;

procedure pop_read();
begin
  for k : 0..CR_DEPTH-1 do
    if k+1 < read_count then reads[k] := reads[k+1]; else undefine reads[k]; endif;
  endfor;
  read_count := read_count - 1;
end;

procedure push_write(i : index_t; s : slot_t; value : count_t);
begin
  writes[write_count].index := i;
  writes[write_count].tag := s;
  writes[write_count].value := value;
  write_count := write_count + 1;
end;

procedure pop_write();
begin
  for k : 0..WB_DEPTH-1 do
    if k+1 < write_count then writes[k] := writes[k+1]; else undefine writes[k]; endif;
  endfor;
  write_count := write_count - 1;
end;

-- Idle registers are undefined so that equal machines are one state
procedure tidy();
begin
  for i : index_t do
    if !cache[i].valid & !cache[i].writeback & !cache[i].aw_needed & !cache[i].cr_needed then
      undefine cache[i];
      cache[i].valid := false;
      cache[i].dirty := false;
      cache[i].open := false;
      cache[i].filling := false;
      cache[i].writeback := false;
      cache[i].aw_needed := false;
      cache[i].cr_needed := false;
    endif;
  endfor;
  if !fill_applied then undefine fill_entry; undefine fill_failed; undefine fill_value; endif;
  if !wb_applied then undefine wb_entry; undefine wb_failed; endif;
  if !held_valid then undefine held_slot; endif;
  if !free_valid then undefine free_slot; endif;
  if !dec_pending then undefine dec_slot; endif;
  if op_pending != OP_OPEN then undefine op_slot; endif;
  if !image_open then undefine image_slot; endif;
  for s : slot_t do
    if ghost[s] = G_FREE | ghost[s] = G_SPARE | ghost[s] = G_BODY then undefine dram[s]; endif;
  endfor;
  for k : ring_t do
    if (k + SLOTS - read_pointer) % SLOTS >= available then undefine ring[k]; endif;
  endfor;
  if !read_pending then undefine read_data; endif;
  for k : 0..1 do
    if k >= prefetch_count then undefine prefetch[k]; endif;
  endfor;
  if !head_valid then undefine head_slot; endif;
  if !spare_valid then undefine spare_slot; endif;
  if !body_pending then undefine body_slot; endif;
end;

-- Places that hold slot s: the list's structures, or a user of the slot
function places(s : slot_t) : 0..8;
var n : 0..8;
begin
  n := 0;
  if ghost[s] != G_FREE then n := n + 1; endif;
  if s >= bump then n := n + 1; endif;
  for k : ring_t do
    if (k + SLOTS - read_pointer) % SLOTS < available & ring[k] = s then n := n + 1; endif;
  endfor;
  if read_pending & read_data = s then n := n + 1; endif;
  for k : 0..1 do
    if k < prefetch_count & prefetch[k] = s then n := n + 1; endif;
  endfor;
  if head_valid & head_slot = s then n := n + 1; endif;
  if spare_valid & spare_slot = s then n := n + 1; endif;
  return n;
end;

-- ----------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------

startstate "reset"
begin
  for i : index_t do
    undefine cache[i];
    cache[i].valid := false;
    cache[i].dirty := false;
    cache[i].open := false;
    cache[i].filling := false;
    cache[i].writeback := false;
    cache[i].aw_needed := false;
    cache[i].cr_needed := false;
  endfor;
  open_index := 0;
  held_valid := false;
  fill_applied := false;
  wb_applied := false;
  free_valid := false;
  op_pending := OP_NONE;
  dec_pending := false;
  undefine reads;
  read_count := 0;
  undefine writes;
  write_count := 0;
  for s : slot_t do
    ghost[s] := G_FREE;
    live[s] := 0;
  endfor;
  image_open := false;
  undefine ring;
  write_pointer := 0;
  read_pointer := 0;
  available := 0;
  read_pending := false;
  prefetch_count := 0;
  head_valid := false;
  spare_valid := false;
  body_pending := false;
  if FREELIST then bump := 0; else bump := SLOTS; endif;
  tidy();
end;

-- ----------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------

-- new_op and new_slot: a writer operation started this cycle
-- new_dec: a decrement started this cycle (SLOTS for none)
-- fill_resp, wb_resp: 0 none, 1 OKAY, 2 error, for the oldest request
-- pick_choice: the allocator pops class 0 for a body; body_choice: the free engine
-- frees body slot body_choice - 1 (0 for none). Both only with FREELIST.
ruleset new_op : op_t; new_slot : 0..OPEN_CHOICE; new_dec : 0..SLOTS;
        fill_resp : 0..2; wb_resp : 0..2; free_choice : 0..FREE_CHOICE; wb_ready : boolean;
        pick_choice : 0..PICK_CHOICE; body_choice : 0..BODY_CHOICE do
  rule "cycle"
    -- writer: one operation at a time, each legal for the open image
    (new_op != OP_NONE -> op_pending = OP_NONE)
    & (new_op != OP_OPEN -> new_slot = 0)
    & (new_op = OP_OPEN & !FREELIST -> (!image_open & ghost[new_slot] = G_FREE))
    & (new_op = OP_OPEN & FREELIST -> (!image_open & spare_valid))
    & (pick_choice = 1 -> head_valid)
    & (body_choice != 0 -> (!body_pending & ghost[body_choice - 1] = G_BODY))
    & (new_op = OP_INCREMENT -> (image_open & live[image_slot] < MAX_LIVE))
    & (new_op = OP_CLOSE -> (image_open & live[image_slot] > 0))
    -- free engine: a tail of a closed slot is released or aborted
    & (new_dec != SLOTS -> (!dec_pending & ghost[new_dec] = G_CLOSED & live[new_dec] > 0))
    & (fill_resp != 0 -> read_count > 0)
    & (wb_resp != 0 -> write_count > 0)
    & (free_choice = 1 -> free_valid)
  ==>
  var
    op_valid, dec_valid, fill_valid, wb_response : boolean;
    op_kind : op_t;
    busy, any_hit, any_unused, any_victim, any_zero : boolean;
    spare_count : 0..ENTRIES;
    hit_index, unused_index, victim_index, zero_index : index_t;
    do_increment, do_close, do_open, do_dec_hit, do_dec_miss : boolean;
    need_entry, do_evict, do_drop, op_ready, held_done, dec_ready : boolean;
    wb_valid, read_valid, read_ready, wb_accept : boolean;
    wb_pick, cr_pick : index_t;
    next : array [index_t] of entry_rec;
    response_index : index_t;
    wb_index : index_t;
    response_value : count_t;
    s : slot_t;
    taken : boolean;
    prefetch_read, bump_take, push_valid, ring_push, count_ready : boolean;
    spare_fill, head_load, prefetch_push : boolean;
    push_slot, prefetch_in, old_head : slot_t;
    free_ready_now, free_ready, pick : boolean;
    open_slot : slot_t;
  begin
    free_ready := free_choice = 1;
    pick := pick_choice = 1;
    if FREELIST then
      if spare_valid then open_slot := spare_slot; endif;
    else
      open_slot := new_slot;
    endif;
    -- requests presented this cycle
    taken := false;
    if new_op != OP_NONE then
      op_pending := new_op;
      if new_op = OP_OPEN then
        op_slot := open_slot;
        ghost[open_slot] := G_SPARE;
        taken := FREELIST;
      endif;
    endif;
    if body_choice != 0 then
      body_pending := true;
      body_slot := body_choice - 1;
    endif;
    if new_dec != SLOTS then
      dec_pending := true;
      dec_slot := new_dec;
      live[new_dec] := live[new_dec] - 1;
    endif;
    op_valid := op_pending != OP_NONE;
    op_kind := op_pending;
    dec_valid := dec_pending;
    fill_valid := fill_resp != 0;
    wb_response := wb_resp != 0;

    -- lookup
    busy := fill_applied | wb_applied;
    any_hit := false; any_unused := false; any_victim := false; any_zero := false;
    hit_index := 0; unused_index := 0; victim_index := 0; zero_index := 0;
    for i := ENTRIES-1 to 0 by -1 do
      if held_valid & cache[i].valid & cache[i].tag = held_slot then
        any_hit := true; hit_index := i;
      endif;
      if !cache[i].valid & !cache[i].writeback then
        any_unused := true; unused_index := i;
      endif;
      if cache[i].valid & !cache[i].open & !cache[i].filling & !cache[i].writeback
         & cache[i].count != 0 then
        any_victim := true; victim_index := i;
      endif;
      if cache[i].valid & !cache[i].open & !cache[i].filling & cache[i].count = 0 then
        any_zero := true; zero_index := i;
      endif;
    endfor;

    -- one operation a cycle
    do_increment := false; do_close := false; do_open := false;
    do_dec_hit := false; do_dec_miss := false; need_entry := false;
    op_ready := false; held_done := false;
    if !busy then
      if op_valid then
        if op_kind = OP_INCREMENT then
          do_increment := true; op_ready := true;
        elsif op_kind = OP_CLOSE then
          do_close := true; op_ready := true;
        else
          do_open := any_unused; op_ready := any_unused; need_entry := !any_unused;
        endif;
      elsif held_valid then
        if any_hit then
          do_dec_hit := true; held_done := true;
        else
          do_dec_miss := any_unused; held_done := any_unused; need_entry := !any_unused;
        endif;
      endif;
    endif;
    -- Evict ahead of need while fewer than SPARE entries are free or leaving
    spare_count := 0;
    for i : index_t do
      if (!cache[i].valid & !cache[i].writeback) | (cache[i].valid & cache[i].writeback) then
        spare_count := spare_count + 1;
      endif;
    endfor;
    do_evict := any_victim & (need_entry | spare_count < SPARE);
    do_drop := !free_valid & any_zero;
    dec_ready := !held_valid;

    -- requests out
    wb_valid := false; read_valid := false;
    wb_pick := 0; cr_pick := 0;
    for i := ENTRIES-1 to 0 by -1 do
      if cache[i].aw_needed then wb_valid := true; wb_pick := i; endif;
      if cache[i].cr_needed then read_valid := true; cr_pick := i; endif;
    endfor;
    read_ready := read_count < CR_DEPTH;
    wb_accept := wb_valid & wb_ready & write_count < WB_DEPTH;

    -- class 0 free list: live-count frees take the push port first
    free_ready_now := free_ready;
    prefetch_read := false; bump_take := false; ring_push := false; count_ready := false;
    spare_fill := false; head_load := false; prefetch_push := false;
    if FREELIST then
      prefetch_read := available != 0 & (prefetch_count + (read_pending ? 1 : 0)) < 2;
      bump_take := !read_pending & available = 0 & bump != SLOTS & prefetch_count < 2;
      push_valid := free_valid | body_pending;
      if free_valid then push_slot := free_slot; elsif body_pending then push_slot := body_slot; endif;
      ring_push := push_valid & !prefetch_read & available < SLOTS;
      count_ready := ring_push & free_valid;
      free_ready_now := count_ready;
      prefetch_push := read_pending | bump_take;
      if read_pending then prefetch_in := read_data; elsif bump_take then prefetch_in := bump; endif;
      spare_fill := !spare_valid & head_valid & (!pick | MUTANT = 4);
      head_load := (!head_valid | pick | spare_fill) & prefetch_count != 0;
    endif;

    -- reference checks on what the cache does this cycle
    if do_drop then
      s := cache[zero_index].tag;
      if ghost[s] != G_CLOSED | live[s] != 0 | in_transit(s) != 0 then
        error "tail slot freed while it still holds live tails";
      endif;
    endif;

    -- entry updates, in the order of the bank's register process
    next := cache;
    for i : index_t do
      if fill_applied & fill_entry = i then
        if fill_failed then
          next[i].cr_needed := true;
        else
          next[i].count := wrap(cache[i].count + fill_value);
          next[i].filling := false;
          next[i].dirty := cache[i].count != 0;
        endif;
      endif;
      if wb_applied & wb_entry = i then
        if wb_failed then
          -- A dropped entry's count is not repeated: its slot is free, and
          -- a late copy would land after the next owner's write-back.
          if (cache[i].valid & !(do_drop & zero_index = i)) | MUTANT = 1 then
            next[i].aw_needed := true;
          else
            next[i].writeback := false;
          endif;
        else
          next[i].writeback := false;
          if cache[i].valid & (!cache[i].dirty | MUTANT = 3) & cache[i].count != 0 then
            next[i].valid := false;
          endif;
        endif;
      endif;
      if do_increment & open_index = i then
        next[i].count := wrap(cache[i].count + 1);
        next[i].dirty := true;
      endif;
      if do_close & open_index = i then
        next[i].open := false;
      endif;
      if do_open & unused_index = i then
        next[i].valid := true;
        next[i].tag := op_slot;
        next[i].count := 0;
        next[i].dirty := true;
        next[i].open := true;
        next[i].filling := false;
      endif;
      if do_dec_hit & hit_index = i then
        next[i].count := wrap(cache[i].count - 1);
        if !cache[i].filling then next[i].dirty := true; endif;
      endif;
      if do_dec_miss & unused_index = i then
        next[i].valid := true;
        next[i].tag := held_slot;
        if MUTANT = 2 then next[i].count := 0; else next[i].count := -1; endif;
        next[i].dirty := false;
        next[i].open := false;
        next[i].filling := true;
        next[i].cr_needed := true;
      endif;
      if do_evict & victim_index = i then
        if cache[i].dirty then
          next[i].writeback := true;
          next[i].aw_needed := true;
          next[i].dirty := false;
        else
          next[i].valid := false;
        endif;
      endif;
      if wb_accept & wb_pick = i then
        next[i].aw_needed := false;
      endif;
      if do_drop & zero_index = i then
        next[i].valid := false;
        next[i].dirty := false;
        if cache[i].aw_needed & !(wb_accept & wb_pick = i) then
          next[i].aw_needed := false;
          next[i].writeback := false;
        endif;
      endif;
      if read_valid & read_ready & cr_pick = i then
        next[i].cr_needed := false;
      endif;
    endfor;

    -- memory: responses to the oldest requests, then new requests
    if fill_valid then
      response_index := reads[0].index;
      if fill_resp = 1 then
        response_value := dram[reads[0].tag];
      endif;
      pop_read();
    endif;
    if wb_response then
      wb_index := writes[0].index;
      if wb_resp = 1 then
        dram[writes[0].tag] := writes[0].value;
      endif;
      pop_write();
    endif;
    if read_valid & read_ready then
      push_read(cr_pick, cache[cr_pick].tag);
    endif;
    if wb_accept then
      push_write(wb_pick, cache[wb_pick].tag, cache[wb_pick].count);
    endif;

    -- registered responses
    fill_applied := fill_valid;
    if fill_valid then
      fill_entry := response_index;
      fill_failed := fill_resp = 2;
      if fill_resp = 1 then fill_value := response_value; else undefine fill_value; endif;
    endif;
    wb_applied := wb_response;
    if wb_response then
      wb_entry := wb_index;
      wb_failed := wb_resp = 2;
    endif;

    -- decrement register
    if dec_valid & dec_ready then
      held_valid := true;
      held_slot := dec_slot;
      dec_pending := false;
    elsif held_done then
      held_valid := false;
    endif;

    -- freed slot to the class 0 list
    if free_valid & free_ready_now then
      s := free_slot;
      if ghost[s] != G_CLOSED | live[s] != 0 | in_transit(s) != 0 then
        error "tail slot pushed to the free list while live";
      endif;
      ghost[s] := G_FREE;
    endif;
    if do_drop then
      free_valid := true;
      free_slot := cache[zero_index].tag;
    elsif free_ready_now then
      free_valid := false;
    endif;

    -- class 0 free list registers
    if FREELIST then
      if head_valid then old_head := head_slot; endif;
      if pick | spare_fill then
        if ghost[head_slot] != G_FREE then error "slot handed out twice"; endif;
      endif;
      if pick then ghost[old_head] := G_BODY; endif;
      if ring_push & !count_ready then
        if ghost[body_slot] != G_BODY then error "body slot freed twice"; endif;
        ghost[body_slot] := G_FREE;
        body_pending := false;
      endif;
      if ring_push then
        ring[write_pointer] := push_slot;
        write_pointer := (write_pointer + 1) % SLOTS;
      endif;
      if prefetch_read then
        read_data := ring[read_pointer];
        read_pointer := (read_pointer + 1) % SLOTS;
      endif;
      available := available + (ring_push ? 1 : 0) - (prefetch_read ? 1 : 0);
      read_pending := prefetch_read;
      if bump_take then bump := bump + 1; endif;
      if head_load then
        head_valid := true;
        head_slot := prefetch[0];
        if prefetch_count = 1 then
          if prefetch_push then prefetch[0] := prefetch_in; endif;
        else
          prefetch[0] := prefetch[1];
          if prefetch_push then prefetch[1] := prefetch_in; endif;
        endif;
      elsif pick | spare_fill then
        head_valid := false;
        if prefetch_push then prefetch[prefetch_count] := prefetch_in; endif;
      elsif prefetch_push then
        prefetch[prefetch_count] := prefetch_in;
      endif;
      prefetch_count := prefetch_count + (prefetch_push ? 1 : 0) - (head_load ? 1 : 0);
      if spare_fill then
        spare_valid := true;
        spare_slot := old_head;
      elsif taken then
        spare_valid := false;
      endif;
    endif;

    if do_open then open_index := unused_index; endif;
    cache := next;

    -- writer sees its operation taken
    if op_ready then
      if op_kind = OP_OPEN then
        ghost[op_slot] := G_OPEN;
        image_open := true;
        image_slot := op_slot;
      elsif op_kind = OP_INCREMENT then
        live[image_slot] := live[image_slot] + 1;
      else
        ghost[image_slot] := G_CLOSED;
        image_open := false;
      endif;
      op_pending := OP_NONE;
    endif;

    tidy();
  end;
endruleset;

-- ----------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------

invariant "every slot in exactly one place"
  FREELIST -> forall s : slot_t do places(s) = 1 endforall;

invariant "one cache entry per slot"
  forall s : slot_t do cached(s) <= 1 endforall;

-- The write-back response register has no room for a second response
invariant "response registers never collide"
  write_count <= WB_DEPTH & read_count <= CR_DEPTH;

invariant "live count seen by the bank equals the live tails"
  forall s : slot_t do
    (ghost[s] = G_OPEN | (ghost[s] = G_CLOSED & !(free_valid & free_slot = s)))
    -> seen_count(s) = live[s] + in_transit(s)
  endforall;

invariant "a closed slot with no live tail is on its way to the free list"
  forall s : slot_t do
    (ghost[s] = G_CLOSED & live[s] = 0 & in_transit(s) = 0)
    -> (cached(s) = 1 | (free_valid & free_slot = s))
  endforall;
