-- Context tier messages

const
  CONTEXTS: 3;
  WAYS: 2;
  LOOKAHEAD: 2;
  CELLS: 2;
  RETIRES: 1;
  OPERATIONS: 2;
  T2_QUEUE: 4;
  RESPONSES: 2;

  -- Keep one way free of pins and fills after a prefetch, the two-way
  -- equivalent of the chip's two of four.
  PREFETCH_RESERVE: 1;

  -- protocol rules, changed one at a time by the broken variants
  FILLING_IS_HIT: 1;
  ALLOCATORS: 1;
  READ_AFTER_WRITE_GAP: 1;
  FILLS_PASS_SPILLS: 0;

type
  -- Contexts are interchangeable, so the verifier keeps one state for every
  -- renaming of them.
  context_t: scalarset(CONTEXTS);
  way_t: 0..WAYS-1;
  value_t: 0..CELLS;
  sequence_t: 0..CELLS-1;
  allocator_t: 0..ALLOCATORS-1;
  lookahead_index_t: 0..LOOKAHEAD-1;
  lookahead_count_t: 0..LOOKAHEAD;
  operation_index_t: 0..OPERATIONS-1;
  operation_count_t: 0..OPERATIONS;
  queue_index_t: 0..T2_QUEUE-1;
  queue_count_t: 0..T2_QUEUE;
  response_index_t: 0..RESPONSES-1;
  response_count_t: 0..RESPONSES;

  way_state_t: enum { INVALID, FILLING, VALID };

  way_r: record
    tag: context_t;
    state: way_state_t;
    dirty: boolean;
    age: way_t;
    data: value_t;
  end;

  tag_copy_r: record
    tag: context_t;
    state: way_state_t;
  end;
  snapshot_t: array [way_t] of tag_copy_r;

  entry_r: record
    context: context_t;
    sequence: sequence_t;
    prefetched: boolean;
  end;

  operation_state_t: enum { ASKING, HOLDING_WAY, UPDATED };

  operation_r: record
    state: operation_state_t;
    retire: boolean;
    context: context_t;
    sequence: sequence_t;
    way: way_t;
    value: value_t;
  end;

  request_r: record
    valid: boolean;
    context: context_t;
  end;

  reply_kind_t: enum { HIT, FILLING_HIT, ALLOCATED, STALL, PREFETCH_STARTED, PREFETCH_PRESENT, PREFETCH_REFUSED };

  reply_r: record
    valid: boolean;
    kind: reply_kind_t;
    way: way_t;
  end;

  allocator_phase_t: enum { ALLOCATOR_IDLE, ALLOCATOR_READ };

  allocator_r: record
    phase: allocator_phase_t;
    demand: boolean;
    context: context_t;
    snapshot: snapshot_t;
  end;

  t2_entry_r: record
    fill_sent: boolean;
    fill_context: context_t;
    way: way_t;
    spill: boolean;
    spill_context: context_t;
    spill_value: value_t;
  end;

  t2_response_r: record
    context: context_t;
    way: way_t;
    value: value_t;
  end;

var
  ways: array [way_t] of way_r;
  tier2: array [context_t] of value_t;
  lookahead: array [lookahead_index_t] of entry_r;
  lookahead_count: lookahead_count_t;
  operations: array [operation_index_t] of operation_r;
  operation_count: operation_count_t;
  prefetch_busy: boolean;
  demand_request: request_r;
  prefetch_request: request_r;
  lookup_reply: reply_r;
  prefetch_reply: reply_r;
  allocators: array [allocator_t] of allocator_r;
  queue: array [queue_index_t] of t2_entry_r;
  queue_count: queue_count_t;
  after_write: boolean;
  responses: array [response_index_t] of t2_response_r;
  response_count: response_count_t;
  retire_pending: boolean;
  retire_context: context_t;
  retire_prefetched: boolean;

  -- reference counts
  sent: array [context_t] of value_t;
  applied: array [context_t] of value_t;
  retires_left: 0..RETIRES;

-- pins

function hard_pinned(w: way_t): boolean;
begin
  if ways[w].state = FILLING then return true; end;
  for i: operation_index_t do
    if i < operation_count then
      if operations[i].state != ASKING then
        if operations[i].way = w then return true; end;
      end;
    end;
  end;
  return false;
end;

function soft_pinned(w: way_t): boolean;
begin
  if ways[w].state = INVALID then return false; end;
  for i: lookahead_index_t do
    if i < lookahead_count then
      if lookahead[i].context = ways[w].tag then return true; end;
    end;
  end;
  if retire_pending then
    if retire_context = ways[w].tag then return true; end;
  end;
  for i: operation_index_t do
    if i < operation_count then
      if operations[i].state = ASKING & operations[i].context = ways[w].tag then return true; end;
    end;
  end;
  return false;
end;

function free_way(w: way_t): boolean;
begin
  return !hard_pinned(w) & !soft_pinned(w);
end;

-- tables

procedure touch(w: way_t);
begin
  for v: way_t do
    if ways[v].age < ways[w].age then ways[v].age := ways[v].age + 1; end;
  end;
  ways[w].age := 0;
end;

-- Release the victim and queue its spill in the same step as the fill, as
-- one tier-2 entry.
procedure allocate(w: way_t; c: context_t; dirty: boolean);
begin
  assert queue_count < T2_QUEUE "tier-2 queue overflow";
  alias entry: queue[queue_count] do
  entry.fill_sent := false;
  entry.fill_context := c;
  entry.way := w;
  entry.spill := ways[w].state = VALID & ways[w].dirty;
  if entry.spill then
    entry.spill_context := ways[w].tag;
    entry.spill_value := ways[w].data;
  else
    undefine entry.spill_context;
    undefine entry.spill_value;
  end;
  end;
  queue_count := queue_count + 1;

  ways[w].tag := c;
  ways[w].state := FILLING;
  ways[w].dirty := dirty;
  undefine ways[w].data;
  touch(w);
end;

function matches(copy: tag_copy_r; c: context_t): boolean;
begin
  if copy.state = VALID then return copy.tag = c; end;
  if copy.state = FILLING & FILLING_IS_HIT = 1 then return copy.tag = c; end;
  return false;
end;

procedure send_lookup_reply(kind: reply_kind_t; w: way_t);
begin
  assert !lookup_reply.valid "lookup reply channel busy";
  lookup_reply.valid := true;
  lookup_reply.kind := kind;
  lookup_reply.way := w;
end;

procedure send_prefetch_reply(kind: reply_kind_t);
begin
  assert !prefetch_reply.valid "prefetch reply channel busy";
  prefetch_reply.valid := true;
  prefetch_reply.kind := kind;
  undefine prefetch_reply.way;
end;

-- allocation decisions

procedure demand_allocate(a: allocator_t);
var found: boolean; victim: way_t;
begin
  alias unit: allocators[a] do
  found := false;

  -- look for the context
  for w: way_t do
    if matches(unit.snapshot[w], unit.context) then
      found := true;
      ways[w].dirty := true;
      touch(w);
      if unit.snapshot[w].state = FILLING then
        send_lookup_reply(FILLING_HIT, w);
      else
        send_lookup_reply(HIT, w);
      end;
    end;
  end;

  -- choose a victim: invalid, oldest unpinned, oldest soft-pinned
  if !found then
    for w: way_t do
      if !found & unit.snapshot[w].state = INVALID & !hard_pinned(w) then
        found := true; victim := w;
      end;
    end;
    for pass := 0 to 1 do
      if !found then
        for w: way_t do
          if !hard_pinned(w) & (pass = 1 | !soft_pinned(w)) then
            if !found then
              found := true; victim := w;
            elsif ways[w].age > ways[victim].age then
              victim := w;
            end;
          end;
        end;
      end;
    end;
    if found then
      allocate(victim, unit.context, true);
      send_lookup_reply(ALLOCATED, victim);
    else
      send_lookup_reply(STALL, 0);
    end;
  end;
  end;
end;

procedure prefetch_allocate(a: allocator_t);
var found: boolean; victim: way_t; free_count: 0..WAYS;
begin
  alias unit: allocators[a] do
  if exists w: way_t do matches(unit.snapshot[w], unit.context) end then
    send_prefetch_reply(PREFETCH_PRESENT);
  else
    free_count := 0;
    for w: way_t do
      if free_way(w) then free_count := free_count + 1; end;
    end;
    found := false;
    if free_count > PREFETCH_RESERVE then
      for w: way_t do
        if !found & free_way(w) & unit.snapshot[w].state = INVALID then
          found := true; victim := w;
        end;
      end;
      if !found then
        for w: way_t do
          if free_way(w) then
            if !found then
              found := true; victim := w;
            elsif ways[w].age > ways[victim].age then
              victim := w;
            end;
          end;
        end;
      end;
    end;
    if found then
      allocate(victim, unit.context, false);
      send_prefetch_reply(PREFETCH_STARTED);
    else
      send_prefetch_reply(PREFETCH_REFUSED);
    end;
  end;
  end;
end;

-- reset

startstate "reset"
begin
  for w: way_t do
    undefine ways[w];
    ways[w].state := INVALID;
    ways[w].age := w;
  end;
  for c: context_t do
    tier2[c] := 0;
    sent[c] := 0;
    applied[c] := 0;
  end;
  undefine lookahead;
  lookahead_count := 0;
  undefine operations;
  operation_count := 0;
  prefetch_busy := false;
  undefine demand_request;
  demand_request.valid := false;
  undefine prefetch_request;
  prefetch_request.valid := false;
  undefine lookup_reply;
  lookup_reply.valid := false;
  undefine prefetch_reply;
  prefetch_reply.valid := false;
  for a: allocator_t do
    undefine allocators[a];
    allocators[a].phase := ALLOCATOR_IDLE;
  end;
  undefine queue;
  queue_count := 0;
  after_write := false;
  undefine responses;
  response_count := 0;
  retire_pending := false;
  undefine retire_context;
  undefine retire_prefetched;
  retires_left := RETIRES;
end;

-- stimulus

ruleset c: context_t do
  rule "cell enters lookahead"
    sent[c] < CELLS & lookahead_count < LOOKAHEAD
  ==>
  begin
    lookahead[lookahead_count].context := c;
    lookahead[lookahead_count].sequence := sent[c];
    lookahead[lookahead_count].prefetched := false;
    lookahead_count := lookahead_count + 1;
    sent[c] := sent[c] + 1;
  end;

  rule "retire arrives"
    retires_left > 0 & !retire_pending
  ==>
  begin
    retire_pending := true;
    retire_context := c;
    retire_prefetched := false;
    retires_left := retires_left - 1;
  end;
end;

-- lookup

rule "lookup issues an operation"
  operation_count < OPERATIONS & !demand_request.valid &
  (retire_pending | lookahead_count > 0) &
  !(exists i: operation_index_t do i < operation_count & operations[i].state = ASKING end)
==>
begin
  alias op: operations[operation_count] do
  op.state := ASKING;
  if retire_pending then
    op.retire := true;
    op.context := retire_context;
    op.sequence := 0;
    retire_pending := false;
    undefine retire_context;
    undefine retire_prefetched;
  else
    op.retire := false;
    op.context := lookahead[0].context;
    op.sequence := lookahead[0].sequence;
    for i: lookahead_index_t do
      if i + 1 < lookahead_count then lookahead[i] := lookahead[i+1]; end;
    end;
    lookahead_count := lookahead_count - 1;
    undefine lookahead[lookahead_count];
  end;
  demand_request.valid := true;
  demand_request.context := op.context;
  end;
  operation_count := operation_count + 1;
end;

rule "lookup takes its reply"
  lookup_reply.valid
==>
var asking: operation_count_t;
begin
  asking := operation_count;
  for i: operation_index_t do
    if i < operation_count then
      if operations[i].state = ASKING then asking := i; end;
    end;
  end;
  if asking = operation_count then
    error "lookup reply with no operation asking";
  end;

  alias op: operations[asking]; reply: lookup_reply do
  switch reply.kind
  case HIT:
    if ways[reply.way].state != VALID | ways[reply.way].tag != op.context then
      error "hit on a way that does not hold the context";
    end;
    op.state := HOLDING_WAY;
    op.way := reply.way;
  case FILLING_HIT, ALLOCATED:
    if ways[reply.way].state = INVALID | ways[reply.way].tag != op.context then
      error "fill reply on a way that does not hold the context";
    end;
    op.state := HOLDING_WAY;
    op.way := reply.way;
  case STALL:
    demand_request.valid := true;
    demand_request.context := op.context;
  else
    error "prefetch reply sent to the lookup";
  end;
  undefine reply;
  reply.valid := false;
  end;
end;

-- Apply operations in order, and never before an earlier operation on the
-- same context has written back.
ruleset i: operation_index_t do
  rule "frame engine updates the context"
    i < operation_count &
    operations[i].state = HOLDING_WAY &
    ways[operations[i].way].state = VALID &
    (forall j: operation_index_t do j < i -> operations[j].state = UPDATED end) &
    !(exists j: operation_index_t do j < i & operations[j].context = operations[i].context end)
  ==>
  begin
    alias op: operations[i] do
    if ways[op.way].tag != op.context then
      error "operation holds a way of another context";
    end;
    op.value := ways[op.way].data;
    assert op.value = applied[op.context] "stale context state";
    if !op.retire then
      assert op.sequence = applied[op.context] "cells of one context out of order";
      applied[op.context] := applied[op.context] + 1;
      op.value := op.value + 1;
    end;
    op.state := UPDATED;
    end;
  end;
end;

rule "write-back"
  operation_count > 0 & operations[0].state = UPDATED
==>
begin
  alias op: operations[0] do
  if ways[op.way].state != VALID | ways[op.way].tag != op.context then
    error "write-back to a way that no longer holds the context";
  end;
  ways[op.way].data := op.value;
  end;
  for i: operation_index_t do
    if i + 1 < operation_count then operations[i] := operations[i+1]; end;
  end;
  operation_count := operation_count - 1;
  undefine operations[operation_count];
end;

-- prefetcher, one retire or lookahead cell at a time, each once, the retire first

rule "prefetcher asks for the retire"
  !prefetch_busy & !prefetch_request.valid & retire_pending & !retire_prefetched
==>
begin
  retire_prefetched := true;
  prefetch_busy := true;
  prefetch_request.valid := true;
  prefetch_request.context := retire_context;
end;

ruleset i: lookahead_index_t do
  rule "prefetcher asks for a lookahead cell"
    !prefetch_busy & !prefetch_request.valid & i < lookahead_count &
    !(retire_pending & !retire_prefetched) &
    !lookahead[i].prefetched &
    (forall j: lookahead_index_t do j < i -> lookahead[j].prefetched end)
  ==>
  begin
    lookahead[i].prefetched := true;
    prefetch_busy := true;
    prefetch_request.valid := true;
    prefetch_request.context := lookahead[i].context;
  end;
end;

rule "prefetcher takes its reply"
  prefetch_reply.valid
==>
begin
  if !prefetch_busy then
    error "prefetch reply with no prefetch asking";
  end;
  switch prefetch_reply.kind
  case PREFETCH_STARTED, PREFETCH_PRESENT, PREFETCH_REFUSED:
    prefetch_busy := false;
  else
    error "lookup reply sent to the prefetcher";
  end;
  undefine prefetch_reply;
  prefetch_reply.valid := false;
end;

-- Allocation reads the tags and writes them in a later step. With one
-- allocator nothing else reads the set in between.

ruleset a: allocator_t do
  rule "allocator reads tags for a demand miss"
    allocators[a].phase = ALLOCATOR_IDLE & demand_request.valid &
    (ALLOCATORS = 1 | a = 0)
  ==>
  begin
    allocators[a].phase := ALLOCATOR_READ;
    allocators[a].demand := true;
    allocators[a].context := demand_request.context;
    for w: way_t do
      allocators[a].snapshot[w].state := ways[w].state;
      if ways[w].state != INVALID then allocators[a].snapshot[w].tag := ways[w].tag; end;
    end;
    undefine demand_request;
    demand_request.valid := false;
  end;

  rule "allocator reads tags for a prefetch"
    allocators[a].phase = ALLOCATOR_IDLE & prefetch_request.valid &
    (ALLOCATORS = 1 | a = 1)
  ==>
  begin
    allocators[a].phase := ALLOCATOR_READ;
    allocators[a].demand := false;
    allocators[a].context := prefetch_request.context;
    for w: way_t do
      allocators[a].snapshot[w].state := ways[w].state;
      if ways[w].state != INVALID then allocators[a].snapshot[w].tag := ways[w].tag; end;
    end;
    undefine prefetch_request;
    prefetch_request.valid := false;
  end;

  rule "allocator writes tags"
    allocators[a].phase = ALLOCATOR_READ &
    (allocators[a].demand -> !lookup_reply.valid) &
    (!allocators[a].demand -> !prefetch_reply.valid) &
    queue_count < T2_QUEUE
  ==>
  begin
    if allocators[a].demand then
      demand_allocate(a);
    else
      prefetch_allocate(a);
    end;
    undefine allocators[a];
    allocators[a].phase := ALLOCATOR_IDLE;
  end;
end;

-- tier-2 queue

-- An entry sends its fill first and its spill after it. A read may not follow
-- a write directly, so after a write the queue sends a spill or idles, and a
-- spill takes any step in which its own fill must wait. The two requests of an
-- entry commute, because a victim is never the context that its fill brings in.

function next_fill(): queue_count_t;
begin
  for i: queue_index_t do
    if i < queue_count then
      if !queue[i].fill_sent then return i; end;
      if FILLS_PASS_SPILLS = 0 then return queue_count; end;
    end;
  end;
  return queue_count;
end;

function fill_ready(): boolean;
begin
  return next_fill() < queue_count & response_count < RESPONSES &
         (READ_AFTER_WRITE_GAP = 0 | !after_write);
end;

procedure retire_finished();
begin
  while queue_count > 0 & queue[0].fill_sent & !queue[0].spill do
    for i: queue_index_t do
      if i + 1 < queue_count then queue[i] := queue[i+1]; end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;
end;

rule "tier-2 reads for a fill"
  fill_ready()
==>
var i: queue_index_t;
begin
  assert !after_write "tier-2 read in the step after a write";
  i := next_fill();
  alias entry: queue[i] do
  responses[response_count].context := entry.fill_context;
  responses[response_count].way := entry.way;
  responses[response_count].value := tier2[entry.fill_context];
  response_count := response_count + 1;
  entry.fill_sent := true;
  undefine entry.fill_context;
  undefine entry.way;
  end;
  after_write := false;
  retire_finished();
end;

rule "tier-2 writes a spill"
  queue_count > 0 & queue[0].spill & !fill_ready()
==>
begin
  alias entry: queue[0] do
  cover "spill sent ahead of its own fill" !entry.fill_sent;
  tier2[entry.spill_context] := entry.spill_value;
  entry.spill := false;
  undefine entry.spill_context;
  undefine entry.spill_value;
  end;
  after_write := true;
  retire_finished();
end;

rule "tier-2 idles after a write"
  after_write & !(queue_count > 0 & queue[0].spill)
==>
begin
  after_write := false;
end;

-- fill engine

rule "fill data arrives"
  response_count > 0
==>
begin
  alias response: responses[0] do
  if ways[response.way].state != FILLING | ways[response.way].tag != response.context then
    error "fill data for a way that is not filling that context";
  end;
  ways[response.way].state := VALID;
  ways[response.way].data := response.value;
  end;
  for i: response_index_t do
    if i + 1 < response_count then responses[i] := responses[i+1]; end;
  end;
  response_count := response_count - 1;
  undefine responses[response_count];
end;

-- finished runs rest here so that only a stuck state is a deadlock

function finished(): boolean;
begin
  return (forall c: context_t do applied[c] = CELLS end) &
         !retire_pending & lookahead_count = 0 & operation_count = 0;
end;

rule "idle after the last cell"
  finished() & queue_count = 0 & response_count = 0 & !prefetch_busy &
  (forall a: allocator_t do allocators[a].phase = ALLOCATOR_IDLE end)
==>
begin
end;

-- ownership

invariant "a context is held by at most one way"
  forall c: context_t do
    forall v: way_t do
      forall w: way_t do
        (v != w & ways[v].state != INVALID & ways[w].state != INVALID)
          -> !(ways[v].tag = c & ways[w].tag = c)
      end
    end
  end;

function tier2_copy(c: context_t): value_t;
var result: value_t;
begin
  result := tier2[c];
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].spill & queue[i].spill_context = c then result := queue[i].spill_value; end;
    end;
  end;
  return result;
end;

invariant "tier-2 copy is current while no way holds the context"
  forall c: context_t do
    (!exists w: way_t do ways[w].state != INVALID & ways[w].tag = c end)
      -> tier2_copy(c) = applied[c]
  end;

-- deadlock

liveness "every cell is applied"
  finished();

-- collisions the run must reach

cover "R6 second operation waits for a write-back of its context"
  operation_count = 2 & operations[0].context = operations[1].context &
  operations[0].state != ASKING & operations[1].state = HOLDING_WAY;

cover "R7 prefetch and demand ask for one context together"
  demand_request.valid & prefetch_request.valid &
  demand_request.context = prefetch_request.context;

cover "R8 prefetch refused for want of a free way"
  CONTEXTS <= WAYS | (prefetch_reply.valid & prefetch_reply.kind = PREFETCH_REFUSED);

cover "demand miss stalls on hard pins"
  CONTEXTS <= WAYS | (lookup_reply.valid & lookup_reply.kind = STALL);

cover "retire waits with its context prefetched"
  retire_pending & retire_prefetched & !prefetch_busy &
  (exists w: way_t do ways[w].state != INVALID & ways[w].tag = retire_context end);

cover "fill queued behind a spill of the same context"
  CONTEXTS <= WAYS |
  exists i: queue_index_t do exists j: queue_index_t do
    i < j & j < queue_count & queue[i].spill & !queue[j].fill_sent &
    queue[i].spill_context = queue[j].fill_context
  end end;

cover "fill waits for an idle step after a write"
  CONTEXTS <= WAYS |
  (after_write & queue_count > 0 & !queue[0].fill_sent & response_count < RESPONSES);
