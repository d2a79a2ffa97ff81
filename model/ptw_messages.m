-- SIZES
const
  PORTS: 2;
  WAYS: 2;
  WC_SETS: 2;
  LOOKUP_DEPTH: 1;             -- lookups in flight per port
  L2_CREDITS: 2;

  -- Decisions under check. Each false value brings back one fault.
  DISCARD_FILLS_IN_CLEAR: true;
  COUNT_AT_CLEAR_END: true;
  SNAPSHOT_WALKS_AT_ZERO: true;
  HOLD_READ_FOR_BOTH_BEATS: true;

type
  port_t: scalarset(PORTS);
  way_t: 0..WAYS-1;
  wc_set_t: scalarset(WC_SETS);
  entry_t: 0..LOOKUP_DEPTH-1;
  count_t: 0..LOOKUP_DEPTH;
  beat_t: 0..1;
  credit_t: 0..L2_CREDITS;
  read_index_t: 0..1;

  -- Doomed and stale items were read or written before an invalidation
  -- that has not completed.
  descriptor_t: record
    valid: boolean;
    doomed: boolean;
  end;

  lookup_stage_t: enum { LK_ACCEPTED, LK_READ };

  lookup_t: record
    stage: lookup_stage_t;
    guest_hit: boolean;
    host_hit: boolean;
    stale: boolean;
    early: boolean;            -- accepted before the clear phase ended
  end;

  port_state_t: record
    count: count_t;
    queue: array [entry_t] of lookup_t;
    slot_busy: boolean;        -- claim bit of the response crossbar
  end;

  walk_state_t: enum { W_FREE, W_CACHE, W_NEED_READ, W_READING, W_DONE };

  walk_t: record
    state: walk_state_t;
    host_only: boolean;
    wc_set: wc_set_t;
    stale: boolean;
    no_fill: boolean;
    read_error: boolean;
    early: boolean;
    read_entry: read_index_t;
    wanted: beat_t;
    got: array [beat_t] of boolean;
  end;

  l2_read_t: record
    live: boolean;
    zombie: boolean;           -- sent before the link fell
    sent: array [beat_t] of boolean;
  end;

  cache_entry_t: record
    valid: boolean;
    stale: boolean;
  end;

  mnt_state_t: enum { M_IDLE, M_INSTALL, M_CLEAR, M_WAIT_LOOKUPS, M_WAIT_WALKS, M_RESPOND };

  mnt_t: record
    state: mnt_state_t;
    invalidate: boolean;
    way: way_t;
    sets_cleared: array [wc_set_t] of boolean;
    ranges_cleared: boolean;
    waiting: array [port_t] of count_t;
    walks: array [port_t] of boolean;
    covers_memory: boolean;
  end;

var
  ports: array [port_t] of port_state_t;
  walks: array [port_t] of walk_t;
  ranges: array [way_t] of descriptor_t;
  cache: array [wc_set_t] of cache_entry_t;
  mnt: mnt_t;

  -- read link, walker side
  link_up: boolean;
  credits: credit_t;
  credit_seen: boolean;

  -- read link, L2 side
  l2_pool: credit_t;
  l2_granted: credit_t;
  l2_reads: array [port_t] of array [read_index_t] of l2_read_t;

  -- agent and ghost state
  agent_busy: boolean;
  memory_dirty: boolean;
  draining: boolean;           -- no new work from here on

-- HELPERS
function clearing(): boolean;
begin
  return mnt.state = M_CLEAR;
end;

function invalidation_open(): boolean;
begin
  return mnt.state != M_IDLE & mnt.invalidate;
end;

function zombies(): boolean;
begin
  return exists s: port_t do exists i: read_index_t do
    l2_reads[s][i].live & l2_reads[s][i].zombie end end;
end;

function live_reads(): 0..PORTS * 2;
var n: 0..PORTS * 2;
begin
  n := 0;
  for s: port_t do
    for i: read_index_t do
      if l2_reads[s][i].live & !l2_reads[s][i].zombie then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure clear_walk(s: port_t);
begin
  undefine walks[s];
  walks[s].state := W_FREE;
end;

procedure clear_mnt();
begin
  undefine mnt;
  mnt.state := M_IDLE;
end;

procedure pop_lookup(p: port_t);
begin
  for i: entry_t do
    if i < LOOKUP_DEPTH - 1 then
      ports[p].queue[i] := ports[p].queue[i + 1];
    end;
  end;
  undefine ports[p].queue[LOOKUP_DEPTH - 1];
  ports[p].count := ports[p].count - 1;
end;

procedure start_walk(p: port_t; host_only: boolean; stale: boolean; early: boolean; wc_set: wc_set_t);
begin
  assert walks[p].state = W_FREE "walk start for a busy walk context";
  walks[p].state := W_CACHE;
  walks[p].host_only := host_only;
  if !host_only then
    walks[p].wc_set := wc_set;
  end;
  walks[p].stale := stale;
  walks[p].no_fill := DISCARD_FILLS_IN_CLEAR & clearing();
  walks[p].read_error := false;
  walks[p].early := early;
end;

-- One table read stands for the walk. The table read of a full walk fills
-- the walk cache; the host walk of the final page does not.
procedure finish_read(s: port_t);
begin
  if !walks[s].read_error & !walks[s].host_only then
    if !walks[s].no_fill & !(DISCARD_FILLS_IN_CLEAR & clearing()) then
      cache[walks[s].wc_set].valid := true;
      cache[walks[s].wc_set].stale := walks[s].stale;
    end;
  end;
  walks[s].state := W_DONE;
  undefine walks[s].wc_set;
  undefine walks[s].read_entry;
  undefine walks[s].wanted;
  undefine walks[s].got;
end;

-- The walker always takes a beat. It keeps it only when the slot has a
-- read outstanding that lacks this beat and a credit came since reset.
procedure walker_beat(s: port_t; b: beat_t; entry: read_index_t; read_error: boolean);
var done: boolean;
begin
  if credit_seen & walks[s].state = W_READING then
    if !walks[s].got[b] then
      assert walks[s].read_entry = entry "walk took a beat of an older read";
      walks[s].got[b] := true;
      if read_error then
        walks[s].read_error := true;
      end;
      if HOLD_READ_FOR_BOTH_BEATS then
        done := walks[s].got[0] & walks[s].got[1];
      else
        done := b = walks[s].wanted | read_error;
      end;
      if done then
        finish_read(s);
      end;
    end;
  end;
end;

procedure core_reset();
begin
  for p: port_t do
    ports[p].count := 0;
    undefine ports[p].queue;
    ports[p].slot_busy := false;
    clear_walk(p);
  end;
  for w: way_t do
    ranges[w].valid := false;
    ranges[w].doomed := false;
  end;
  for c: wc_set_t do
    undefine cache[c];
    cache[c].valid := false;
  end;
  clear_mnt();
  link_up := false;
  credits := 0;
  credit_seen := false;
  agent_busy := false;
  memory_dirty := false;
end;

-- START
startstate "power up"
begin
  core_reset();
  l2_pool := L2_CREDITS;
  l2_granted := 0;
  undefine l2_reads;
  for s: port_t do
    for i: read_index_t do
      l2_reads[s][i].live := false;
    end;
  end;
  draining := false;
end;

-- RESET AND INIT
rule "core reset"
  !draining
==>
begin
  core_reset();

  -- the L2 forgets grants, and beats already sent may still arrive
  l2_pool := L2_CREDITS;
  l2_granted := 0;
  for s: port_t do
    for i: read_index_t do
      if l2_reads[s][i].live then
        l2_reads[s][i].zombie := true;
      end;
    end;
  end;
end;

rule "init done"
  !link_up
==>
begin
  link_up := true;
end;

-- L2
rule "l2 grants a credit"
  link_up & l2_pool > 0 & !zombies()
==>
begin
  l2_pool := l2_pool - 1;
  l2_granted := l2_granted + 1;
  assert credits < L2_CREDITS "walker credit count overflow";
  credits := credits + 1;
  credit_seen := true;
end;

ruleset s: port_t; i: read_index_t do
  rule "l2 drops a read of the old link"
    l2_reads[s][i].live & l2_reads[s][i].zombie
  ==>
  begin
    undefine l2_reads[s][i];
    l2_reads[s][i].live := false;
  end;
end;

ruleset s: port_t; i: read_index_t; b: beat_t; read_error: boolean do
  rule "l2 returns a beat"
    l2_reads[s][i].live & !l2_reads[s][i].sent[b]
  ==>
  var zombie: boolean;
  begin
    zombie := l2_reads[s][i].zombie;
    l2_reads[s][i].sent[b] := true;
    if l2_reads[s][i].sent[0] & l2_reads[s][i].sent[1] then
      undefine l2_reads[s][i];
      l2_reads[s][i].live := false;
      if !zombie then
        l2_pool := l2_pool + 1;
      end;
    end;
    walker_beat(s, b, i, read_error);
  end;
end;

-- LOOKUP PIPELINE
ruleset p: port_t do
  rule "lookup accepted"
    link_up & ports[p].count < LOOKUP_DEPTH & !draining
  ==>
  begin
    alias e: ports[p].queue[ports[p].count] do
      e.stage := LK_ACCEPTED;
      e.early := false;
      e.stale := false;
    end;
    ports[p].count := ports[p].count + 1;
  end;
end;

-- Ways g and h stand for the guest and host descriptors that the lookup
-- matches. The guest and host reads are taken as one step.
ruleset p: port_t; i: entry_t; g: way_t; h: way_t do
  rule "range reads"
    i < ports[p].count & ports[p].queue[i].stage = LK_ACCEPTED
    & (i = 0 | ports[p].queue[i - 1].stage = LK_READ)
  ==>
  begin
    alias e: ports[p].queue[i] do
      e.guest_hit := ranges[g].valid;
      e.host_hit := ranges[g].valid & ranges[h].valid;
      e.stale := (ranges[g].valid & ranges[g].doomed) | (e.host_hit & ranges[h].doomed);
      e.stage := LK_READ;
    end;
  end;
end;

-- A miss claims the walk slot where the fixed response is formed.
ruleset p: port_t; c: wc_set_t do
  rule "fixed response"
    ports[p].count > 0 & ports[p].queue[0].stage = LK_READ
  ==>
  begin
    alias e: ports[p].queue[0] do
      if !(e.guest_hit & e.host_hit) & !ports[p].slot_busy then
        ports[p].slot_busy := true;
        start_walk(p, e.guest_hit, e.stale, e.early, c);
      end;
    end;
    if invalidation_open() then
      if !isundefined(mnt.waiting[p]) then
        if mnt.waiting[p] > 0 then
          mnt.waiting[p] := mnt.waiting[p] - 1;
        end;
      end;
    end;
    pop_lookup(p);
  end;
end;

-- WALKER
ruleset s: port_t do
  rule "walk cache lookup"
    walks[s].state = W_CACHE
  ==>
  begin
    if !walks[s].host_only & cache[walks[s].wc_set].valid then
      if cache[walks[s].wc_set].stale then
        walks[s].stale := true;
      end;
      undefine walks[s].wc_set;
      walks[s].state := W_DONE;
    else
      walks[s].state := W_NEED_READ;
    end;
  end;

  rule "walk completion taken"
    walks[s].state = W_DONE
  ==>
  begin
    assert ports[s].slot_busy "walk completion for a slot the crossbar does not hold";
    ports[s].slot_busy := false;
    clear_walk(s);
    if mnt.state = M_WAIT_WALKS then
      mnt.walks[s] := false;
    end;
  end;
end;

ruleset s: port_t; b: beat_t do
  rule "read sent"
    walks[s].state = W_NEED_READ & credits > 0 & (HOLD_READ_FOR_BOTH_BEATS -> b = 0)
  ==>
  var placed: boolean;
  begin
    credits := credits - 1;
    if !HOLD_READ_FOR_BOTH_BEATS then
      walks[s].wanted := b;
    end;
    walks[s].got[0] := false;
    walks[s].got[1] := false;
    walks[s].state := W_READING;

    assert l2_granted > 0 "read without a granted credit";
    l2_granted := l2_granted - 1;
    placed := false;
    for i: read_index_t do
      if !placed & !l2_reads[s][i].live then
        l2_reads[s][i].live := true;
        l2_reads[s][i].zombie := false;
        l2_reads[s][i].sent[0] := false;
        l2_reads[s][i].sent[1] := false;
        walks[s].read_entry := i;
        placed := true;
      end;
    end;
    assert placed "more reads outstanding on one slot than the L2 can hold";
  end;
end;

-- MAINTENANCE AGENT AND SEQUENCER
rule "agent changes the page tables"
  link_up & !agent_busy & !memory_dirty & !draining
==>
begin
  memory_dirty := true;
  for s: port_t do
    if walks[s].state != W_FREE then
      walks[s].stale := true;
    end;
  end;
  for c: wc_set_t do
    if cache[c].valid then
      cache[c].stale := true;
    end;
  end;
end;

ruleset w: way_t do
  rule "install accepted"
    link_up & !agent_busy & !draining
  ==>
  begin
    agent_busy := true;
    mnt.state := M_INSTALL;
    mnt.invalidate := false;
    mnt.way := w;
  end;
end;

rule "install written"
  mnt.state = M_INSTALL
==>
begin
  ranges[mnt.way].valid := true;
  ranges[mnt.way].doomed := false;
  mnt.state := M_RESPOND;
end;

rule "invalidate accepted"
  link_up & !agent_busy & !draining
==>
begin
  agent_busy := true;
  mnt.state := M_CLEAR;
  mnt.invalidate := true;
  for c: wc_set_t do
    mnt.sets_cleared[c] := false;
  end;
  mnt.ranges_cleared := false;
  mnt.covers_memory := memory_dirty;
  for w: way_t do
    if ranges[w].valid then
      ranges[w].doomed := true;
    end;
  end;
  for s: port_t do
    if DISCARD_FILLS_IN_CLEAR & walks[s].state != W_FREE then
      walks[s].no_fill := true;
    end;
    if !COUNT_AT_CLEAR_END then
      mnt.waiting[s] := ports[s].count;
    end;
  end;
end;

-- The sweep order is free here; the RTL goes in set order, one order of many.
ruleset c: wc_set_t do
  rule "clear walk cache set"
    mnt.state = M_CLEAR & !mnt.sets_cleared[c]
  ==>
  begin
    undefine cache[c];
    cache[c].valid := false;
    mnt.sets_cleared[c] := true;
  end;
end;

rule "clear range set"
  mnt.state = M_CLEAR & !mnt.ranges_cleared
==>
begin
  for w: way_t do
    if ranges[w].doomed then
      ranges[w].valid := false;
      ranges[w].doomed := false;
    end;
  end;
  mnt.ranges_cleared := true;
end;

rule "clear phase ends"
  mnt.state = M_CLEAR & mnt.ranges_cleared & forall c: wc_set_t do mnt.sets_cleared[c] end
==>
begin
  mnt.state := M_WAIT_LOOKUPS;
  undefine mnt.sets_cleared;
  undefine mnt.ranges_cleared;
  for p: port_t do
    if COUNT_AT_CLEAR_END then
      mnt.waiting[p] := ports[p].count;
    end;
    for i: entry_t do
      if i < ports[p].count then
        ports[p].queue[i].early := true;
      end;
    end;
    if walks[p].state != W_FREE then
      walks[p].early := true;
      if !DISCARD_FILLS_IN_CLEAR then
        walks[p].no_fill := true;
      end;
    end;
    if !SNAPSHOT_WALKS_AT_ZERO then
      mnt.walks[p] := walks[p].state != W_FREE;
    end;
  end;
end;

rule "earlier lookups answered"
  mnt.state = M_WAIT_LOOKUPS & forall p: port_t do mnt.waiting[p] = 0 end
==>
begin
  mnt.state := M_WAIT_WALKS;
  undefine mnt.waiting;
  if SNAPSHOT_WALKS_AT_ZERO then
    for p: port_t do
      mnt.walks[p] := walks[p].state != W_FREE;
    end;
  end;
end;

rule "earlier walks completed"
  mnt.state = M_WAIT_WALKS & forall p: port_t do !mnt.walks[p] end
==>
begin
  mnt.state := M_RESPOND;
  undefine mnt.walks;
end;

rule "maintenance response taken"
  mnt.state = M_RESPOND
==>
begin
  if mnt.invalidate then
    assert forall p: port_t do forall i: entry_t do
      i < ports[p].count -> !ports[p].queue[i].early end end
      "invalidation completed before an earlier lookup responded";
    assert forall p: port_t do walks[p].state != W_FREE -> !walks[p].early end
      "invalidation completed before an earlier walk";
    if mnt.covers_memory then
      memory_dirty := false;
    end;
  end;
  clear_mnt();
  agent_busy := false;
end;

-- PROPERTIES
invariant "no stale walk-cache entry outlives its invalidation"
  !memory_dirty & !invalidation_open() ->
    forall c: wc_set_t do cache[c].valid -> !cache[c].stale end;

invariant "no stale walk outlives its invalidation"
  !memory_dirty & !invalidation_open() ->
    forall s: port_t do walks[s].state != W_FREE -> !walks[s].stale end;

invariant "no lookup of an invalidated range outlives the invalidation"
  !invalidation_open() ->
    forall p: port_t do forall i: entry_t do
      i < ports[p].count -> !ports[p].queue[i].stale end end;

invariant "walk slot ownership"
  forall s: port_t do (walks[s].state != W_FREE) = ports[s].slot_busy end;

invariant "walker and L2 agree on credits"
  credits = l2_granted;

invariant "L2 credits conserved"
  l2_pool + l2_granted + live_reads() = L2_CREDITS;

-- Deadlock freedom: once new work stops, every path ends in the quiescent
-- state. No path can loop without progress when no new work enters, so the
-- verifier's check for states without a successor covers it.
function quiescent(): boolean;
begin
  return link_up & !agent_busy & forall p: port_t do ports[p].count = 0 & !ports[p].slot_busy end;
end;

rule "new work stops"
  !draining
==>
begin
  draining := true;
end;

rule "quiescent"
  draining & quiescent()
==>
begin
end;
