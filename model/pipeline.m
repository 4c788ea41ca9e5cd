const
  FAULT : 0;      -- 0 rules as specified, 1 to 3 broken variants (see make model-faults)
  CHANGES : 1;    -- page-table writes by software
  COMMANDS : 1;   -- invalidations issued
  EVICTIONS : 1;  -- unified-TLB replacements by pages outside the model

type
  lane_t : 0..1;
  page_t : 0..1;                -- page 1 follows page 0, so only page 1 is staged
  map_t : 0..2;                 -- 0 frame A, 1 not present, 2 frame B
  seq_t : 0..1;                 -- at most two requests of a lane in flight
  change_t : 0..CHANGES;
  command_t : 0..COMMANDS;
  eviction_t : 0..EVICTIONS;

  request_t : record
    valid : boolean;
    page : page_t;
    cross : boolean;
    seq : seq_t;
    need0 : map_t;              -- oldest mapping of the first page it may use
    need1 : map_t;              -- and of the second page of a crossing
    have0 : boolean;
    have1 : boolean;
    map0 : map_t;
    map1 : map_t;
  end;

  entry_t : record
    valid : boolean;
    page : page_t;
    map : map_t;
  end;

  unit_state_t : enum { MU_IDLE, MU_LOOKUP, MU_PDE, MU_PTE, MU_ANSWER };
  fill_target_t : enum { TO_UTLB, TO_STAGER };
  cmd_state_t : enum { C_NONE, C_DRAIN, C_RETURN, C_RESPONSE };

  fill_t : record
    valid : boolean;
    target : fill_target_t;
    page : page_t;
    map : map_t;
    stale : boolean;
  end;

var
  mem : array [page_t] of map_t;
  required : array [page_t] of map_t;          -- oldest mapping a request accepted now may use
  snapshot : array [page_t] of map_t;          -- memory when the command was issued
  changes : change_t;
  commands : command_t;
  evictions : eviction_t;

  utlb : entry_t;                              -- micro-TLB
  unified : array [page_t] of entry_t;         -- one set per page
  stager : entry_t;
  pdc_valid : boolean;

  lane : array [lane_t] of record
    s1 : request_t;                            -- accepted, looks up next cycle
    miss : request_t;                          -- waiting for the miss unit
    accepted : seq_t;
    answered : seq_t;
  end;

  unit : record
    state : unit_state_t;
    background : boolean;
    lane : lane_t;
    page : page_t;
    walked : boolean;
    map : map_t;
    stale : boolean;
    dropped : boolean;
  end;
  background_wanted : boolean;
  turn : lane_t;

  fill : fill_t;                               -- refill written at the next edge

  cmd : record
    state : cmd_state_t;
    all : boolean;
    page : page_t;
  end;

-- HELPERS

procedure clear_request(var r : request_t);
begin
  r.valid := false;
  undefine r.page;
  undefine r.cross;
  undefine r.seq;
  undefine r.need0;
  undefine r.need1;
  undefine r.have0;
  undefine r.have1;
  undefine r.map0;
  undefine r.map1;
end;

procedure clear_entry(var e : entry_t);
begin
  e.valid := false;
  undefine e.page;
  undefine e.map;
end;

procedure clear_unit();
begin
  unit.state := MU_IDLE;
  undefine unit.background;
  undefine unit.lane;
  undefine unit.page;
  undefine unit.walked;
  undefine unit.map;
  unit.stale := false;
  unit.dropped := false;
end;

procedure clear_fill();
begin
  fill.valid := false;
  undefine fill.target;
  undefine fill.page;
  undefine fill.map;
  fill.stale := false;
end;

function hits(e : entry_t; p : page_t) : boolean;
begin
  return e.valid & e.page = p;
end;

function drained() : boolean;
begin
  return !lane[0].s1.valid & !lane[0].miss.valid & !lane[1].s1.valid & !lane[1].miss.valid;
end;

function complete(r : request_t) : boolean;
begin
  return r.have0 & (!r.cross | r.have1);
end;

function faults(r : request_t) : boolean;
begin
  return (r.have0 & r.map0 = 1) | (r.cross & r.have1 & r.map1 = 1);
end;

-- Drops a page from every array, as INVLPG and a page fault do.
procedure drop_page(p : page_t; stager_too : boolean);
begin
  if hits(utlb, p) then
    clear_entry(utlb);
  end;
  clear_entry(unified[p]);
  if stager_too & hits(stager, p) then
    clear_entry(stager);
  end;
  pdc_valid := false;
end;

-- Every fill in flight is marked stale, the fill register and the miss unit alike.
procedure mark_stale();
begin
  if FAULT != 1 then
    if fill.valid then
      fill.stale := true;
    end;
    if unit.state != MU_IDLE then
      unit.stale := true;
    end;
  end;
end;

-- The answer of one request. A page that faulted is recorded, and dropped at
-- the end of the cycle.
procedure answer(r : request_t; var answered : seq_t; var faulted : page_t; var fault_seen : boolean);
begin
  assert r.seq = answered "response out of order or repeated";
  answered := (answered + 1) % 2;
  assert r.map0 >= r.need0 "first page answered from a dropped translation";
  if r.cross & r.map0 != 1 then
    assert r.map1 >= r.need1 "second page answered from a dropped translation";
  end;
  if r.map0 = 1 then
    assert !fault_seen | faulted = r.page "page faults on two pages in one cycle";
    fault_seen := true;
    faulted := r.page;
  elsif r.cross & r.map1 = 1 then
    assert !fault_seen | faulted = 1 "page faults on two pages in one cycle";
    fault_seen := true;
    faulted := 1;
  end;
end;

-- Array writes of one edge: the refill register, and the unified TLB and
-- page-directory cache behind a walk.
procedure write_arrays(landing : fill_t; unified_write : boolean; unified_page : page_t;
                       unified_map : map_t; pdc_write : boolean);
begin
  if landing.valid & !landing.stale then
    if landing.target = TO_UTLB then
      utlb.valid := true;
      utlb.page := landing.page;
      utlb.map := landing.map;
    else
      stager.valid := true;
      stager.page := landing.page;
      stager.map := landing.map;
    end;
  end;
  if unified_write then
    unified[unified_page].valid := true;
    unified[unified_page].page := unified_page;
    unified[unified_page].map := unified_map;
  end;
  if pdc_write then
    pdc_valid := true;
  end;
end;

-- START

startstate
begin
  for p : page_t do
    mem[p] := 0;
    required[p] := 0;
    undefine snapshot[p];
  end;
  changes := CHANGES;
  commands := COMMANDS;
  evictions := EVICTIONS;
  clear_entry(utlb);
  for p : page_t do
    clear_entry(unified[p]);
  end;
  clear_entry(stager);
  pdc_valid := false;
  for i : lane_t do
    clear_request(lane[i].s1);
    clear_request(lane[i].miss);
    lane[i].accepted := 0;
    lane[i].answered := 0;
  end;
  clear_unit();
  background_wanted := false;
  turn := 0;
  clear_fill();
  cmd.state := C_NONE;
  undefine cmd.all;
  undefine cmd.page;
end;

-- CLOCK

-- Offer codes: 0 nothing, 1 page 0, 2 page 1, 3 page 0 crossing into page 1.
-- The second lane offers page 0 only. Event codes: 0 nothing, 1 and 2 unmap
-- page 0 or 1, 3 and 4 remap it to frame B, 5 and 6 INVLPG of page 0 or 1,
-- 7 FLUSH, 8 and 9 replacement of page 0 or 1 in the unified TLB by a page
-- outside the model.
ruleset offer0 : 0..3; offer1 : 0..1; software : 0..9 do
  rule "cycle"
    (software = 0 | software >= 5 | changes > 0) &
    (software < 5 | software > 7 | (commands > 0 & cmd.state = C_NONE)) &
    (software < 8 | evictions > 0)
  ==>
  var next_lane : array [lane_t] of record
        s1 : request_t;
        miss : request_t;
        accepted : seq_t;
        answered : seq_t;
      end;
      offer : array [lane_t] of 0..3;
      r : request_t;
      ready : boolean;
      landing : fill_t;
      unified_write : boolean;
      unified_page : page_t;
      unified_map : map_t;
      pdc_write : boolean;
      served : boolean;
      waiting : boolean;
      to_stager : boolean;
      answering : boolean;
      served_lane : lane_t;
      chosen : lane_t;
      result_page : page_t;
      result_map : map_t;
      faulted : page_t;
      fault_seen : boolean;
  begin
    fault_seen := false;
    undefine faulted;
    offer[0] := offer0;
    offer[1] := offer1;

    -- FILL REGISTER
    -- Written at this edge, so a lookup in the next cycle sees it.
    landing := fill;
    unified_write := false;
    undefine unified_page;
    undefine unified_map;
    pdc_write := false;
    clear_fill();

    -- MISS UNIT
    answering := unit.state = MU_ANSWER & !unit.background;
    if answering then
      assert lane[unit.lane].miss.valid "miss unit answers a lane without a miss";
      served_lane := unit.lane;
      result_page := unit.page;
      result_map := unit.map;
    else
      undefine result_page;
      undefine result_map;
      undefine served_lane;
    end;

    switch unit.state
    case MU_IDLE:
      -- Lanes take turns, so neither waits for more than one miss of the other.
      served := false;
      for k : lane_t do
        chosen := (turn + k) % 2;
        if !served & lane[chosen].miss.valid then
          served := true;
          turn := 1 - chosen;
          unit.state := MU_LOOKUP;
          unit.background := false;
          unit.lane := chosen;
          if !lane[chosen].miss.have0 then
            unit.page := lane[chosen].miss.page;
          else
            unit.page := 1;
          end;
          unit.walked := false;
        end;
      end;
      if !served & background_wanted & cmd.state = C_NONE then
        background_wanted := false;
        unit.state := MU_LOOKUP;
        unit.background := true;
        unit.page := 1;
        unit.walked := false;
      end;

    case MU_LOOKUP:
      if hits(unified[unit.page], unit.page) then
        unit.map := unified[unit.page].map;
        unit.state := MU_ANSWER;
      elsif pdc_valid then
        unit.state := MU_PTE;
      else
        unit.state := MU_PDE;
      end;

    case MU_PDE:
      -- The read was issued last cycle and returns now.
      if unit.dropped then
        clear_unit();
      else
        if !unit.stale then
          pdc_write := true;
        end;
        unit.state := MU_PTE;
      end;

    case MU_PTE:
      if unit.dropped then
        clear_unit();
      else
        unit.map := mem[unit.page];
        unit.walked := true;
        unit.state := MU_ANSWER;
      end;

    case MU_ANSWER:
      if !unit.stale & unit.map != 1 then
        if unit.walked then
          unified_write := true;
          unified_page := unit.page;
          unified_map := unit.map;
        end;
        fill.valid := true;
        fill.page := unit.page;
        fill.map := unit.map;
        fill.stale := false;
        to_stager := unit.background;
        if !unit.background then
          if unit.page = 1 & lane[unit.lane].miss.have0 then
            to_stager := true;
          end;
        end;
        if to_stager then
          fill.target := TO_STAGER;
        else
          fill.target := TO_UTLB;
        end;
      end;
      clear_unit();
    end;

    -- LANES
    for i : lane_t do
      next_lane[i] := lane[i];
    end;

    -- Misses to the same page coalesce on the answer of the miss unit.
    if answering then
      for i : lane_t do
        r := lane[i].miss;
        if r.valid then
          if !r.have0 & r.page = result_page then
            r.have0 := true;
            r.map0 := result_map;
          elsif r.cross & r.have0 & !r.have1 & result_page = 1 then
            r.have1 := true;
            r.map1 := result_map;
          end;
          if complete(r) | faults(r) then
            answer(r, next_lane[i].answered, faulted, fault_seen);
            clear_request(next_lane[i].miss);
          else
            next_lane[i].miss := r;
          end;
        end;
      end;
    end;

    for i : lane_t do
      -- Lookup of the request accepted last cycle, held behind a miss of its
      -- lane and for one more cycle after the miss is answered, because the
      -- port drives one response per cycle.
      r := lane[i].s1;
      waiting := r.valid & lane[i].miss.valid;
      if r.valid & !waiting then
        r.have0 := hits(utlb, r.page);
        if r.have0 then
          r.map0 := utlb.map;
        end;
        if r.cross then
          r.have1 := hits(stager, 1);
          if r.have1 then
            r.map1 := stager.map;
          end;
        else
          r.have1 := false;
        end;
        if r.page = 0 & !hits(stager, 1) then
          background_wanted := true;
        end;
        if complete(r) then
          answer(r, next_lane[i].answered, faulted, fault_seen);
        else
          next_lane[i].miss := r;
        end;
        clear_request(next_lane[i].s1);
      end;

      -- Acceptance. Ready is low while a command is in progress and while the
      -- lookup register is held.
      ready := cmd.state = C_NONE & !waiting;
      if offer[i] != 0 & ready then
        r.valid := true;
        r.page := (offer[i] = 2) ? 1 : 0;
        r.cross := offer[i] = 3;
        r.seq := lane[i].accepted;
        r.need0 := required[r.page];
        r.need1 := required[1];
        undefine r.have0;
        undefine r.have1;
        undefine r.map0;
        undefine r.map1;
        next_lane[i].s1 := r;
        next_lane[i].accepted := (lane[i].accepted + 1) % 2;
      end;
    end;

    -- The served miss must gain a page or be answered.
    if answering then
      assert !next_lane[served_lane].miss.valid |
             next_lane[served_lane].miss.have0 != lane[served_lane].miss.have0 |
             next_lane[served_lane].miss.have1 != lane[served_lane].miss.have1
             "miss unit answer without progress";
    end;

    for i : lane_t do
      lane[i] := next_lane[i];
    end;

    -- ARRAY WRITES
    -- A drop at an edge wins over a fill at the same edge.
    if FAULT != 3 then
      write_arrays(landing, unified_write, unified_page, unified_map, pdc_write);
    end;

    -- PAGE FAULT
    if fault_seen then
      drop_page(faulted, FAULT != 2);
      mark_stale();
    end;

    -- COMMANDS
    -- A command issued at this edge sees the requests accepted at it as earlier.
    switch cmd.state
    case C_DRAIN:
      if drained() then
        if cmd.all then
          clear_entry(utlb);
          for p : page_t do
            clear_entry(unified[p]);
          end;
          clear_entry(stager);
          pdc_valid := false;
        else
          drop_page(cmd.page, true);
        end;
        mark_stale();
        if unit.state != MU_IDLE & unit.background then
          if FAULT != 3 then
            unit.dropped := true;
          end;
        end;
        cmd.state := C_RETURN;
      end;
    end;

    if FAULT = 3 then
      write_arrays(landing, unified_write, unified_page, unified_map, pdc_write);
    end;

    switch cmd.state
    case C_RETURN:
      -- Only the PDE and PTE reads are outstanding L2 accesses in this model.
      if !(unit.state = MU_PDE | unit.state = MU_PTE) then
        for p : page_t do
          if cmd.all then
            if required[p] < snapshot[p] then
              required[p] := snapshot[p];
            end;
          elsif cmd.page = p & required[p] < snapshot[p] then
            required[p] := snapshot[p];
          end;
        end;
        cmd.state := C_RESPONSE;
      end;
    case C_RESPONSE:
      cmd.state := C_NONE;
      undefine cmd.all;
      undefine cmd.page;
      for p : page_t do
        undefine snapshot[p];
      end;
    end;

    -- A request accepted from the next edge on sees the fault response.
    if fault_seen then
      if required[faulted] < 1 then
        required[faulted] := 1;
      end;
    end;

    -- SOFTWARE
    switch software
    case 1, 2:
      mem[software - 1] := 1;
      changes := changes - 1;
    case 3, 4:
      mem[software - 3] := 2;
      changes := changes - 1;
    case 8, 9:
      clear_entry(unified[software - 8]);
      evictions := evictions - 1;
    case 5, 6, 7:
      commands := commands - 1;
      cmd.state := C_DRAIN;
      cmd.all := software = 7;
      if software != 7 then
        cmd.page := software - 5;
      end;
      for p : page_t do
        snapshot[p] := mem[p];
      end;
    end;
  end;
end;

-- PROPERTIES

invariant "a dropped unit is a background walk"
  !unit.dropped | unit.background;
