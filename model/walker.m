const
  FAULT : 0;      -- 0 rules as specified, 1 to 6 broken variants (see make model-faults)
  CHANGES : 2;    -- entry writes allowed to the other core
  WALKS : 3;      -- walks started, demand and background

type
  slot_t : 0..1;                -- address bit 2 within a 64-bit word
  table_t : 0..1;
  word_t : 0..2;                -- 0 page directory, 1 table 0, 2 table 1
  budget_t : 0..CHANGES;
  walks_t : 0..WALKS;

  entry_t : record
    p : boolean;
    a : boolean;
    d : boolean;                -- PTE only
    w : boolean;                -- PTE only
    t : table_t;                -- PDE only
  end;

  op_t : enum { L2_READ, L2_CAS };
  kind_t : enum { DEMAND, BACKGROUND };

  walk_state_t : enum {
    W_IDLE,
    W_PDE,                      -- next step reads the PDE
    W_PDE_WAIT,
    W_PTE,
    W_PTE_WAIT,
    W_SET,                      -- next step sets A or D, or ends the walk
    W_CAS_PDE_WAIT,
    W_CAS_PTE_WAIT
  };

  l2_state_t : enum { L2_IDLE, L2_OFFERED, L2_ACCEPTED };
  cmd_state_t : enum { C_NONE, C_DRAIN, C_RETURN, C_RESPONSE };
  sw_state_t : enum { S_RUN, S_RETIRED, S_WAIT_ACK, S_FREED };
  lane_state_t : enum { LANE_IDLE, LANE_MISS };

var
  mem : array [word_t] of array [slot_t] of entry_t;
  touched : array [word_t] of array [slot_t] of boolean;   -- written by others since the walker read it
  freed : array [table_t] of boolean;
  budget : budget_t;
  walks : walks_t;

  pdc_valid : array [slot_t] of boolean;
  pdc : array [slot_t] of entry_t;

  l2 : record
    state : l2_state_t;
    op : op_t;
    word : word_t;
    slot : slot_t;
    expect : entry_t;
    value : entry_t;
    data : entry_t;             -- the half of the word that the walker uses
  end;

  walk : record
    state : walk_state_t;
    kind : kind_t;
    dir : slot_t;
    slot : slot_t;
    store : boolean;
    pde : entry_t;
    pte : entry_t;
    stale : boolean;
    dropped : boolean;
    bit_set : boolean;          -- its lookup began with bit 0 set
  end;

  lane : record
    state : lane_state_t;
    dir : slot_t;
    slot : slot_t;
    store : boolean;
  end;

  cmd : cmd_state_t;
  sw : sw_state_t;

  prefetch_off : boolean;       -- CONTROL bit 0
  hint : boolean;               -- the miss unit holds a next-page hint
  lookup : record               -- stager and unified-TLB lookup for the hint
    active : boolean;
    bit_set : boolean;          -- began with bit 0 set
  end;
  flushed_off : boolean;        -- an invalidation was answered with bit 0 set

-- HELPERS

function table_word(t : table_t) : word_t;
begin
  return t + 1;
end;

function word_table(w : word_t) : table_t;
begin
  return w - 1;
end;

function fresh_entry(p : boolean; a : boolean; d : boolean; w : boolean; t : table_t) : entry_t;
var e : entry_t;
begin
  e.p := p;
  e.a := a;
  e.d := d;
  e.w := w;
  e.t := t;
  return e;
end;

procedure clear_walk();
begin
  walk.state := W_IDLE;
  undefine walk.kind;
  undefine walk.dir;
  undefine walk.slot;
  undefine walk.store;
  undefine walk.pde;
  undefine walk.pte;
  walk.stale := false;
  walk.dropped := false;
  walk.bit_set := false;
end;

procedure clear_lookup();
begin
  lookup.active := false;
  lookup.bit_set := false;
end;

procedure clear_l2();
begin
  l2.state := L2_IDLE;
  undefine l2.op;
  undefine l2.word;
  undefine l2.slot;
  undefine l2.expect;
  undefine l2.value;
  undefine l2.data;
end;

procedure offer(op : op_t; word : word_t; slot : slot_t; expect : entry_t; value : entry_t);
begin
  assert l2.state = L2_IDLE "second L2 request while one is outstanding";
  l2.state := L2_OFFERED;
  l2.op := op;
  l2.word := word;
  l2.slot := slot;
  if op = L2_CAS then
    l2.expect := expect;
    l2.value := value;
  end;
end;

procedure offer_read(word : word_t; slot : slot_t);
begin
  assert l2.state = L2_IDLE "second L2 request while one is outstanding";
  l2.state := L2_OFFERED;
  l2.op := L2_READ;
  l2.word := word;
  l2.slot := slot;
end;

-- A walk ends here, with its answer or its fault. A demand walk answers its lane.
procedure end_walk();
begin
  if walk.kind = DEMAND then
    assert lane.state = LANE_MISS "demand walk without a lane miss";
    lane.state := LANE_IDLE;
    undefine lane.dir;
    undefine lane.slot;
    undefine lane.store;
  end;
  clear_walk();
end;

-- A dropped walk issues nothing more, so the walker frees itself once the
-- outstanding access has come back.
function may_issue() : boolean;
begin
  return !walk.dropped | FAULT = 3;
end;

function l2_busy() : boolean;
begin
  if FAULT = 4 then
    return l2.state = L2_ACCEPTED;
  end;
  return l2.state != L2_IDLE;
end;

-- START

startstate
begin
  mem[0][0] := fresh_entry(true, true, false, true, 0);
  mem[0][1] := fresh_entry(true, false, false, true, 1);
  mem[1][0] := fresh_entry(true, false, false, true, 0);
  mem[1][1] := fresh_entry(true, true, false, true, 0);
  mem[2][0] := fresh_entry(true, false, false, true, 0);
  mem[2][1] := fresh_entry(true, true, true, false, 0);
  for w : word_t do
    for s : slot_t do
      touched[w][s] := false;
    end;
  end;
  for t : table_t do
    freed[t] := false;
  end;
  budget := CHANGES;
  walks := WALKS;
  for s : slot_t do
    pdc_valid[s] := false;
    undefine pdc[s];
  end;
  clear_l2();
  clear_walk();
  lane.state := LANE_IDLE;
  undefine lane.dir;
  undefine lane.slot;
  undefine lane.store;
  cmd := C_NONE;
  sw := S_RUN;
  prefetch_off := false;
  hint := false;
  clear_lookup();
  flushed_off := false;
end;

-- LANE MISSES AND BACKGROUND WALKS

-- Request ready is low while a command is in progress, so no miss arrives then.
ruleset d : slot_t; s : slot_t; st : boolean do
  rule "lane miss"
    lane.state = LANE_IDLE & cmd = C_NONE & walks > 0 & d <= s
  ==>
  begin
    lane.state := LANE_MISS;
    lane.dir := d;
    lane.slot := s;
    lane.store := st;
    if walk.state != W_IDLE & walk.kind = BACKGROUND then
      walk.dropped := true;
    end;
    clear_lookup();
  end;
end;

rule "demand walk starts"
  lane.state = LANE_MISS & walk.state = W_IDLE
==>
begin
  walks := walks - 1;
  walk.state := W_PDE;
  walk.kind := DEMAND;
  walk.dir := lane.dir;
  walk.slot := lane.slot;
  walk.store := lane.store;
end;

-- The page of the hint is chosen when its walk starts.
rule "lane gives a hint"
  !hint & cmd = C_NONE & walks > 0 & (!prefetch_off | FAULT = 5)
==>
begin
  hint := true;
end;

rule "stager lookup starts"
  hint & !lookup.active & lane.state = LANE_IDLE & cmd = C_NONE
==>
begin
  hint := false;
  lookup.active := true;
  lookup.bit_set := prefetch_off;
end;

-- A hit, or a walk request that finds the walker busy
rule "stager lookup ends without a walk"
  lookup.active
==>
begin
  clear_lookup();
end;

ruleset d : slot_t; s : slot_t do
  rule "background walk starts"
    lookup.active & lane.state = LANE_IDLE & walk.state = W_IDLE & cmd = C_NONE & walks > 0 & d <= s
  ==>
  begin
    walks := walks - 1;
    walk.state := W_PDE;
    walk.kind := BACKGROUND;
    walk.dir := d;
    walk.slot := s;
    walk.store := false;
    walk.bit_set := lookup.bit_set;
    clear_lookup();
  end;
end;

-- CONTROL

-- A CONTROL write holds off no lookup or background walk, unlike an
-- invalidation, so it can land anywhere in one. The rule stands for cycles E to
-- E+1: a lookup that the held hint starts in E+1 is the same as one started
-- before the write.
rule "CONTROL write sets bit 0"
  !prefetch_off & cmd = C_NONE & lane.state = LANE_IDLE
==>
begin
  prefetch_off := true;
  if FAULT != 5 then
    hint := false;
  end;
end;

rule "CONTROL write clears bit 0"
  prefetch_off & cmd = C_NONE & lane.state = LANE_IDLE
==>
begin
  prefetch_off := false;
  flushed_off := false;
end;

-- WALKER

rule "PDE from the page-directory cache"
  walk.state = W_PDE & pdc_valid[walk.dir]
==>
begin
  walk.pde := pdc[walk.dir];
  walk.state := W_PTE;
end;

rule "PDE read issued"
  walk.state = W_PDE & !pdc_valid[walk.dir] & may_issue()
==>
begin
  offer_read(0, walk.dir);
  walk.state := W_PDE_WAIT;
end;

rule "PTE read issued"
  walk.state = W_PTE & may_issue()
==>
begin
  offer_read(table_word(walk.pde.t), walk.slot);
  walk.state := W_PTE_WAIT;
end;

rule "PDE CAS issued"
  walk.state = W_SET & !walk.pde.a & may_issue()
==>
var value : entry_t;
begin
  value := walk.pde;
  value.a := true;
  offer(L2_CAS, 0, walk.dir, walk.pde, value);
  walk.state := W_CAS_PDE_WAIT;
end;

rule "PTE CAS issued"
  walk.state = W_SET & walk.pde.a & (!walk.pte.a | (walk.store & !walk.pte.d)) & may_issue()
==>
var value : entry_t;
begin
  value := walk.pte;
  value.a := true;
  if walk.store then
    value.d := true;
  end;
  assert walk.pde.a "PTE CAS before the PDE has A";
  assert value.a | !value.d "D set without A";
  offer(L2_CAS, table_word(walk.pde.t), walk.slot, walk.pte, value);
  walk.state := W_CAS_PTE_WAIT;
end;

rule "walk answers"
  walk.state = W_SET & walk.pde.a & walk.pte.a & (!walk.store | walk.pte.d)
==>
begin
  end_walk();
end;

-- A dropped walk that has nothing outstanding ends at once.
rule "dropped walk ends"
  (walk.state = W_PDE | walk.state = W_PTE | walk.state = W_SET) & walk.dropped & FAULT != 3
==>
begin
  end_walk();
end;

-- L2

rule "L2 accepts"
  l2.state = L2_OFFERED
==>
var target : slot_t;
    old : entry_t;
    neighbour : entry_t;
begin
  if l2.word != 0 then
    if l2.op = L2_CAS then
      assert !freed[word_table(l2.word)] "CAS to a page table after its release was acknowledged";
    else
      assert !freed[word_table(l2.word)] "read of a page table after its release was acknowledged";
    end;
  end;
  l2.state := L2_ACCEPTED;
  if l2.op = L2_READ then
    l2.data := mem[l2.word][l2.slot];
    for s : slot_t do
      touched[l2.word][s] := false;
    end;
  else
    -- With FAULT 1 the port carries addr[31:3] only and the L2 takes the low word.
    target := l2.slot;
    if FAULT = 1 then
      target := 0;
    end;
    old := mem[l2.word][target];
    neighbour := mem[l2.word][1 - l2.slot];
    l2.data := old;
    if old = l2.expect then
      mem[l2.word][target] := l2.value;
    else
      assert touched[l2.word][l2.slot] "CAS failed though its entry was not written";
    end;
    assert mem[l2.word][1 - l2.slot] = neighbour "CAS changed the neighbouring entry";
  end;
end;

rule "L2 responds"
  l2.state = L2_ACCEPTED
==>
var data : entry_t;
    op : op_t;
begin
  data := l2.data;
  op := l2.op;
  clear_l2();

  switch walk.state
  case W_PDE_WAIT:
    assert op = L2_READ "PDE read answered by a CAS";
    if walk.dropped & FAULT != 3 then
      if !walk.stale | FAULT = 2 then
        if data.p & data.a then
          pdc_valid[walk.dir] := true;
          pdc[walk.dir] := data;
        end;
      end;
      end_walk();
    else
      walk.pde := data;
      if !walk.pde.p then
        end_walk();
      else
        if walk.pde.a & (!walk.stale | FAULT = 2) then
          pdc_valid[walk.dir] := true;
          pdc[walk.dir] := walk.pde;
        end;
        walk.state := W_PTE;
      end;
    end;

  case W_PTE_WAIT:
    assert op = L2_READ "PTE read answered by a CAS";
    if walk.dropped & FAULT != 3 then
      end_walk();
    else
      walk.pte := data;
      if !walk.pte.p | (walk.store & !walk.pte.w) then
        end_walk();
      else
        walk.state := W_SET;
      end;
    end;

  case W_CAS_PDE_WAIT:
    assert op = L2_CAS "PDE CAS answered by a read";
    if walk.dropped & FAULT != 3 then
      end_walk();
    elsif data = walk.pde then
      walk.pde.a := true;
      if !walk.stale then
        pdc_valid[walk.dir] := true;
        pdc[walk.dir] := walk.pde;
      end;
      walk.state := W_SET;
    else
      undefine walk.pde;
      undefine walk.pte;
      walk.state := W_PDE;
    end;

  case W_CAS_PTE_WAIT:
    assert op = L2_CAS "PTE CAS answered by a read";
    if walk.dropped & FAULT != 3 then
      end_walk();
    elsif data = walk.pte then
      walk.pte.a := true;
      if walk.store then
        walk.pte.d := true;
      end;
      walk.state := W_SET;
    else
      undefine walk.pde;
      undefine walk.pte;
      walk.state := W_PDE;
    end;

  else
    error "L2 response that the walker does not expect";
  end;
end;

-- SOFTWARE ON THIS CORE

-- Software retires table 0 by pointing PDE 0 elsewhere, then invalidates and
-- waits for the acknowledgement before it releases the table.
ruleset present : boolean do
  rule "software retires table 0"
    sw = S_RUN
  ==>
  begin
    mem[0][0] := fresh_entry(present, false, false, true, 1);
    touched[0][0] := true;
    sw := S_RETIRED;
  end;
end;

rule "software issues INVLPG"
  sw = S_RETIRED & cmd = C_NONE
==>
begin
  cmd := C_DRAIN;
  sw := S_WAIT_ACK;
end;

rule "invalidation executes"
  cmd = C_DRAIN & lane.state = LANE_IDLE
==>
begin
  for s : slot_t do
    pdc_valid[s] := false;
    undefine pdc[s];
  end;
  if walk.state != W_IDLE then
    assert walk.kind = BACKGROUND "demand walk running with the lanes drained";
    walk.stale := true;
    walk.dropped := true;
  end;
  if FAULT != 6 then
    clear_lookup();
  end;
  cmd := C_RETURN;
end;

rule "invalidation acknowledged"
  cmd = C_RETURN & !l2_busy()
==>
begin
  cmd := C_RESPONSE;
end;

rule "software sees the acknowledgement"
  cmd = C_RESPONSE
==>
begin
  assert sw = S_WAIT_ACK "acknowledgement that software does not expect";
  cmd := C_NONE;
  if prefetch_off then
    flushed_off := true;
  end;
  freed[0] := true;
  sw := S_FREED;
end;

-- OTHER CORE

ruleset w : 0..1; s : slot_t do
  rule "other core sets A"
    budget > 0 & mem[w][s].p & !mem[w][s].a
  ==>
  begin
    mem[w][s].a := true;
    touched[w][s] := true;
    budget := budget - 1;
  end;

  rule "other core clears A and D"
    budget > 0 & mem[w][s].a
  ==>
  begin
    mem[w][s].a := false;
    mem[w][s].d := false;
    touched[w][s] := true;
    budget := budget - 1;
  end;
end;

ruleset w : 1..1; s : slot_t do
  rule "other core sets A and D"
    budget > 0 & mem[w][s].p & !mem[w][s].d
  ==>
  begin
    mem[w][s].a := true;
    mem[w][s].d := true;
    touched[w][s] := true;
    budget := budget - 1;
  end;

  rule "other core toggles R/W"
    budget > 0 & mem[w][s].p
  ==>
  begin
    mem[w][s].w := !mem[w][s].w;
    touched[w][s] := true;
    budget := budget - 1;
  end;
end;

-- PROPERTIES

invariant "at most one walk step outstanding"
  l2.state = L2_IDLE | walk.state = W_PDE_WAIT | walk.state = W_PTE_WAIT | walk.state = W_CAS_PDE_WAIT | walk.state = W_CAS_PTE_WAIT;

invariant "no lookup, and no background walk from one, begins with bit 0 set"
  !lookup.bit_set & !(walk.state != W_IDLE & walk.kind = BACKGROUND & walk.bit_set);

-- A dropped walk issues nothing more, so it no longer counts as running.
invariant "no background walk after an invalidation answered with bit 0 set"
  !flushed_off | walk.state = W_IDLE | walk.kind = DEMAND | walk.dropped;

-- Deadlock detection is off because the run ends in a quiet state. This
-- property is stronger, since every state must be able to reach that end.
liveness "every walk ends and software gets its acknowledgement"
  walk.state = W_IDLE & lane.state = LANE_IDLE & sw = S_FREED & cmd = C_NONE;
