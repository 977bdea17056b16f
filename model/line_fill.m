-- ============================================================================
-- line_fill.m  Line-fill protocol between partitions and walker
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  PARTS              : 2;
  LINES              : 2;
  WALKER_ENTRIES     : 3;
  MISS_ENTRIES       : 2;
  LOOKUPS            : 1;
  LINE_SLOTS         : 2;
  DEMAND_CREDITS     : 1;
  -- two prefetches of one line, the second after an invalidate
  PREFETCH_CREDITS   : 2;
  INVALIDATE_CREDITS : 1;
  MAX_CREDITS        : 2;
  DEMAND_RESERVE     : 1;
  MAX_RESERVE        : WALKER_ENTRIES;
  INVALIDATE_BUFFER  : 1;
  MAX_VERSION        : 1;
  WRITES             : 1;
  REQUESTS           : 3;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  part_t       : scalarset(PARTS);
  line_t       : scalarset(LINES);
  walker_t     : scalarset(WALKER_ENTRIES);
  miss_t       : scalarset(MISS_ENTRIES);
  lookup_t     : scalarset(LOOKUPS);
  version_t    : 0..MAX_VERSION;
  credit_t     : 0..MAX_CREDITS;
  queue_t      : 0..MAX_CREDITS - 1;
  slot_t       : 0..LINE_SLOTS - 1;
  slot_count_t : 0..LINE_SLOTS;
  inv_count_t  : 0..INVALIDATE_BUFFER;

  message_t    : enum { DEMAND, PREFETCH, INVALIDATE };
  miss_state_t : enum { M_FREE, M_OPEN, M_CLOSED };
  walk_state_t : enum { W_FREE, W_WAIT, W_FETCH, W_READY };

  miss_entry_t : record
    state  : miss_state_t;
    kind   : message_t;
    line   : line_t;
    unsent : boolean;
    wanted : boolean;
  end;

  waiting_lookup_t : record
    waiting : boolean;
    line    : line_t;
    entry   : miss_t;
    need    : version_t;
  end;

  -- snapshot is this partition's last invalidate when the fetch was sent
  line_slot_t : record
    cancel   : boolean;
    line     : line_t;
    version  : version_t;
    snapshot : version_t;
  end;

  partition_t : record
    valid            : array [line_t] of boolean;
    data             : array [line_t] of version_t;
    inv_seen         : array [line_t] of version_t;
    inv_todo         : array [line_t] of boolean;
    entry            : array [miss_t] of miss_entry_t;
    older            : array [miss_t] of array [miss_t] of boolean;
    lookup           : array [lookup_t] of waiting_lookup_t;
    inv_out          : array [0..INVALIDATE_BUFFER - 1] of line_t;
    inv_out_count    : inv_count_t;
    credit           : array [message_t] of credit_t;
    slot             : array [slot_t] of line_slot_t;
    slots            : slot_count_t;
  end;

  miss_port_t : record
    queue       : array [message_t] of array [queue_t] of line_t;
    count       : array [message_t] of credit_t;
    mark        : array [queue_t] of boolean;
    fill_credit : slot_count_t;
  end;

  walker_entry_t : record
    state    : walk_state_t;
    cancel   : boolean;
    line     : line_t;
    target   : array [part_t] of boolean;
    no_merge : boolean;
    version  : version_t;
    snapshot : array [part_t] of version_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  memory      : array [line_t] of version_t;
  writes_left : 0..WRITES;
  requests_left : 0..REQUESTS;
  part        : array [part_t] of partition_t;
  port        : array [part_t] of miss_port_t;
  walker      : array [walker_t] of walker_entry_t;
  walk_older  : array [walker_t] of array [walker_t] of boolean;
  reserve     : 0..MAX_RESERVE;
  holding     : boolean;
  holder      : walker_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function credit_limit(k : message_t) : credit_t;
begin
  switch k
    case DEMAND:   return DEMAND_CREDITS;
    case PREFETCH: return PREFETCH_CREDITS;
    else           return INVALIDATE_CREDITS;
  end;
end;

function has_open(p : part_t; l : line_t) : boolean;
begin
  for e : miss_t do
    if part[p].entry[e].state = M_OPEN then
      if part[p].entry[e].line = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function wanted_unsent(p : part_t; l : line_t) : boolean;
begin
  for e : miss_t do
    if part[p].entry[e].state != M_FREE then
      if part[p].entry[e].line = l & part[p].entry[e].wanted then
        return true;
      end;
    end;
  end;
  return false;
end;

function has_free_miss(p : part_t) : boolean;
begin
  for e : miss_t do
    if part[p].entry[e].state = M_FREE then
      return true;
    end;
  end;
  return false;
end;

function oldest_sent(p : part_t; e : miss_t) : boolean;
begin
  for f : miss_t do
    if part[p].entry[f].state != M_FREE & part[p].older[f][e] then
      if part[p].entry[f].line = part[p].entry[e].line & !part[p].entry[f].unsent then
        return false;
      end;
    end;
  end;
  return true;
end;

function has_waiters(p : part_t; e : miss_t) : boolean;
begin
  for k : lookup_t do
    if part[p].lookup[k].waiting then
      if part[p].lookup[k].entry = e then
        return true;
      end;
    end;
  end;
  return false;
end;

-- At the maximum reserve a prefetch that no lookup waits on stays queued in
-- the walker, and its entry with it, until a lookup of its line comes.
function parked(p : part_t; e : miss_t) : boolean;
begin
  if reserve < MAX_RESERVE | part[p].entry[e].state = M_FREE then
    return false;
  end;
  if part[p].entry[e].kind != PREFETCH | part[p].entry[e].unsent | has_waiters(p, e) then
    return false;
  end;
  return exists i : queue_t do
    i < port[p].count[PREFETCH] & port[p].queue[PREFETCH][i] = part[p].entry[e].line
  end;
end;

procedure open_miss(p : part_t; e : miss_t; k : message_t; l : line_t);
begin
  part[p].entry[e].state  := M_OPEN;
  part[p].entry[e].kind   := k;
  part[p].entry[e].line   := l;
  part[p].entry[e].unsent := true;
  part[p].entry[e].wanted := false;
  for f : miss_t do
    part[p].older[e][f] := false;
    if f != e & part[p].entry[f].state != M_FREE then
      part[p].older[f][e] := true;
    end;
  end;
end;

procedure free_miss(p : part_t; e : miss_t);
begin
  undefine part[p].entry[e];
  part[p].entry[e].state := M_FREE;
  for f : miss_t do
    part[p].older[e][f] := false;
    part[p].older[f][e] := false;
  end;
end;

function free_walkers() : 0..WALKER_ENTRIES;
var n : 0..WALKER_ENTRIES;
begin
  n := 0;
  for w : walker_t do
    if walker[w].state = W_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

-- The oldest marked prefetch is offered ahead of the older ones, else the
-- oldest.
function any_marked(p : part_t) : boolean;
begin
  return exists i : queue_t do port[p].mark[i] end;
end;

function offered(p : part_t) : queue_t;
var found : boolean;
    n     : queue_t;
begin
  found := false;
  n := 0;
  for i : queue_t do
    if !found & port[p].mark[i] then
      n := i;
      found := true;
    end;
  end;
  return n;
end;

-- A demand miss bids only with a free entry, merge or not. A prefetch needs
-- more than the reserve, or one free entry once a lookup waits on it.
function room_demand() : boolean;
begin
  return free_walkers() > 0;
end;

function room_prefetch(p : part_t) : boolean;
begin
  return free_walkers() > reserve | (port[p].mark[offered(p)] & free_walkers() > 0);
end;

-- demand misses wait behind the partition's wanted prefetches
function demand_hidden(p : part_t) : boolean;
begin
  return any_marked(p);
end;

function oldest_walker(w : walker_t) : boolean;
begin
  for v : walker_t do
    if walker[v].state != W_FREE & walk_older[v][w] then
      if walker[v].line = walker[w].line then
        return false;
      end;
    end;
  end;
  return true;
end;

-- a fetch not yet delivered can take another target
function mergeable(w : walker_t; p : part_t; l : line_t) : boolean;
begin
  if walker[w].state = W_FREE then
    return false;
  end;
  return !walker[w].cancel & walker[w].line = l & !walker[w].no_merge
         & !walker[w].target[p];
end;

function any_mergeable(p : part_t; l : line_t) : boolean;
begin
  for w : walker_t do
    if mergeable(w, p, l) then
      return true;
    end;
  end;
  return false;
end;

procedure open_walker(w : walker_t; p : part_t; l : line_t; cancel : boolean);
begin
  undefine walker[w];
  walker[w].cancel   := cancel;
  walker[w].line     := l;
  walker[w].no_merge := false;
  for q : part_t do
    walker[w].target[q] := (q = p);
  end;
  if cancel then
    walker[w].state := W_READY;
  else
    walker[w].state := W_WAIT;
  end;
  for v : walker_t do
    walk_older[w][v] := false;
    if v != w & walker[v].state != W_FREE then
      walk_older[v][w] := true;
    end;
  end;
end;

procedure free_walker(w : walker_t);
begin
  undefine walker[w];
  walker[w].state := W_FREE;
  for v : walker_t do
    walk_older[w][v] := false;
    walk_older[v][w] := false;
  end;
end;

-- The queue closes up over the entry that leaves, marks included.
procedure pop_port(p : part_t; k : message_t; n : queue_t);
begin
  for i : queue_t do
    if i >= n & i < port[p].count[k] - 1 then
      port[p].queue[k][i] := port[p].queue[k][i + 1];
      if k = PREFETCH then
        port[p].mark[i] := port[p].mark[i + 1];
      end;
    end;
  end;
  undefine port[p].queue[k][port[p].count[k] - 1];
  if k = PREFETCH then
    port[p].mark[port[p].count[k] - 1] := false;
  end;
  port[p].count[k] := port[p].count[k] - 1;
  part[p].credit[k] := part[p].credit[k] + 1;
end;

-- ----------------------------------------------------------------------------
-- Memory writes
-- ----------------------------------------------------------------------------

-- Memory changes first, then the invalidate goes to every slice.
ruleset l : line_t do
  rule "write line"
    writes_left > 0 & memory[l] < MAX_VERSION
  ==>
  begin
    memory[l] := memory[l] + 1;
    writes_left := writes_left - 1;
    for p : part_t do
      part[p].inv_todo[l] := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Partition
-- ----------------------------------------------------------------------------

ruleset p : part_t do

  -- lookup that misses
  ruleset k : lookup_t; l : line_t do
    rule "lookup miss"
      requests_left > 0 & !part[p].lookup[k].waiting & !part[p].valid[l]
      & (has_open(p, l) | has_free_miss(p))
    ==>
    var found : boolean;
    begin
      requests_left := requests_left - 1;
      found := false;
      for e : miss_t do
        if !found & part[p].entry[e].state = M_OPEN then
          if part[p].entry[e].line = l then
            -- first lookup on a sent prefetch
            if part[p].entry[e].kind = PREFETCH & !part[p].entry[e].unsent
               & !has_waiters(p, e) then
              part[p].entry[e].wanted := true;
            end;
            part[p].lookup[k].entry := e;
            found := true;
          end;
        end;
      end;
      for e : miss_t do
        if !found & part[p].entry[e].state = M_FREE then
          open_miss(p, e, DEMAND, l);
          -- a demand entry behind a sent prefetch of its line
          for f : miss_t do
            if f != e & part[p].entry[f].state != M_FREE then
              if part[p].entry[f].line = l & part[p].entry[f].kind = PREFETCH
                 & !part[p].entry[f].unsent & !has_waiters(p, f) then
                part[p].entry[e].wanted := true;
              end;
            end;
          end;
          part[p].lookup[k].entry := e;
          found := true;
        end;
      end;
      part[p].lookup[k].waiting := true;
      part[p].lookup[k].line    := l;
      part[p].lookup[k].need    := part[p].inv_seen[l];
    end;
  end;

  -- Prefetch from the ranker, sent as its entry opens. It is held while an
  -- entry of its line has an unsent wanted message, because the walker marks
  -- every queued prefetch of that line and no lookup waits on one sent after
  -- the message's lookup.
  ruleset l : line_t; e : miss_t do
    rule "prefetch"
      requests_left > 0 & part[p].entry[e].state = M_FREE & !has_open(p, l)
      & !wanted_unsent(p, l)
      & part[p].credit[PREFETCH] > 0 & part[p].inv_out_count = 0
    ==>
    begin
      requests_left := requests_left - 1;
      open_miss(p, e, PREFETCH, l);
      part[p].credit[PREFETCH] := part[p].credit[PREFETCH] - 1;
      port[p].queue[PREFETCH][port[p].count[PREFETCH]] := l;
      port[p].count[PREFETCH] := port[p].count[PREFETCH] + 1;
      part[p].entry[e].unsent := false;
    end;
  end;

  -- invalidate from the slice
  ruleset l : line_t do
    rule "accept invalidate"
      part[p].inv_todo[l] & part[p].inv_out_count < INVALIDATE_BUFFER
    ==>
    begin
      part[p].inv_todo[l] := false;
      part[p].valid[l]    := false;
      undefine part[p].data[l];
      part[p].inv_seen[l] := memory[l];
      for e : miss_t do
        if part[p].entry[e].state = M_OPEN then
          if part[p].entry[e].line = l then
            part[p].entry[e].state := M_CLOSED;
          end;
        end;
      end;
      part[p].inv_out[part[p].inv_out_count] := l;
      part[p].inv_out_count := part[p].inv_out_count + 1;
    end;
  end;

  -- demand or prefetch message
  -- A miss never overtakes an invalidate accepted before it.
  ruleset e : miss_t do
    rule "send miss"
    part[p].entry[e].state != M_FREE & part[p].entry[e].unsent
    & part[p].credit[part[p].entry[e].kind] > 0
    & part[p].inv_out_count = 0
  ==>
  var k : message_t;
  begin
    k := part[p].entry[e].kind;
    part[p].credit[k] := part[p].credit[k] - 1;
    port[p].queue[k][port[p].count[k]] := part[p].entry[e].line;
    port[p].count[k] := port[p].count[k] + 1;
    part[p].entry[e].unsent := false;
  end;

  -- The wanted message takes the demand path without spending the credit.
  -- The walker marks every prefetch of the line queued from the partition,
  -- because the fills of the line serve the partition's entries oldest first
  -- and the lookup waits for each of them up to its own entry's.
  rule "send wanted"
    part[p].entry[e].state != M_FREE & part[p].entry[e].wanted
    & !part[p].entry[e].unsent
    & part[p].credit[DEMAND] > 0
    & part[p].inv_out_count = 0
  ==>
  begin
    for i : queue_t do
      if i < port[p].count[PREFETCH] then
        if port[p].queue[PREFETCH][i] = part[p].entry[e].line then
          port[p].mark[i] := true;
        end;
      end;
    end;
    part[p].entry[e].wanted := false;
  end;
  end;

  -- invalidate message
  rule "send invalidate"
    part[p].inv_out_count > 0 & part[p].credit[INVALIDATE] > 0
  ==>
  begin
    part[p].credit[INVALIDATE] := part[p].credit[INVALIDATE] - 1;
    port[p].queue[INVALIDATE][port[p].count[INVALIDATE]] := part[p].inv_out[0];
    port[p].count[INVALIDATE] := port[p].count[INVALIDATE] + 1;
    for i : 0..INVALIDATE_BUFFER - 1 do
      if i < part[p].inv_out_count - 1 then
        part[p].inv_out[i] := part[p].inv_out[i + 1];
      end;
    end;
    undefine part[p].inv_out[part[p].inv_out_count - 1];
    part[p].inv_out_count := part[p].inv_out_count - 1;
  end;

  -- line buffer head serves the oldest entry of its line
  rule "deliver line"
    part[p].slots > 0
  ==>
  var found : boolean;
      e     : miss_t;
      l     : line_t;
  begin
    l := part[p].slot[0].line;
    found := false;
    for f : miss_t do
      if !found & part[p].entry[f].state != M_FREE then
        if part[p].entry[f].line = l & !part[p].entry[f].unsent & oldest_sent(p, f) then
          e := f;
          found := true;
        end;
      end;
    end;
    assert found "fill message for a line with no sent miss";

    if part[p].slot[0].cancel then
      if has_waiters(p, e) then
        part[p].entry[e].kind   := DEMAND;
        part[p].entry[e].unsent := true;
      else
        free_miss(p, e);
      end;
    else
      if part[p].entry[e].state = M_OPEN & !part[p].valid[l] then
        assert part[p].slot[0].snapshot = part[p].inv_seen[l]
          "line installed from a fetch sent before an invalidate reached the partition";
        part[p].valid[l] := true;
        part[p].data[l]  := part[p].slot[0].version;
      end;
      for k : lookup_t do
        if part[p].lookup[k].waiting then
          if part[p].lookup[k].entry = e then
            assert part[p].slot[0].version >= part[p].lookup[k].need
              "lookup answered with data older than its invalidate";
            undefine part[p].lookup[k];
            part[p].lookup[k].waiting := false;
          end;
        end;
      end;
      free_miss(p, e);
    end;

    for i : slot_t do
      if i < part[p].slots - 1 then
        part[p].slot[i] := part[p].slot[i + 1];
      end;
    end;
    undefine part[p].slot[part[p].slots - 1];
    part[p].slots := part[p].slots - 1;
    port[p].fill_credit := port[p].fill_credit + 1;
  end;

end;

-- ----------------------------------------------------------------------------
-- Walker
-- ----------------------------------------------------------------------------

ruleset p : part_t do

  -- invalidates go ahead of the partition's misses
  rule "walker invalidate"
    port[p].count[INVALIDATE] > 0
  ==>
  var l : line_t;
  begin
    l := port[p].queue[INVALIDATE][0];
    for w : walker_t do
      if walker[w].state != W_FREE then
        if walker[w].line = l then
          walker[w].no_merge := true;
        end;
      end;
    end;
    pop_port(p, INVALIDATE, 0);
  end;

  ruleset w : walker_t do
    rule "walker merge demand"
      port[p].count[INVALIDATE] = 0 & port[p].count[DEMAND] > 0
      & !demand_hidden(p) & room_demand()
      & mergeable(w, p, port[p].queue[DEMAND][0])
    ==>
    begin
      walker[w].target[p] := true;
      pop_port(p, DEMAND, 0);
    end;

    rule "walker allocate demand"
      port[p].count[INVALIDATE] = 0 & port[p].count[DEMAND] > 0
      & !demand_hidden(p)
      & walker[w].state = W_FREE
      & !any_mergeable(p, port[p].queue[DEMAND][0])
    ==>
    begin
      open_walker(w, p, port[p].queue[DEMAND][0], false);
      pop_port(p, DEMAND, 0);
    end;

    rule "walker merge prefetch"
      port[p].count[INVALIDATE] = 0 & port[p].count[PREFETCH] > 0
      & (port[p].count[DEMAND] = 0 | demand_hidden(p)) & room_prefetch(p)
      & mergeable(w, p, port[p].queue[PREFETCH][offered(p)])
    ==>
    begin
      walker[w].target[p] := true;
      pop_port(p, PREFETCH, offered(p));
    end;

    -- the filter answer is left free
    ruleset hit : boolean do
      rule "walker allocate prefetch"
        port[p].count[INVALIDATE] = 0 & port[p].count[PREFETCH] > 0
        & (port[p].count[DEMAND] = 0 | demand_hidden(p))
        & walker[w].state = W_FREE & room_prefetch(p)
        & !any_mergeable(p, port[p].queue[PREFETCH][offered(p)])
      ==>
      begin
        open_walker(w, p, port[p].queue[PREFETCH][offered(p)], hit);
        pop_port(p, PREFETCH, offered(p));
      end;
    end;
  end;

end;

-- every target of the entry holds a fill credit
function has_credits(w : walker_t) : boolean;
begin
  return forall q : part_t do !walker[w].target[q] | port[q].fill_credit > 0 end;
end;

function shares_partition(w : walker_t; v : walker_t) : boolean;
begin
  return exists q : part_t do walker[w].target[q] & walker[v].target[q] end;
end;

-- The line at the turn pointer keeps the credits of its partitions. Another
-- line goes only while the holder lacks a credit and shares no partition
-- with it.
function may_fill(w : walker_t) : boolean;
begin
  if !holding then
    return true;
  end;
  if holder = w then
    return true;
  end;
  return !has_credits(holder) & !shares_partition(w, holder);
end;

ruleset w : walker_t do

  -- fetch waits for every older entry of its line to be delivered
  rule "fabric request"
    walker[w].state = W_WAIT & oldest_walker(w)
  ==>
  begin
    walker[w].state   := W_FETCH;
    walker[w].version := memory[walker[w].line];
    for q : part_t do
      walker[w].snapshot[q] := part[q].inv_seen[walker[w].line];
    end;
  end;

  -- responses return in any order
  rule "fabric response"
    walker[w].state = W_FETCH
  ==>
  begin
    walker[w].state := W_READY;
  end;

  -- The pointer steps through the entries in a fixed order and stops at the
  -- first complete line, so any complete line may be the one it stops at.
  rule "turn pointer stops"
    !holding & walker[w].state = W_READY & oldest_walker(w)
  ==>
  begin
    holding := true;
    holder  := w;
  end;

  -- A line or cancel goes out when every target holds a credit. The four
  -- beats hold the fill bus and the partition acts only on a whole line, so
  -- they are taken as one step.
  rule "fill"
    walker[w].state = W_READY & oldest_walker(w) & has_credits(w) & may_fill(w)
  ==>
  var n : slot_count_t;
  begin
    for q : part_t do
      if walker[w].target[q] then
        port[q].fill_credit := port[q].fill_credit - 1;
        n := part[q].slots;
        assert n < LINE_SLOTS "line buffer overrun";
        part[q].slot[n].cancel := walker[w].cancel;
        part[q].slot[n].line   := walker[w].line;
        if !walker[w].cancel then
          part[q].slot[n].version  := walker[w].version;
          part[q].slot[n].snapshot := walker[w].snapshot[q];
        end;
        part[q].slots := n + 1;
      end;
    end;
    if holding then
      if holder = w then
        holding := false;
        undefine holder;
      end;
    end;
    free_walker(w);
  end;

end;

-- self loop once every request is answered and nothing but parked
-- prefetches is left in flight
rule "quiescent"
  requests_left = 0
  & forall w : walker_t do walker[w].state = W_FREE end
  & forall p : part_t do
      part[p].slots = 0 & part[p].inv_out_count = 0
      & forall e : miss_t do part[p].entry[e].state = M_FREE | parked(p, e) end
      & port[p].count[DEMAND] = 0 & port[p].count[INVALIDATE] = 0
    end
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

-- DEMAND_RESERVE holds for the whole run. At its maximum no prefetch ever
-- has more free entries than the reserve.
ruleset maximum : boolean do
startstate "reset"
begin
  if maximum then
    reserve := MAX_RESERVE;
  else
    reserve := DEMAND_RESERVE;
  end;
  undefine memory;
  for l : line_t do
    memory[l] := 0;
  end;
  writes_left := WRITES;
  requests_left := REQUESTS;

  undefine part;
  for p : part_t do
    for l : line_t do
      part[p].valid[l]    := false;
      part[p].inv_seen[l] := 0;
      part[p].inv_todo[l] := false;
    end;
    for e : miss_t do
      part[p].entry[e].state := M_FREE;
      for f : miss_t do
        part[p].older[e][f] := false;
      end;
    end;
    for k : lookup_t do
      part[p].lookup[k].waiting := false;
    end;
    part[p].inv_out_count := 0;
    for k : message_t do
      part[p].credit[k]      := credit_limit(k);
    end;
    part[p].slots            := 0;
  end;

  undefine port;
  for p : part_t do
    for k : message_t do
      port[p].count[k] := 0;
    end;
    for i : queue_t do
      port[p].mark[i] := false;
    end;
    port[p].fill_credit := LINE_SLOTS;
  end;

  undefine walker;
  for w : walker_t do
    walker[w].state := W_FREE;
    for v : walker_t do
      walk_older[w][v] := false;
    end;
  end;
  holding := false;
  undefine holder;
end;
end;

-- ----------------------------------------------------------------------------
-- Safety
-- ----------------------------------------------------------------------------

invariant "present line no older than its last invalidate"
  forall p : part_t do forall l : line_t do
    !part[p].valid[l] | part[p].data[l] >= part[p].inv_seen[l]
  end end;

invariant "miss credits conserved"
  forall p : part_t do forall k : message_t do
    part[p].credit[k] + port[p].count[k] = credit_limit(k)
  end end;

invariant "fill credits conserved"
  forall p : part_t do
    port[p].fill_credit + part[p].slots = LINE_SLOTS
  end;

invariant "wanted marks only on queued prefetches"
  forall p : part_t do
    forall i : queue_t do
      !port[p].mark[i] | i < port[p].count[PREFETCH]
    end
  end;

invariant "turn pointer stops only at a line that may be sent"
  !holding
  | (walker[holder].state = W_READY & oldest_walker(holder));

invariant "one open entry per line"
  forall p : part_t do forall e : miss_t do forall f : miss_t do
    e = f | part[p].entry[e].state != M_OPEN | part[p].entry[f].state != M_OPEN
    | part[p].entry[e].line != part[p].entry[f].line
  end end end;

invariant "waiting lookup has an entry of its line"
  forall p : part_t do forall k : lookup_t do
    !part[p].lookup[k].waiting
    | (part[p].entry[part[p].lookup[k].entry].state != M_FREE
       & part[p].entry[part[p].lookup[k].entry].line = part[p].lookup[k].line)
  end end;

-- Every sent miss has exactly one fill message on its way: a queued
-- message, a target bit of a walker entry, or a line slot.
function sent_misses(p : part_t; l : line_t) : 0..MISS_ENTRIES;
var n : 0..MISS_ENTRIES;
begin
  n := 0;
  for e : miss_t do
    if part[p].entry[e].state != M_FREE then
      if part[p].entry[e].line = l & !part[p].entry[e].unsent then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function fills_on_way(p : part_t; l : line_t) : 0..16;
var n : 0..16;
begin
  n := 0;
  for k : message_t do
    if k != INVALIDATE then
      for i : queue_t do
        if i < port[p].count[k] then
          if port[p].queue[k][i] = l then
            n := n + 1;
          end;
        end;
      end;
    end;
  end;
  for w : walker_t do
    if walker[w].state != W_FREE then
      if walker[w].line = l & walker[w].target[p] then
        n := n + 1;
      end;
    end;
  end;
  for i : slot_t do
    if i < part[p].slots then
      if part[p].slot[i].line = l then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "no lost or duplicated miss"
  forall p : part_t do forall l : line_t do
    sent_misses(p, l) = fills_on_way(p, l)
  end end;

-- A partition's fills of a line serve its sent entries of the line oldest
-- first, and its marked prefetches leave ahead of its other queued misses.
-- Every marked prefetch is therefore waited on only while a lookup's sent
-- entry ranks at or behind the last marked fill, counting the fills already
-- in a walker entry or a line slot. A lookup whose entry is unsent counts
-- for no mark.
function fills_ahead(p : part_t; l : line_t) : 0..WALKER_ENTRIES + LINE_SLOTS;
var n : 0..WALKER_ENTRIES + LINE_SLOTS;
begin
  n := 0;
  for w : walker_t do
    if walker[w].state != W_FREE then
      if walker[w].line = l & walker[w].target[p] then
        n := n + 1;
      end;
    end;
  end;
  for i : slot_t do
    if i < part[p].slots then
      if part[p].slot[i].line = l then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function marked_prefetches(p : part_t; l : line_t) : 0..MAX_CREDITS;
var n : 0..MAX_CREDITS;
begin
  n := 0;
  for i : queue_t do
    if i < port[p].count[PREFETCH] then
      if port[p].mark[i] & port[p].queue[PREFETCH][i] = l then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- fills of the line that the lookup waits for, its own entry's included
function lookup_rank(p : part_t; k : lookup_t) : 0..MISS_ENTRIES;
var n : 0..MISS_ENTRIES;
    e : miss_t;
begin
  n := 0;
  if part[p].lookup[k].waiting then
    e := part[p].lookup[k].entry;
    if !part[p].entry[e].unsent then
      for f : miss_t do
        if part[p].entry[f].state != M_FREE then
          if part[p].entry[f].line = part[p].entry[e].line & !part[p].entry[f].unsent
             & (f = e | part[p].older[f][e]) then
            n := n + 1;
          end;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "every marked prefetch has a lookup waiting on it"
  forall p : part_t do forall l : line_t do
    marked_prefetches(p, l) = 0
    | exists k : lookup_t do
        part[p].lookup[k].waiting & part[p].lookup[k].line = l
        & lookup_rank(p, k) >= fills_ahead(p, l) + marked_prefetches(p, l)
      end
  end end;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------

ruleset p : part_t; k : lookup_t do
  liveness "waiting lookup answered"
    !part[p].lookup[k].waiting;
end;

ruleset p : part_t; e : miss_t do
  liveness "miss entry retires"
    part[p].entry[e].state = M_FREE | parked(p, e);
end;

liveness "walker drains"
  forall w : walker_t do walker[w].state = W_FREE end;
