-- ============================================================================
-- tag_pipeline.m  Cycle model of the partition's tag and counter pipelines
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  LINES        : 3;
  WAYS         : 2;
  WORDS        : 2;
  MISS_ENTRIES : 2;
  WAITERS      : 2;
  LINE_SLOTS   : 2;
  MAX_VERSION  : 2;
  WRITES       : 2;
  BUFFER_DEPTH : 2;
  COUNTERS     : 2;
  COUNT_MAX    : 3;
  SAMPLE_GAP   : 4;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  line_t      : scalarset(LINES);
  entry_t     : scalarset(MISS_ENTRIES);
  waiter_t    : scalarset(WAITERS);
  way_t       : 0..WAYS - 1;
  word_t      : 0..WORDS - 1;
  slot_t      : 0..LINE_SLOTS - 1;
  slot_count_t: 0..LINE_SLOTS;
  buffer_index_t : 0..BUFFER_DEPTH - 1;
  buffer_count_t : 0..BUFFER_DEPTH;
  pending_t   : 0..BUFFER_DEPTH + 3;
  beat_t      : 0..WORDS;
  version_t   : 0..MAX_VERSION;
  counter_t   : 0..COUNTERS - 1;
  count_t     : 0..COUNT_MAX;
  gap_t       : 0..SAMPLE_GAP - 1;

  focus_t       : enum { LOOKUP_PATH, COUNTER_PATH };
  op_t          : enum { OP_NONE, OP_LOOKUP, OP_INVALIDATE, OP_PROBE, OP_TAG_WRITE };
  entry_state_t : enum { E_FREE, E_OPEN, E_CLOSED };
  slot_state_t  : enum { S_FREE, S_FILLING, S_READY, S_PROBING, S_ABSENT, S_WRITING, S_DONE };
  counter_op_t  : enum { C_NONE, C_INCREMENT, C_HALVE };

  tag_word_t : record
    line    : line_t;
    version : version_t;
  end;

  stage_t : record
    op     : op_t;
    line   : line_t;
    word   : word_t;
    need   : version_t;
    slot   : slot_t;
    way    : way_t;
    hit    : boolean;
    expect : tag_word_t;
    tag    : array [way_t] of line_t;
  end;

  entry_rec_t : record
    state    : entry_state_t;
    line     : line_t;
    version  : version_t;
    has_slot : boolean;
    demand   : boolean;
  end;

  waiter_rec_t : record
    busy  : boolean;
    entry : entry_t;
    word  : word_t;
    need  : version_t;
  end;

  slot_rec_t : record
    state   : slot_state_t;
    entry   : entry_t;
    line    : line_t;
    version : version_t;
    beats   : beat_t;
  end;

  counter_stage_t : record
    op      : counter_op_t;
    index   : counter_t;
    value   : array [counter_t] of count_t;
    expect  : array [counter_t] of count_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  focus        : focus_t;
  memory       : array [line_t] of version_t;
  writes_left  : 0..WRITES;

  -- tag arrays, valid flops, data banks and pseudo-LRU bit
  tag          : array [way_t] of line_t;
  valid        : array [way_t] of boolean;
  bank         : array [word_t] of array [way_t] of tag_word_t;
  lru          : way_t;
  installed    : array [way_t] of tag_word_t;

  -- port register (L0) and the input buffer behind it
  l0           : stage_t;
  buffer       : array [buffer_index_t] of stage_t;
  buffered     : buffer_count_t;
  l1           : stage_t;
  l2           : stage_t;
  l3           : stage_t;
  ready        : boolean;
  plan         : stage_t;

  entry        : array [entry_t] of entry_rec_t;
  waiter       : array [waiter_t] of waiter_rec_t;
  slot         : array [slot_t] of slot_rec_t;
  filling      : boolean;
  fill_slot    : slot_t;

  -- counter row: SRAM word, read, increment and write stages
  row          : array [counter_t] of count_t;
  reference    : array [counter_t] of count_t;
  c_read       : counter_stage_t;
  c_modify     : counter_stage_t;
  c_write      : counter_stage_t;
  sample_wait  : gap_t;
  update_held  : boolean;
  update_index : counter_t;
  age_pending  : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.op := OP_NONE;
end;

function tag_hit(s : stage_t; w : way_t) : boolean;
begin
  return valid[w] & !isundefined(s.tag[w]) & s.tag[w] = s.line;
end;

-- L2 compares against the valid flops of this cycle
function l2_miss() : boolean;
begin
  return l2.op = OP_LOOKUP & !(exists w : way_t do tag_hit(l2, w) endexists);
end;

-- A lookup in L2 that hits takes no entry or waiter slot.
function undecided() : pending_t;
var n : pending_t;
begin
  n := 0;
  for i : buffer_index_t do
    if i < buffered & buffer[i].op = OP_LOOKUP then n := n + 1; end;
  end;
  if l0.op = OP_LOOKUP then n := n + 1; end;
  if l1.op = OP_LOOKUP then n := n + 1; end;
  if l2_miss() then n := n + 1; end;
  return n;
end;

function free_entries() : 0..MISS_ENTRIES;
var n : 0..MISS_ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if entry[e].state = E_FREE then n := n + 1; end;
  end;
  return n;
end;

function free_waiters() : 0..WAITERS;
var n : 0..WAITERS;
begin
  n := 0;
  for k : waiter_t do
    if !waiter[k].busy then n := n + 1; end;
  end;
  return n;
end;

function free_slots() : slot_count_t;
var n : slot_count_t;
begin
  n := 0;
  for i : slot_t do
    if slot[i].state = S_FREE then n := n + 1; end;
  end;
  return n;
end;

function open_entry_of(l : line_t) : boolean;
begin
  for e : entry_t do
    if entry[e].state = E_OPEN then
      if entry[e].line = l then return true; end;
    end;
  end;
  return false;
end;

function entry_waiters(e : entry_t) : 0..WAITERS;
var n : 0..WAITERS;
begin
  n := 0;
  for k : waiter_t do
    if waiter[k].busy then
      if waiter[k].entry = e then n := n + 1; end;
    end;
  end;
  return n;
end;

function halve(v : count_t) : count_t;
begin
  return v / 2;
end;

function bump(v : count_t) : count_t;
begin
  if v = COUNT_MAX then return v; end;
  return v + 1;
end;

-- ----------------------------------------------------------------------------
-- Lookup path, one rule per clock edge
-- ----------------------------------------------------------------------------

-- Inputs of one cycle: at most one of a request, a fill start or a
-- prefetch, plus the choice of the waiter that may be answered, a bubble
-- held before the next lookup, and a refusal of the next request cycle.
procedure lookup_clock(request : op_t; req_line : line_t; req_word : word_t;
                       fill_start : boolean; fill_entry : entry_t;
                       prefetch : boolean; pf_line : line_t;
                       answer : waiter_t; bubble : boolean; refuse : boolean);
var
  n3         : stage_t;
  n2         : stage_t;
  n1         : stage_t;
  n0         : stage_t;
  next_plan  : stage_t;
  old_valid  : array [way_t] of boolean;
  old_waiter : array [waiter_t] of waiter_rec_t;
  found      : boolean;
  joined     : entry_t;
  victim     : way_t;
  s          : slot_t;
  write_free : boolean;
  displaced  : boolean;
  was_ready  : boolean;
begin
  old_valid := valid;
  old_waiter := waiter;
  was_ready := ready;
  undefine joined;
  clear_stage(n3);
  clear_stage(n2);
  clear_stage(n1);
  clear_stage(n0);
  clear_stage(next_plan);

  -- L3: bank read for a hit, or the data write of a tag write
  if l3.op = OP_LOOKUP & l3.hit then
    assert bank[l3.word][l3.way].line = l3.expect.line
      & bank[l3.word][l3.way].version = l3.expect.version
      "hit returned a word other than the one installed";
    assert l3.expect.version >= l3.need "hit returned data older than its invalidate";
  end;
  if l3.op = OP_TAG_WRITE then
    for w : word_t do
      bank[w][l3.way].line    := slot[l3.slot].line;
      bank[w][l3.way].version := slot[l3.slot].version;
    end;
    -- An invalidate that closed the entry after its probe, or that is in
    -- L2 in this cycle, keeps the line from becoming valid.
    if entry[slot[l3.slot].entry].state = E_OPEN
       & !(l2.op = OP_INVALIDATE & l2.line = slot[l3.slot].line) then
      valid[l3.way]             := true;
      installed[l3.way].line    := slot[l3.slot].line;
      installed[l3.way].version := slot[l3.slot].version;
    end;
    slot[l3.slot].state := S_DONE;
  end;

  -- L2: compare, miss table and invalidate
  switch l2.op
  case OP_LOOKUP:
    n3 := l2;
    n3.hit := false;
    for w : way_t do
      if old_valid[w] & !isundefined(l2.tag[w]) then
        if l2.tag[w] = l2.line then
          n3.hit    := true;
          n3.way    := w;
          n3.expect := installed[w];
          assert installed[w].line = l2.line "valid way holds another line than its tag";
        end;
      end;
    end;
    if n3.hit then
      lru := (n3.way = 0) ? 1 : 0;
    else
      found := false;
      for k : waiter_t do
        if !found & !waiter[k].busy then
          found := true;
          waiter[k].busy := true;
          waiter[k].word := l2.word;
          waiter[k].need := l2.need;
          for e : entry_t do
            if entry[e].state = E_OPEN then
              if entry[e].line = l2.line then
                waiter[k].entry := e;
              end;
            end;
          end;
          if isundefined(waiter[k].entry) then
            for e : entry_t do
              if isundefined(waiter[k].entry) & entry[e].state = E_FREE then
                entry[e].state    := E_OPEN;
                entry[e].line     := l2.line;
                entry[e].version  := memory[l2.line];
                entry[e].has_slot := false;
                entry[e].demand   := true;
                waiter[k].entry   := e;
              end;
            end;
          end;
          assert !isundefined(waiter[k].entry) "miss found no free entry";
          joined := waiter[k].entry;
        end;
      end;
      assert found "miss found no free waiter slot";
    end;
  case OP_INVALIDATE:
    for w : way_t do
      if old_valid[w] & !isundefined(l2.tag[w]) then
        if l2.tag[w] = l2.line then
          valid[w] := false;
        end;
      end;
    end;
    for e : entry_t do
      if entry[e].state = E_OPEN then
        if entry[e].line = l2.line then
          entry[e].state := E_CLOSED;
        end;
      end;
    end;
  case OP_PROBE:
    if entry[slot[l2.slot].entry].state = E_OPEN
       & !(tag_hit(l2, 0) | tag_hit(l2, 1)) then
      slot[l2.slot].state := S_ABSENT;
    else
      slot[l2.slot].state := S_DONE;
    end;
  case OP_TAG_WRITE:
    n3 := l2;
  else
  end;

  -- L1: tag read, or the tag write of an install
  if l1.op = OP_TAG_WRITE then
    tag[l1.way]   := slot[l1.slot].line;
    valid[l1.way] := false;
  end;
  if l1.op != OP_NONE then
    n2 := l1;
    for w : way_t do
      if l1.op != OP_TAG_WRITE & !isundefined(tag[w]) then
        n2.tag[w] := tag[w];
      end;
    end;
  end;

  -- L1 takes a fill slot or a bubble, else the oldest buffered request,
  -- else the port register. A port request that does not go is buffered.
  if plan.op != OP_NONE | bubble then
    n1 := plan;
    displaced := l0.op != OP_NONE;
  elsif buffered > 0 then
    n1 := buffer[0];
    for i : buffer_index_t do
      if i < BUFFER_DEPTH - 1 then
        buffer[i] := buffer[i + 1];
      end;
    end;
    clear_stage(buffer[BUFFER_DEPTH - 1]);
    buffered := buffered - 1;
    displaced := l0.op != OP_NONE;
  else
    n1 := l0;
    displaced := false;
  end;
  if displaced then
    assert buffered < BUFFER_DEPTH "displaced request overran the input buffer";
    buffer[buffered] := l0;
    buffered := buffered + 1;
  end;

  -- accept a request into the port register
  if request != OP_NONE then
    assert ready "request taken while ready is low";
    n0.op   := request;
    n0.line := req_line;
    if request = OP_LOOKUP then
      n0.word := req_word;
      n0.need := memory[req_line];
    else
      memory[req_line] := memory[req_line] + 1;
      writes_left := writes_left - 1;
    end;
  end;

  -- ranker prefetch opens an entry with no waiters
  if prefetch then
    found := false;
    for e : entry_t do
      if !found & entry[e].state = E_FREE then
        found := true;
        entry[e].state    := E_OPEN;
        entry[e].line     := pf_line;
        entry[e].version  := memory[pf_line];
        entry[e].has_slot := false;
        entry[e].demand   := false;
      end;
    end;
  end;

  -- fill beats, one per cycle into a line buffer slot
  if filling then
    slot[fill_slot].beats := slot[fill_slot].beats + 1;
    if slot[fill_slot].beats = WORDS then
      slot[fill_slot].state := S_READY;
      filling := false;
      undefine fill_slot;
    end;
  end;
  if fill_start then
    found := false;
    for i : slot_t do
      if !found & slot[i].state = S_FREE then
        found := true;
        s := i;
      end;
    end;
    entry[fill_entry].has_slot := true;
    slot[s].state   := S_FILLING;
    slot[s].entry   := fill_entry;
    slot[s].line    := entry[fill_entry].line;
    slot[s].version := entry[fill_entry].version;
    slot[s].beats   := 1;
    filling   := true;
    fill_slot := s;
  end;

  -- answer one waiter in an L3 slot that carries no hit
  if !(n3.op = OP_LOOKUP & n3.hit) & old_waiter[answer].busy then
    found := false;
    for i : slot_t do
      if slot[i].state != S_FREE & slot[i].state != S_FILLING then
        if slot[i].entry = waiter[answer].entry then
          found := true;
          assert slot[i].version >= waiter[answer].need "miss answered with data older than its invalidate";
          assert slot[i].line = entry[waiter[answer].entry].line "miss answered from another line";
        end;
      end;
    end;
    if found then
      undefine waiter[answer];
      waiter[answer].busy := false;
    end;
  end;

  -- A slot is freed with its entry once installed and with no waiter left.
  -- The waiters are those before this edge, plus a miss in L2 that joins
  -- the entry in this cycle, because its compare ran before valid was set.
  for i : slot_t do
    if slot[i].state = S_DONE then
      found := !isundefined(joined) & joined = slot[i].entry;
      for k : waiter_t do
        if old_waiter[k].busy then
          if old_waiter[k].entry = slot[i].entry then found := true; end;
        end;
      end;
      if !found then
        undefine entry[slot[i].entry];
        entry[slot[i].entry].state := E_FREE;
        undefine slot[i];
        slot[i].state := S_FREE;
      end;
    end;
  end;

  -- A fill of an entry opened by a demand miss skips the probe: a closed
  -- entry installs nothing, an open one goes straight to its tag write.
  for i : slot_t do
    if slot[i].state = S_READY & entry[slot[i].entry].demand then
      if entry[slot[i].entry].state != E_OPEN then
        slot[i].state := S_DONE;
      else
        slot[i].state := S_ABSENT;
      end;
    end;
  end;

  -- Fill port plans its tag-array cycle one edge ahead. A tag write waits
  -- while another is in flight, so that its victim sees the valid bit of
  -- the previous install.
  write_free := plan.op != OP_TAG_WRITE & l1.op != OP_TAG_WRITE & l2.op != OP_TAG_WRITE;
  for i : slot_t do
    if next_plan.op = OP_NONE & write_free & slot[i].state = S_ABSENT then
      victim := lru;
      for w : way_t do
        if !valid[w] then victim := w; end;
      end;
      next_plan.op   := OP_TAG_WRITE;
      next_plan.slot := i;
      next_plan.line := slot[i].line;
      next_plan.way  := victim;
      slot[i].state  := S_WRITING;
      lru := (victim = 0) ? 1 : 0;
    end;
  end;
  for i : slot_t do
    if next_plan.op = OP_NONE & slot[i].state = S_READY & !entry[slot[i].entry].demand then
      next_plan.op   := OP_PROBE;
      next_plan.slot := i;
      next_plan.line := slot[i].line;
      slot[i].state  := S_PROBING;
    end;
  end;

  l3   := n3;
  l2   := n2;
  l1   := n1;
  l0   := n0;
  plan := next_plan;

  -- Ready is registered. It rises only while the buffer after this edge and
  -- a request admitted by the old ready come to at most one, so that each
  -- displaced request costs one refused cycle.
  ready := !refuse & buffered + (was_ready ? 1 : 0) <= 1
           & free_entries() > undecided() & free_waiters() > undecided();
end;

-- The request port holds the next lookup back for a cycle while an answer
-- waits for an L3 slot without a hit.
function bubble_allowed() : boolean;
begin
  if plan.op != OP_NONE then return false; end;
  if buffered > 0 then
    if buffer[0].op != OP_LOOKUP then return false; end;
  elsif l0.op != OP_LOOKUP then
    return false;
  end;
  return exists k : waiter_t do waiter[k].busy
    & exists i : slot_t do slot[i].state != S_FREE & slot[i].state != S_FILLING
      & slot[i].entry = waiter[k].entry endexists endexists;
end;

-- fill for the oldest entry of its line that has none yet
function fill_allowed(e : entry_t) : boolean;
begin
  if entry[e].state = E_FREE | entry[e].has_slot | filling | free_slots() = 0 then
    return false;
  end;
  return true;
end;

ruleset answer : waiter_t; bubble : boolean do

  rule "idle cycle"
    focus = LOOKUP_PATH & (!bubble | bubble_allowed())
  ==>
  var l : line_t;
      e : entry_t;
  begin
    lookup_clock(OP_NONE, l, 0, false, e, false, l, answer, bubble, false);
  end;

  -- The port also refuses for the hold bit and a full invalidate queue,
  -- which the model leaves out. Refusals come only in cycles without other
  -- inputs, because one on every rule doubles the run time.
  rule "refused cycle"
    focus = LOOKUP_PATH & (!bubble | bubble_allowed())
  ==>
  var l : line_t;
      e : entry_t;
  begin
    lookup_clock(OP_NONE, l, 0, false, e, false, l, answer, bubble, true);
  end;

  ruleset l : line_t; w : word_t do
    rule "lookup"
      focus = LOOKUP_PATH & (!bubble | bubble_allowed()) & ready
    ==>
    var e : entry_t;
    begin
      lookup_clock(OP_LOOKUP, l, w, false, e, false, l, answer, bubble, false);
    end;
  end;

  ruleset l : line_t do
    rule "invalidate"
      focus = LOOKUP_PATH & (!bubble | bubble_allowed()) & ready & writes_left > 0
    ==>
    var e : entry_t;
    begin
      lookup_clock(OP_INVALIDATE, l, 0, false, e, false, l, answer, bubble, false);
    end;

    -- A prefetch leaves one entry for every lookup between the port and L2
    -- that may still miss, and for the one the port may take in this cycle.
    -- It yields to a miss or an invalidate of its line in L2, which opens,
    -- joins or closes an entry of the line in the same cycle.
    rule "prefetch"
      focus = LOOKUP_PATH & (!bubble | bubble_allowed()) & !open_entry_of(l)
      & !(l2_miss() & l2.line = l)
      & !(l2.op = OP_INVALIDATE & l2.line = l)
      & free_entries() > undecided() + (ready ? 1 : 0)
    ==>
    var e : entry_t;
    begin
      lookup_clock(OP_NONE, l, 0, false, e, true, l, answer, bubble, false);
    end;
  end;

  ruleset e : entry_t do
    rule "fill"
      focus = LOOKUP_PATH & (!bubble | bubble_allowed()) & fill_allowed(e)
    ==>
    var l : line_t;
    begin
      lookup_clock(OP_NONE, l, 0, true, e, false, l, answer, bubble, false);
    end;
  end;

end;

-- ----------------------------------------------------------------------------
-- Counter path, one rule per clock edge
-- ----------------------------------------------------------------------------

procedure apply_op(var v : array [counter_t] of count_t; op : counter_op_t; index : counter_t);
begin
  if op = C_INCREMENT then
    v[index] := bump(v[index]);
  elsif op = C_HALVE then
    for c : counter_t do
      v[c] := halve(v[c]);
    end;
  end;
end;

procedure counter_clock(sample : boolean; index : counter_t; age : boolean);
var
  base : array [counter_t] of count_t;
  next : counter_stage_t;
begin
  -- write stage
  if c_write.op != C_NONE then
    assert c_write.value = c_write.expect "counter update or halving lost";
    row := c_write.value;
  end;

  -- modify stage takes the write in flight over the SRAM word
  undefine next;
  next.op := C_NONE;
  if c_modify.op != C_NONE then
    next := c_modify;
    if c_write.op != C_NONE then
      base := c_write.value;
    else
      base := c_modify.value;
    end;
    apply_op(base, c_modify.op, c_modify.index);
    next.value := base;
  end;
  c_write := next;

  -- read stage data
  c_modify := c_read;
  if c_read.op != C_NONE then
    c_modify.value := row;
  end;

  -- inputs wait in a holding register while the port is busy
  if sample then
    assert !update_held "sampled update overran its holding register";
    update_held  := true;
    update_index := index;
  end;
  if age then
    age_pending := true;
  end;

  -- the single-port SRAM reads only in a cycle without a write
  undefine c_read;
  c_read.op := C_NONE;
  if c_write.op = C_NONE then
    if update_held then
      c_read.op    := C_INCREMENT;
      c_read.index := update_index;
      update_held  := false;
      undefine update_index;
    elsif age_pending then
      c_read.op   := C_HALVE;
      age_pending := false;
    end;
    if c_read.op != C_NONE then
      apply_op(reference, c_read.op, c_read.index);
      c_read.expect := reference;
    end;
  end;
end;

-- updates come at most once per four cycles, sweep ticks only once the
-- previous aged row has been read
ruleset sample : boolean; index : counter_t; age : boolean do
  rule "counter cycle"
    focus = COUNTER_PATH & (!sample | sample_wait = 0) & (!age | !age_pending)
  ==>
  begin
    counter_clock(sample, index, age);
    if sample then
      sample_wait := SAMPLE_GAP - 1;
    elsif sample_wait > 0 then
      sample_wait := sample_wait - 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

procedure reset_all();
begin
  undefine memory;
  for l : line_t do
    memory[l] := 0;
  end;
  writes_left := WRITES;
  undefine tag;
  undefine bank;
  undefine installed;
  for w : way_t do
    valid[w] := false;
  end;
  lru := 0;
  clear_stage(l0);
  undefine buffer;
  for i : buffer_index_t do
    clear_stage(buffer[i]);
  end;
  buffered := 0;
  clear_stage(l1);
  clear_stage(l2);
  clear_stage(l3);
  clear_stage(plan);
  ready := true;
  undefine entry;
  for e : entry_t do
    entry[e].state := E_FREE;
  end;
  undefine waiter;
  for k : waiter_t do
    waiter[k].busy := false;
  end;
  undefine slot;
  for i : slot_t do
    slot[i].state := S_FREE;
  end;
  filling := false;
  undefine fill_slot;

  for c : counter_t do
    row[c]       := 0;
    reference[c] := 0;
  end;
  undefine c_read;
  undefine c_modify;
  undefine c_write;
  c_read.op    := C_NONE;
  c_modify.op  := C_NONE;
  c_write.op   := C_NONE;
  sample_wait  := 0;
  update_held  := false;
  undefine update_index;
  age_pending  := false;
end;

ruleset f : focus_t do
  startstate "reset"
  begin
    reset_all();
    focus := f;
  end;
end;

-- ----------------------------------------------------------------------------
-- Safety
-- ----------------------------------------------------------------------------

invariant "line present in two ways"
  !(valid[0] & valid[1] & tag[0] = tag[1]);

invariant "valid way names its installed line"
  forall w : way_t do !valid[w] | tag[w] = installed[w].line end;

invariant "one open entry per line"
  forall e : entry_t do forall f : entry_t do
    e = f | entry[e].state != E_OPEN | entry[f].state != E_OPEN
    | entry[e].line != entry[f].line
  end end;

invariant "waiter has a live entry"
  forall k : waiter_t do
    !waiter[k].busy | entry[waiter[k].entry].state != E_FREE
  end;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------

ruleset k : waiter_t do
  liveness "waiter answered"
    !waiter[k].busy;
end;

ruleset e : entry_t do
  liveness "miss entry retires"
    entry[e].state = E_FREE;
end;
