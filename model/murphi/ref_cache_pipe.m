-- One rule firing is one rising edge of clk_core; the ruleset parameters are
-- the inputs of that cycle. Every SRAM input comes from a flop, so an access
-- loaded at edge n happens at edge n + 1 and a read's word is compared in the
-- cycle after it.

const
  SETS: 1;
  WAYS: 2;
  LINES: 2;
  ENTRIES: 2;
  DEPTH: 2;
  QUEUE: 2;

  -- 0: the plan's stalls only
  -- 1: a lookup whose set is written after its read repeats
  -- 2: also, the invalidate pass starts on an idle pipeline and lookups wait for it
  RULES: 2;

  -- 1: lines waiting for lookup are all different, which leaves two lines of one set as the shortest hazard
  DISTINCT: 0;

  -- 0: skip the deadlock check, whose second pass is slow at two sets
  DRAIN_CHECK: 1;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  line_t: 0..LINES-1;
  entry_t: 0..ENTRIES-1;
  gen_t: 0..1;

  tag_t: record
    valid: boolean;
    line: line_t;
  end;

  word_t: array [way_t] of tag_t;

  data_t: record
    line: line_t;
    gen: gen_t;
  end;

  kind_t: enum { LOOKUP, PASS };

  -- a tag read in the SRAM's input flops (stage 0) or in its compare cycle (stage 1)
  read_t: record
    valid: boolean;
    kind: kind_t;
    set: set_t;
  end;

  write_t: record
    valid: boolean;
    set: set_t;
    word: word_t;
  end;

  request_t: record
    line: line_t;
    checked: boolean;
  end;

  miss_t: record
    valid: boolean;
    line: line_t;
    way: way_t;
    gen: gen_t;
    beat: boolean;
  end;

  ref_t: record
    line: line_t;
    way: way_t;
    waits: boolean;
    entry: entry_t;
    checked: boolean;
  end;

  fill_t: record
    valid: boolean;
    entry: entry_t;
  end;

  inval_state_t: enum { IDLE, WAIT_FILLS, RUN };

var
  tags: array [set_t] of word_t;
  dout: word_t;
  data: array [set_t] of array [way_t] of data_t;

  stage0: read_t;
  stage1: read_t;
  write: write_t;

  requests: array [0..QUEUE-1] of request_t;
  request_count: 0..QUEUE;
  issued: 0..2;

  miss: array [entry_t] of miss_t;
  refs: array [0..DEPTH-1] of ref_t;
  ref_count: 0..DEPTH;
  fill: fill_t;
  reader: ref_t;
  reader_valid: boolean;

  sweeping: boolean;
  sweep_set: set_t;
  inval: inval_state_t;
  pass_next: 0..SETS;
  gen: gen_t;
  changed: boolean;

function set_of(l: line_t): set_t;
begin
  return l % SETS;
end;

function tag_hit(word: word_t; w: way_t; l: line_t): boolean;
begin
  if !word[w].valid then
    return false;
  endif;
  return word[w].line = l;
end;

-- the tag as the SRAM will hold it once the write in its flops lands
function settled_hit(s: set_t; w: way_t; l: line_t): boolean;
begin
  if write.valid then
    if write.set = s then
      return tag_hit(write.word, w, l);
    endif;
  endif;
  return tag_hit(tags[s], w, l);
end;

function way_pending(s: set_t; w: way_t): boolean;
begin
  return exists e: entry_t do miss[e].valid & set_of(miss[e].line) = s & miss[e].way = w endexists;
end;

function way_in_use(s: set_t; w: way_t): boolean;
begin
  if reader_valid then
    if set_of(reader.line) = s & reader.way = w then
      return true;
    endif;
  endif;
  for r: 0..DEPTH-1 do
    if r < ref_count then
      if set_of(refs[r].line) = s & refs[r].way = w then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function ref_ready(): boolean;
var e: entry_t;
begin
  if !refs[0].waits then
    return true;
  endif;
  e := refs[0].entry;
  if !miss[e].valid then
    return true;
  endif;
  return !(set_of(miss[e].line) = set_of(refs[0].line) & miss[e].way = refs[0].way);
end;

function lookups_blocked(): boolean;
begin
  if sweeping | inval = RUN then
    return true;
  endif;
  return RULES >= 2 & inval = WAIT_FILLS;
end;

function pipeline_idle(): boolean;
begin
  return !stage0.valid & !stage1.valid & !write.valid;
end;

procedure push_ref(l: line_t; w: way_t; waits: boolean; e: entry_t; checked: boolean);
begin
  refs[ref_count].line := l;
  refs[ref_count].way := w;
  refs[ref_count].waits := waits;
  if waits then
    refs[ref_count].entry := e;
  else
    undefine refs[ref_count].entry;
  endif;
  refs[ref_count].checked := checked;
  ref_count := ref_count + 1;
end;

procedure pop_request();
begin
  for q: 0..QUEUE-1 do
    if q < QUEUE - 1 then
      requests[q] := requests[q + 1];
    endif;
  endfor;
  undefine requests[QUEUE - 1];
  request_count := request_count - 1;
  issued := issued - 1;
end;

startstate
begin
  -- no reset reaches the tag SRAM, so the sweep runs first
  undefine tags;
  undefine dout;
  undefine data;
  clear stage0;
  undefine stage0.kind;
  undefine stage0.set;
  stage1 := stage0;
  write.valid := false;
  undefine write.set;
  undefine write.word;
  undefine requests;
  request_count := 0;
  issued := 0;
  for e: entry_t do
    miss[e].valid := false;
    undefine miss[e].line;
    undefine miss[e].way;
    undefine miss[e].gen;
    undefine miss[e].beat;
  endfor;
  undefine refs;
  ref_count := 0;
  fill.valid := false;
  undefine fill.entry;
  undefine reader;
  reader_valid := false;
  sweeping := true;
  sweep_set := 0;
  inval := IDLE;
  pass_next := 0;
  gen := 0;
  changed := false;
end;

-- inputs of the cycle: a new lookup (LINES for none), a fill beat for an
-- entry (ENTRIES for none), the lane taking its next line, and software
-- (0 nothing, 1 replace the slot's picture, 2 write INVALIDATE)
ruleset new_line: 0..LINES; beat: 0..ENTRIES; lane_ready: boolean; software: 0..2 do
  rule "edge"
    (new_line < LINES -> request_count < QUEUE) &
    (new_line < LINES & DISTINCT = 1 ->
      !(exists q: 0..QUEUE-1 do q < request_count & requests[q].line = new_line endexists)) &
    (beat < ENTRIES -> (miss[beat].valid & !miss[beat].beat)) &
    (software = 1 -> (inval = IDLE & !changed)) &
    (software = 2 -> (changed & inval = IDLE))
  ==>
  var next_tags: array [set_t] of word_t;
      next_stage0: read_t;
      next_stage1: read_t;
      next_write: write_t;
      repeat: boolean;
      line: line_t;
      s: set_t;
      hit: boolean;
      hit_way: way_t;
      pending: boolean;
      pending_entry: entry_t;
      victim_found: boolean;
      victim: way_t;
      free_found: boolean;
      free_entry: entry_t;
      word: word_t;
      cleared: boolean;
      fill_way: way_t;
      fill_landing: boolean;
  begin
    next_tags := tags;
    clear next_stage0;
    undefine next_stage0.kind;
    undefine next_stage0.set;
    next_stage1 := next_stage0;
    next_write.valid := false;
    undefine next_write.set;
    undefine next_write.word;
    repeat := false;

    -- tag SRAM access loaded at the last edge
    if write.valid then
      next_tags[write.set] := write.word;
    endif;

    -- decision of the read compared in this cycle
    if stage1.valid & stage1.kind = LOOKUP then
      line := requests[0].line;
      s := set_of(line);
      assert stage1.set = s "pipeline lost its lookup";

      hit := false;
      for w: way_t do
        if tag_hit(dout, w, line) then
          hit := true;
          hit_way := w;
        endif;
      endfor;

      -- the miss table is compared by set and way: a hit way with a fill in flight waits for it
      pending := false;
      for e: entry_t do
        if hit & miss[e].valid then
          if set_of(miss[e].line) = s & miss[e].way = hit_way then
            pending := true;
            pending_entry := e;
          endif;
        endif;
      endfor;

      victim_found := false;
      for w: way_t do
        if !victim_found & !way_pending(s, w) & !way_in_use(s, w) then
          victim_found := true;
          victim := w;
        endif;
      endfor;
      -- an invalid way is taken before a valid one
      for w: way_t do
        if !dout[w].valid & !way_pending(s, w) & !way_in_use(s, w) then
          victim := w;
        endif;
      endfor;

      free_found := false;
      for e: entry_t do
        if !free_found & !miss[e].valid then
          free_found := true;
          free_entry := e;
        endif;
      endfor;

      if RULES >= 1 & write.valid & write.set = s then
        -- the word compared is older than the one in the SRAM
        repeat := true;
      elsif ref_count = DEPTH then
        repeat := true;
      elsif hit then
        push_ref(line, hit_way, pending, pending_entry, requests[0].checked);
        pop_request();
      elsif victim_found & free_found then
        miss[free_entry].valid := true;
        miss[free_entry].line := line;
        miss[free_entry].way := victim;
        miss[free_entry].gen := gen;
        miss[free_entry].beat := false;
        undefine data[s][victim];
        push_ref(line, victim, true, free_entry, requests[0].checked);
        pop_request();
        word := dout;
        word[victim].valid := true;
        word[victim].line := line;
        next_write.valid := true;
        next_write.set := s;
        next_write.word := word;
      else
        repeat := true;
      endif;
    elsif stage1.valid & stage1.kind = PASS then
      -- clear the slot's lines in this word
      word := dout;
      cleared := false;
      for w: way_t do
        if word[w].valid then
          word[w].valid := false;
          undefine word[w].line;
          cleared := true;
        endif;
      endfor;
      if cleared then
        next_write.valid := true;
        next_write.set := stage1.set;
        next_write.word := word;
      endif;
      if stage1.set = SETS - 1 then
        inval := IDLE;
        changed := false;
        pass_next := 0;
      endif;
    endif;

    -- the read in the flops is squashed when the older one repeats
    if repeat then
      issued := 0;
      if stage0.valid & stage0.kind = PASS then
        pass_next := stage0.set;
      endif;
    elsif stage0.valid then
      next_stage1 := stage0;
    endif;

    -- tag SRAM read at this edge
    if stage0.valid then
      dout := tags[stage0.set];
    endif;
    tags := next_tags;

    -- next access in the flops: a write, the sweep, then a read in order
    if next_write.valid then
      write := next_write;
    elsif sweeping then
      write.valid := true;
      write.set := sweep_set;
      for w: way_t do
        write.word[w].valid := false;
        undefine write.word[w].line;
      endfor;
      if sweep_set = SETS - 1 then
        sweeping := false;
      else
        sweep_set := sweep_set + 1;
      endif;
    else
      write := next_write;
      if inval = RUN & pass_next < SETS then
        next_stage0.valid := true;
        next_stage0.kind := PASS;
        next_stage0.set := pass_next;
        pass_next := pass_next + 1;
      elsif !lookups_blocked() & issued < request_count & issued < 2 then
        next_stage0.valid := true;
        next_stage0.kind := LOOKUP;
        next_stage0.set := set_of(requests[issued].line);
        issued := issued + 1;
      endif;
    endif;
    stage0 := next_stage0;
    stage1 := next_stage1;

    -- fill steering: a beat lands one edge after it arrives, and its line stops pending then
    fill_landing := fill.valid;
    if fill.valid then
      fill_way := miss[fill.entry].way;
      s := set_of(miss[fill.entry].line);
      assert settled_hit(s, fill_way, miss[fill.entry].line) "fill into a way that another line owns";
      data[s][fill_way].line := miss[fill.entry].line;
      data[s][fill_way].gen := miss[fill.entry].gen;
      miss[fill.entry].valid := false;
      undefine miss[fill.entry].line;
      undefine miss[fill.entry].way;
      undefine miss[fill.entry].gen;
      undefine miss[fill.entry].beat;
      fill.valid := false;
      undefine fill.entry;
    endif;
    if beat < ENTRIES then
      miss[beat].beat := true;
      fill.valid := true;
      fill.entry := beat;
    endif;

    -- lane read of a data way; a fill into the same way's SRAM goes first
    if reader_valid & !(fill_landing & fill_way = reader.way) then
      s := set_of(reader.line);
      assert !isundefined(data[s][reader.way].line) "read of a way never filled";
      assert data[s][reader.way].line = reader.line "hit returned another line";
      if reader.checked then
        assert data[s][reader.way].gen = gen "hit returned a replaced picture";
      endif;
      reader_valid := false;
      undefine reader;
    endif;
    if !reader_valid & lane_ready & ref_count > 0 then
      if ref_ready() then
        reader := refs[0];
        reader_valid := true;
        for r: 0..DEPTH-1 do
          if r < DEPTH - 1 then
            refs[r] := refs[r + 1];
          endif;
        endfor;
        undefine refs[DEPTH - 1];
        ref_count := ref_count - 1;
      endif;
    endif;

    -- new lookup from the lanes
    if new_line < LINES then
      requests[request_count].line := new_line;
      requests[request_count].checked := !changed;
      request_count := request_count + 1;
    endif;

    -- invalidation waits for the slot's fills
    if inval = WAIT_FILLS then
      if !(exists e: entry_t do miss[e].valid endexists) & (RULES < 2 | pipeline_idle()) then
        inval := RUN;
      endif;
    endif;

    -- software
    if software = 1 then
      gen := 1 - gen;
      changed := true;
      for q: 0..QUEUE-1 do
        if q < request_count then
          requests[q].checked := false;
        endif;
      endfor;
      for r: 0..DEPTH-1 do
        if r < ref_count then
          refs[r].checked := false;
        endif;
      endfor;
      if reader_valid then
        reader.checked := false;
      endif;
    elsif software = 2 then
      inval := WAIT_FILLS;
    endif;
  end;
endruleset;

-- ownership: one fill per way and per line, and a pending line keeps its tag
invariant "one fill per way"
  forall e1: entry_t do forall e2: entry_t do
    (e1 != e2 & miss[e1].valid & miss[e2].valid) ->
      !(set_of(miss[e1].line) = set_of(miss[e2].line) & miss[e1].way = miss[e2].way)
  endforall endforall;

invariant "one fill per line"
  forall e1: entry_t do forall e2: entry_t do
    (e1 != e2 & miss[e1].valid & miss[e2].valid) -> miss[e1].line != miss[e2].line
  endforall endforall;

invariant "pending line keeps its tag"
  forall e: entry_t do
    (miss[e].valid & !sweeping) -> settled_hit(set_of(miss[e].line), miss[e].way, miss[e].line)
  endforall;

-- deadlock: from every state all work can drain
liveness "drains"
  DRAIN_CHECK = 0 |
  request_count = 0 & ref_count = 0 & !reader_valid & inval = IDLE & !sweeping &
  (forall e: entry_t do !miss[e].valid endforall);
