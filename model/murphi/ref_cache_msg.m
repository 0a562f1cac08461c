-- Each rule is one message or one atomic step of a unit. A beat, request or
-- command that arrives in a state that does not expect it is an error.

const
  SETS: 2;
  WAYS: 2;
  ROW: 3;
  SLOTS: 1;
  LINES: ROW + SLOTS - 1;
  ENTRIES: 2;
  BURST: 2;
  DEPTH: 2;

  -- run.sh sets FAULT to break one rule and expects the check to fail
  FAULT: 0;

type
  set_t: 0..SETS-1;
  way_t: scalarset(WAYS);
  line_t: 0..LINES-1;
  slot_t: 0..SLOTS-1;
  entry_t: scalarset(ENTRIES);
  index_t: 0..BURST-1;
  count_t: 0..BURST;
  depth_t: 0..DEPTH;
  gen_t: 0..1;

  tag_t: record
    valid: boolean;
    line: line_t;
  end;

  data_t: record
    line: line_t;
    gen: gen_t;
  end;

  entry_state_t: enum { FREE, OPEN, REQUESTED };

  miss_t: record
    state: entry_state_t;
    base: line_t;
    count: count_t;
    landed: count_t;
    gen: gen_t;
    way: array [index_t] of way_t;
  end;

  ar_t: record
    valid: boolean;
    entry: entry_t;
    base: line_t;
    count: count_t;
    gen: gen_t;
  end;

  burst_t: record
    active: boolean;
    base: line_t;
    count: count_t;
    sent: count_t;
    gen: gen_t;
  end;

  beat_t: record
    valid: boolean;
    id: entry_t;
    index: index_t;
    last: boolean;
    data: data_t;
  end;

  ref_t: record
    set: set_t;
    way: way_t;
    line: line_t;
    waits: boolean;
    entry: entry_t;
    index: index_t;
    checked: boolean;
  end;

  inval_state_t: enum { IDLE, WAIT_FILLS, PASS };

var
  tags: array [set_t] of array [way_t] of tag_t;
  data: array [set_t] of array [way_t] of data_t;
  sweeping: boolean;

  miss: array [entry_t] of miss_t;
  refs: array [0..DEPTH-1] of ref_t;
  ref_count: depth_t;

  id_busy: array [entry_t] of boolean;
  id_stale: array [entry_t] of boolean;
  ar_pin: ar_t;
  fabric: array [entry_t] of burst_t;
  r_slice: beat_t;

  inval: inval_state_t;
  inval_slot: slot_t;
  gen: array [slot_t] of gen_t;
  changed: array [slot_t] of boolean;

-- line coordinates
-- lines below ROW are x 0 to ROW - 1 of one row of slot 0, any further line is x 0 of slot 1

function line_x(l: line_t): 0..ROW-1;
begin
  if l >= ROW then
    return 0;
  endif;
  return l;
end;

function line_slot(l: line_t): slot_t;
begin
  if l >= ROW then
    return SLOTS - 1;
  endif;
  return 0;
end;

function set_of(l: line_t): set_t;
begin
  return line_x(l) % SETS;
end;

-- a 4 KB page holds two lines here
function page_of(l: line_t): 0..(ROW-1)/2;
begin
  return line_x(l) / 2;
end;

function entry_line(e: entry_t; i: index_t): line_t;
begin
  return miss[e].base + i;
end;

function line_pending(e: entry_t; i: index_t): boolean;
begin
  if miss[e].state = FREE then
    return false;
  endif;
  return i < miss[e].count & i >= miss[e].landed;
end;

function way_pending(s: set_t; w: way_t): boolean;
begin
  for e: entry_t do
    for i: index_t do
      if line_pending(e, i) then
        if set_of(entry_line(e, i)) = s & miss[e].way[i] = w then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

function way_in_use(s: set_t; w: way_t): boolean;
begin
  for r: 0..DEPTH-1 do
    if r < ref_count then
      if refs[r].set = s & refs[r].way = w then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function tag_hit(s: set_t; w: way_t; l: line_t): boolean;
begin
  if !tags[s][w].valid then
    return false;
  endif;
  return tags[s][w].line = l;
end;

function line_cached(l: line_t): boolean;
begin
  return exists w: way_t do tag_hit(set_of(l), w, l) endexists;
end;

function slot_busy(t: slot_t): boolean;
begin
  for e: entry_t do
    if miss[e].state != FREE then
      if line_slot(miss[e].base) = t then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function lookups_open(): boolean;
begin
  return !sweeping & inval = IDLE & ref_count < DEPTH;
end;

-- an open entry that the line can join at its end
function joins(e: entry_t; l: line_t): boolean;
var last: line_t;
begin
  if miss[e].state != OPEN | miss[e].count = BURST then
    return false;
  endif;
  last := entry_line(e, miss[e].count - 1);
  if line_slot(last) != line_slot(l) | l != last + 1 then
    return false;
  endif;
  return page_of(last) = page_of(l) | FAULT = 5;
end;

procedure push_ref(s: set_t; w: way_t; l: line_t; waits: boolean; e: entry_t; i: index_t);
begin
  refs[ref_count].set := s;
  refs[ref_count].way := w;
  refs[ref_count].line := l;
  refs[ref_count].waits := waits;
  if waits then
    refs[ref_count].entry := e;
    refs[ref_count].index := i;
  endif;
  refs[ref_count].checked := !changed[line_slot(l)];
  ref_count := ref_count + 1;
end;

procedure free_entry(e: entry_t);
begin
  miss[e].state := FREE;
  undefine miss[e].base;
  undefine miss[e].count;
  undefine miss[e].landed;
  undefine miss[e].gen;
  undefine miss[e].way;
end;

procedure clear_ar(var a: ar_t);
begin
  a.valid := false;
  undefine a.entry;
  undefine a.base;
  undefine a.count;
  undefine a.gen;
end;

procedure clear_beat(var b: beat_t);
begin
  b.valid := false;
  undefine b.id;
  undefine b.index;
  undefine b.last;
  undefine b.data;
end;

startstate
begin
  -- tags are unknown at power-on until the sweep
  undefine tags;
  undefine data;
  sweeping := true;
  for e: entry_t do
    free_entry(e);
    id_busy[e] := false;
    id_stale[e] := false;
    fabric[e].active := false;
    undefine fabric[e].base;
    undefine fabric[e].count;
    undefine fabric[e].sent;
    undefine fabric[e].gen;
  endfor;
  undefine refs;
  ref_count := 0;
  clear_ar(ar_pin);
  clear_beat(r_slice);
  inval := IDLE;
  undefine inval_slot;
  for t: slot_t do
    gen[t] := 0;
    changed[t] := false;
  endfor;
end;

-- tag sweep after reset
rule "sweep" sweeping ==>
begin
  for s: set_t do
    for w: way_t do
      tags[s][w].valid := false;
      undefine tags[s][w].line;
    endfor;
  endfor;
  sweeping := false;
  -- the sweep cleared every line, so it ends any invalidation too
  for t: slot_t do
    changed[t] := false;
  endfor;
  inval := IDLE;
  undefine inval_slot;
end;

-- lookup that hits a cached or pending line
ruleset l: line_t; w: way_t do
  rule "lookup hit" lookups_open() & tag_hit(set_of(l), w, l) ==>
  var s: set_t;
      found: boolean;
      fe: entry_t;
      fi: index_t;
  begin
    s := set_of(l);
    found := false;
    for e: entry_t do
      for i: index_t do
        if line_pending(e, i) then
          if entry_line(e, i) = l then
            assert !found "line pending twice";
            assert miss[e].way[i] = w "pending line in another way";
            found := true;
            fe := e;
            fi := i;
          endif;
        endif;
      endfor;
    endfor;
    push_ref(s, w, l, found, fe, fi);
  end;
endruleset;

-- lookup that misses and allocates way w, in a new entry or at the end of an open one
ruleset l: line_t; w: way_t; e: entry_t; join: boolean do
  rule "lookup miss"
    lookups_open() & !line_cached(l) &
    !way_pending(set_of(l), w) & (!way_in_use(set_of(l), w) | FAULT = 2) &
    (join -> joins(e, l)) & (!join -> miss[e].state = FREE)
  ==>
  var s: set_t;
  begin
    s := set_of(l);
    if join then
      miss[e].way[miss[e].count] := w;
      miss[e].count := miss[e].count + 1;
      push_ref(s, w, l, true, e, miss[e].count - 1);
    else
      miss[e].state := OPEN;
      miss[e].base := l;
      miss[e].count := 1;
      miss[e].landed := 0;
      miss[e].gen := gen[line_slot(l)];
      undefine miss[e].way;
      miss[e].way[0] := w;
      push_ref(s, w, l, true, e, 0);
    endif;
    tags[s][w].valid := true;
    tags[s][w].line := l;
    undefine data[s][w];
  end;
endruleset;

-- miss scheduler hands an open entry to the fabric port
ruleset e: entry_t do
  rule "fill request" miss[e].state = OPEN & !ar_pin.valid & (!id_busy[e] | FAULT = 4) ==>
  begin
    assert page_of(miss[e].base) = page_of(entry_line(e, miss[e].count - 1)) "burst crosses 4 KB";
    ar_pin.valid := true;
    ar_pin.entry := e;
    ar_pin.base := miss[e].base;
    ar_pin.count := miss[e].count;
    ar_pin.gen := miss[e].gen;
    id_busy[e] := true;
    miss[e].state := REQUESTED;
  end;
endruleset;

-- fabric takes the presented read
rule "ar handshake" ar_pin.valid ==>
var e: entry_t;
begin
  e := ar_pin.entry;
  assert !fabric[e].active "ID reused while outstanding";
  assert id_busy[e] "read with an ID the port does not hold";
  fabric[e].active := true;
  fabric[e].count := ar_pin.count;
  fabric[e].sent := 0;
  if isundefined(ar_pin.base) then
    undefine fabric[e].base;
    undefine fabric[e].gen;
  else
    fabric[e].base := ar_pin.base;
    fabric[e].gen := ar_pin.gen;
  endif;
  clear_ar(ar_pin);
end;

-- fabric returns the next beat of any read, in order within an ID
ruleset e: entry_t do
  rule "r beat" fabric[e].active & !r_slice.valid ==>
  begin
    r_slice.valid := true;
    r_slice.id := e;
    r_slice.index := fabric[e].sent;
    r_slice.last := fabric[e].sent + 1 = fabric[e].count;
    if isundefined(fabric[e].base) then
      undefine r_slice.data;
    else
      r_slice.data.line := fabric[e].base + fabric[e].sent;
      r_slice.data.gen := fabric[e].gen;
    endif;
    fabric[e].sent := fabric[e].sent + 1;
    if r_slice.last then
      fabric[e].active := false;
      undefine fabric[e].base;
      undefine fabric[e].count;
      undefine fabric[e].sent;
      undefine fabric[e].gen;
    endif;
  end;
endruleset;

-- port steers the beat to its entry, or drops it when its read predates a core reset
rule "r steer" r_slice.valid ==>
var e: entry_t;
    i: index_t;
    s: set_t;
    w: way_t;
    l: line_t;
begin
  e := r_slice.id;
  i := r_slice.index;
  assert id_busy[e] "beat for an ID with no read outstanding";
  if id_stale[e] & FAULT != 1 then
    if r_slice.last then
      id_busy[e] := false;
      id_stale[e] := false;
    endif;
  else
    assert miss[e].state = REQUESTED "beat for an entry that has no read";
    assert i = miss[e].landed "beat out of order";
    assert i < miss[e].count "beat past the burst";
    assert r_slice.last = (i + 1 = miss[e].count) "last flag";
    l := entry_line(e, i);
    assert r_slice.data.line = l "beat carries another line";
    s := set_of(l);
    w := miss[e].way[i];
    assert !sweeping "fill during the sweep";
    assert tag_hit(s, w, l) "fill into a way that another line owns";
    data[s][w] := r_slice.data;
    miss[e].landed := i + 1;
    if r_slice.last then
      free_entry(e);
      id_busy[e] := false;
    endif;
  endif;
  clear_beat(r_slice);
end;

-- the oldest reference waits while its line is pending in the entry it
-- recorded; an entry freed and reused for another set or way does not hold it
function ref_waits(): boolean;
var e: entry_t;
    i: index_t;
begin
  if !refs[0].waits then
    return false;
  endif;
  e := refs[0].entry;
  i := refs[0].index;
  if !line_pending(e, i) then
    return false;
  endif;
  return set_of(entry_line(e, i)) = refs[0].set & miss[e].way[i] = refs[0].way;
end;

-- interpolation lane reads the oldest looked-up line once it has landed
rule "data read" ref_count > 0 & !ref_waits() ==>
var s: set_t;
    w: way_t;
begin
  s := refs[0].set;
  w := refs[0].way;
  assert !isundefined(data[s][w].line) "read of a way never filled";
  assert data[s][w].line = refs[0].line "hit returned another line";
  if refs[0].checked then
    assert data[s][w].gen = gen[line_slot(refs[0].line)] "hit returned a replaced picture";
  endif;
  for r: 0..DEPTH-1 do
    if r < DEPTH - 1 then
      refs[r] := refs[r + 1];
    endif;
  endfor;
  undefine refs[DEPTH - 1];
  ref_count := ref_count - 1;
end;

-- software puts another picture into a slot, then writes INVALIDATE
ruleset t: slot_t do
  rule "replace picture" inval = IDLE & !(exists u: slot_t do changed[u] endexists) ==>
  begin
    gen[t] := 1 - gen[t];
    changed[t] := true;
    for r: 0..DEPTH-1 do
      if r < ref_count then
        if line_slot(refs[r].line) = t then
          refs[r].checked := false;
        endif;
      endif;
    endfor;
  end;

  rule "invalidate command" changed[t] & inval = IDLE ==>
  begin
    inval := WAIT_FILLS;
    inval_slot := t;
  end;
endruleset;

rule "invalidate start" inval = WAIT_FILLS & !sweeping & (!slot_busy(inval_slot) | FAULT = 3) ==>
begin
  inval := PASS;
end;

rule "invalidate pass" inval = PASS ==>
begin
  for s: set_t do
    for w: way_t do
      if tags[s][w].valid then
        if line_slot(tags[s][w].line) = inval_slot then
          tags[s][w].valid := false;
          undefine tags[s][w].line;
        endif;
      endif;
    endfor;
  endfor;
  changed[inval_slot] := false;
  inval := IDLE;
  undefine inval_slot;
end;

-- core reset alone, with reads outstanding
rule "core reset" true ==>
begin
  sweeping := true;
  undefine tags;
  undefine data;
  for e: entry_t do
    free_entry(e);
  endfor;
  undefine refs;
  ref_count := 0;
  inval := IDLE;
  undefine inval_slot;

  -- the presented read completes its handshake
  for e: entry_t do
    if id_busy[e] then
      id_stale[e] := true;
      -- the port drops these beats unread
      undefine fabric[e].base;
      undefine fabric[e].gen;
    endif;
  endfor;
  if ar_pin.valid then
    undefine ar_pin.base;
    undefine ar_pin.gen;
  endif;
  if r_slice.valid then
    undefine r_slice.data;
  endif;
end;

-- ownership: every pending line has its own way, and its tag names it
invariant "one fill per way"
  forall e1: entry_t do forall i1: index_t do forall e2: entry_t do forall i2: index_t do
    (line_pending(e1, i1) & line_pending(e2, i2) & !(e1 = e2 & i1 = i2)) ->
      !(set_of(entry_line(e1, i1)) = set_of(entry_line(e2, i2)) & miss[e1].way[i1] = miss[e2].way[i2])
  endforall endforall endforall endforall;

invariant "one fill per line"
  forall e1: entry_t do forall i1: index_t do forall e2: entry_t do forall i2: index_t do
    (line_pending(e1, i1) & line_pending(e2, i2) & !(e1 = e2 & i1 = i2)) ->
      entry_line(e1, i1) != entry_line(e2, i2)
  endforall endforall endforall endforall;

invariant "pending line keeps its tag"
  forall e: entry_t do forall i: index_t do
    (line_pending(e, i) & !sweeping) ->
      tag_hit(set_of(entry_line(e, i)), miss[e].way[i], entry_line(e, i))
  endforall endforall;

invariant "requested entry owns its ID"
  forall e: entry_t do
    miss[e].state = REQUESTED -> (id_busy[e] & !id_stale[e])
  endforall;

-- deadlock: from every state all work can drain
liveness "drains"
  ref_count = 0 & inval = IDLE & !sweeping &
  (forall e: entry_t do miss[e].state = FREE & !id_busy[e] endforall);
