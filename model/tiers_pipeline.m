-- Context lookup pipeline, cycle by cycle

const
  CONTEXTS: 3;
  WAYS: 2;
  LOOKAHEAD: 2;
  CELLS: 2;
  RETIRES: 1;
  OP_CLOCKS: 4;
  T2_LATENCY: 4;
  T2_QUEUE: 4;
  STAGES: 6;

  -- A prefetch must leave this many ways free of pins and fills. The chip
  -- keeps two of four, which with two ways would forbid every prefetch,
  -- so the model keeps one way for the demand miss.
  PREFETCH_RESERVE: 1;

  -- protocol rules, cleared one at a time by the broken variants
  STATE_READ_SPACING: 1;
  TAG_READ_INTERLOCK: 1;

  TAG_READ: 0;
  COMPARE: 1;
  STATE_READ: 2;
  STATE_DATA: 3;
  FRAME_UPDATE: 4;
  WRITE_BACK: 5;

type
  context_t: 0..CONTEXTS-1;
  way_t: 0..WAYS-1;
  value_t: 0..CELLS;
  sequence_t: 0..CELLS-1;
  phase_t: 0..OP_CLOCKS-1;
  stage_t: 0..STAGES-1;
  lookahead_index_t: 0..LOOKAHEAD-1;
  lookahead_count_t: 0..LOOKAHEAD;
  queue_index_t: 0..T2_QUEUE-1;
  queue_count_t: 0..T2_QUEUE;
  pipe_index_t: 0..T2_LATENCY-1;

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
  way_table_t: array [way_t] of way_r;

  entry_r: record
    context: context_t;
    sequence: sequence_t;
    prefetched: boolean;
  end;

  op_r: record
    valid: boolean;
    retire: boolean;
    context: context_t;
    sequence: sequence_t;
    way: way_t;
    value: value_t;
    compared: boolean;
    reread: boolean;
    snapshot: snapshot_t;
  end;

  request_r: record
    write: boolean;
    context: context_t;
    way: way_t;
    value: value_t;
  end;

  response_r: record
    valid: boolean;
    context: context_t;
    way: way_t;
    value: value_t;
  end;

  prefetch_phase_t: enum { PF_IDLE, PF_WANT, PF_COMPARE };

var
  phase: phase_t;
  spacing: phase_t;
  ways: array [way_t] of way_r;
  tier2: array [context_t] of value_t;
  lookahead: array [lookahead_index_t] of entry_r;
  lookahead_count: lookahead_count_t;
  stage: array [stage_t] of op_r;
  prefetch_phase: prefetch_phase_t;
  prefetch_context: context_t;
  prefetch_snapshot: snapshot_t;
  queue: array [queue_index_t] of request_r;
  queue_count: queue_count_t;
  pipe: array [pipe_index_t] of response_r;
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
  for s: stage_t do
    if stage[s].valid & s >= COMPARE then
      if stage[s].compared then
        if stage[s].way = w then return true; end;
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
  for s: stage_t do
    if stage[s].valid & s <= COMPARE then
      if !stage[s].compared & stage[s].context = ways[w].tag then return true; end;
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

procedure enqueue(write: boolean; c: context_t; w: way_t; v: value_t);
begin
  assert queue_count < T2_QUEUE "tier-2 queue overflow";
  queue[queue_count].write := write;
  queue[queue_count].context := c;
  if write then
    queue[queue_count].value := v;
  else
    queue[queue_count].way := w;
  end;
  queue_count := queue_count + 1;
end;

procedure take_snapshot(var snapshot: snapshot_t; start: way_table_t);
begin
  for w: way_t do
    snapshot[w].state := start[w].state;
    if start[w].state = INVALID then
      undefine snapshot[w].tag;
    else
      snapshot[w].tag := start[w].tag;
    end;
  end;
end;

-- Release the victim and queue its spill in the same clock, then start the fill.
procedure allocate(w: way_t; c: context_t; dirty: boolean);
begin
  if ways[w].state = VALID & ways[w].dirty then
    enqueue(true, ways[w].tag, 0, ways[w].data);
  end;
  ways[w].tag := c;
  ways[w].state := FILLING;
  ways[w].dirty := dirty;
  undefine ways[w].data;
  touch(w);
  enqueue(false, c, w, 0);
end;

function snapshot_hit(snapshot: snapshot_t; c: context_t): boolean;
begin
  return exists w: way_t do snapshot[w].state != INVALID & snapshot[w].tag = c end;
end;

-- demand compare and allocate

procedure demand_compare(s: stage_t);
var found: boolean; victim: way_t; soft: boolean;
begin
  alias op: stage[s] do

  for w: way_t do
    if op.snapshot[w].state != INVALID & op.snapshot[w].tag = op.context then
      op.way := w;
      op.compared := true;
      ways[w].dirty := true;
      touch(w);
    end;
  end;

  if !op.compared then
    found := false;

    -- take an invalid way first
    for w: way_t do
      if !found & op.snapshot[w].state = INVALID & !hard_pinned(w) then
        found := true; victim := w;
      end;
    end;

    -- then the oldest unpinned, then the oldest soft-pinned way
    for pass := 0 to 1 do
      if !found then
        for w: way_t do
          soft := soft_pinned(w);
          if !hard_pinned(w) & (pass = 1 | !soft) then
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
      allocate(victim, op.context, true);
      op.way := victim;
      op.compared := true;
    else
      op.reread := true;
    end;
  end;

  undefine op.snapshot;
  end;
end;

-- prefetch compare and allocate

procedure prefetch_compare();
var found: boolean; victim: way_t; free_count: 0..WAYS;
begin
  if !snapshot_hit(prefetch_snapshot, prefetch_context) then
    free_count := 0;
    for w: way_t do
      if free_way(w) then free_count := free_count + 1; end;
    end;

    if free_count > PREFETCH_RESERVE then
      found := false;
      for w: way_t do
        if !found & free_way(w) & prefetch_snapshot[w].state = INVALID then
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
      if found then
        allocate(victim, prefetch_context, false);
      end;
    end;
  end;

  prefetch_phase := PF_IDLE;
  undefine prefetch_context;
  undefine prefetch_snapshot;
end;

-- one core clock

procedure clock(arrival: boolean; arrival_context: context_t);
var
  start: way_table_t;
  response: response_r;
  written_back: op_r;
  macro_read: boolean;
  tag_write: boolean;
  port_free: boolean;
  ready: boolean;
  value: value_t;
  compare_free: boolean;
  state_read_free: boolean;
  picked: boolean;
  issued: request_r;
begin
  -- sample the start of the clock
  start := ways;
  response := pipe[T2_LATENCY-1];
  written_back := stage[WRITE_BACK];
  tag_write := response.valid | prefetch_phase = PF_COMPARE |
               (stage[COMPARE].valid & !stage[COMPARE].compared & !stage[COMPARE].reread);

  -- accept an arriving cell
  if arrival then
    lookahead[lookahead_count].context := arrival_context;
    lookahead[lookahead_count].sequence := sent[arrival_context];
    lookahead[lookahead_count].prefetched := false;
    lookahead_count := lookahead_count + 1;
    sent[arrival_context] := sent[arrival_context] + 1;
  end;

  -- issue the head of the tier-2 queue
  for i: pipe_index_t do
    if i > 0 then pipe[T2_LATENCY-i] := pipe[T2_LATENCY-i-1]; end;
  end;
  undefine pipe[0];
  pipe[0].valid := false;
  if queue_count > 0 then
    issued := queue[0];
    if issued.write then
      tier2[issued.context] := issued.value;
    else
      pipe[0].valid := true;
      pipe[0].context := issued.context;
      pipe[0].way := issued.way;
      pipe[0].value := tier2[issued.context];
    end;
    for i: queue_index_t do
      if i + 1 < queue_count then queue[i] := queue[i+1]; end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;

  -- compare and allocate, one unit per clock
  assert !(prefetch_phase = PF_COMPARE & stage[COMPARE].valid &
           !stage[COMPARE].compared & !stage[COMPARE].reread) "two allocations in one clock";
  if stage[COMPARE].valid & !stage[COMPARE].compared & !stage[COMPARE].reread then
    demand_compare(COMPARE);
  end;
  if prefetch_phase = PF_COMPARE then
    prefetch_compare();
  end;

  -- complete a fill
  if response.valid then
    if ways[response.way].state != FILLING | ways[response.way].tag != response.context then
      error "fill data for a way that is not filling that context";
    end;
    ways[response.way].state := VALID;
    ways[response.way].data := response.value;
  end;

  -- read state from the data macro, reads at least OP_CLOCKS apart
  -- The data macro cannot read a word that is being written, so a read waits
  -- in any clock that writes the set, except that fill data is taken as it
  -- lands. With the spacing, a write-back always lands before the next read.
  ready := false;
  macro_read := false;
  if stage[STATE_READ].valid then
    alias op: stage[STATE_READ] do
    if STATE_READ_SPACING = 1 & spacing != 0 then
      ready := false;
    elsif written_back.valid then
      ready := false;
    elsif response.valid & response.way = op.way then
      ready := true;
      value := response.value;
    elsif response.valid | start[op.way].state = FILLING then
      ready := false;
    else
      ready := true;
      macro_read := true;
      value := start[op.way].data;
    end;
    if ready then op.value := value; end;
    end;
  end;
  if ready then
    spacing := OP_CLOCKS - 1;
  elsif spacing != 0 then
    spacing := spacing - 1;
  end;

  -- retire the write-back stage
  undefine stage[WRITE_BACK];
  stage[WRITE_BACK].valid := false;

  -- apply the frame engine update
  if stage[FRAME_UPDATE].valid then
    alias op: stage[FRAME_UPDATE] do
    assert op.value = applied[op.context] "stale context state";
    if !op.retire then
      assert op.sequence = applied[op.context] "cells of one context out of order";
      applied[op.context] := applied[op.context] + 1;
      op.value := op.value + 1;
    end;
    end;
    stage[WRITE_BACK] := stage[FRAME_UPDATE];
    undefine stage[FRAME_UPDATE];
    stage[FRAME_UPDATE].valid := false;
  end;

  -- state data reaches the frame engine
  if stage[STATE_DATA].valid then
    stage[FRAME_UPDATE] := stage[STATE_DATA];
    undefine stage[STATE_DATA];
    stage[STATE_DATA].valid := false;
  end;

  -- advance state read
  state_read_free := !stage[STATE_READ].valid;
  if stage[STATE_READ].valid & ready then
    stage[STATE_DATA] := stage[STATE_READ];
    undefine stage[STATE_READ];
    stage[STATE_READ].valid := false;
    state_read_free := true;
  end;

  -- advance compare
  compare_free := !stage[COMPARE].valid;
  if stage[COMPARE].valid & stage[COMPARE].compared & state_read_free then
    stage[STATE_READ] := stage[COMPARE];
    undefine stage[COMPARE];
    stage[COMPARE].valid := false;
    compare_free := true;
  end;

  -- tag read port, demand first, after a state read of the data macro
  port_free := !(TAG_READ_INTERLOCK = 1 & tag_write) & !macro_read;
  if stage[COMPARE].valid & stage[COMPARE].reread & port_free then
    take_snapshot(stage[COMPARE].snapshot, start);
    stage[COMPARE].reread := false;
    port_free := false;
  end;

  -- pick the retire, else a lookahead cell, to prefetch
  if prefetch_phase = PF_IDLE then
    picked := false;
    if retire_pending then
      if !retire_prefetched then
        picked := true;
        retire_prefetched := true;
        prefetch_context := retire_context;
        prefetch_phase := PF_WANT;
      end;
    end;
    for i: lookahead_index_t do
      if !picked & i < lookahead_count then
        if !lookahead[i].prefetched then
          picked := true;
          lookahead[i].prefetched := true;
          prefetch_context := lookahead[i].context;
          prefetch_phase := PF_WANT;
        end;
      end;
    end;
  end;

  -- enter an operation at the slot boundary, retires first
  if phase = 0 & !stage[TAG_READ].valid then
    if retire_pending then
      stage[TAG_READ].valid := true;
      stage[TAG_READ].retire := true;
      stage[TAG_READ].context := retire_context;
      stage[TAG_READ].sequence := 0;
      stage[TAG_READ].compared := false;
      stage[TAG_READ].reread := false;
      retire_pending := false;
      undefine retire_context;
      undefine retire_prefetched;
    elsif lookahead_count > 0 then
      stage[TAG_READ].valid := true;
      stage[TAG_READ].retire := false;
      stage[TAG_READ].context := lookahead[0].context;
      stage[TAG_READ].sequence := lookahead[0].sequence;
      stage[TAG_READ].compared := false;
      stage[TAG_READ].reread := false;
      for i: lookahead_index_t do
        if i + 1 < lookahead_count then lookahead[i] := lookahead[i+1]; end;
      end;
      lookahead_count := lookahead_count - 1;
      undefine lookahead[lookahead_count];
    end;
  end;

  -- read tags for the next compare
  if stage[TAG_READ].valid & compare_free & port_free then
    take_snapshot(stage[TAG_READ].snapshot, start);
    stage[COMPARE] := stage[TAG_READ];
    undefine stage[TAG_READ];
    stage[TAG_READ].valid := false;
    port_free := false;
  end;

  if prefetch_phase = PF_WANT & port_free then
    take_snapshot(prefetch_snapshot, start);
    prefetch_phase := PF_COMPARE;
  end;

  -- write back context state
  if written_back.valid then
    assert ways[written_back.way].state = VALID & ways[written_back.way].tag = written_back.context
      "write-back to a way that no longer holds the context";
    ways[written_back.way].data := written_back.value;
  end;

  phase := (phase + 1) % OP_CLOCKS;
end;

-- reset

startstate "reset"
begin
  phase := 0;
  spacing := 0;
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
  for s: stage_t do
    undefine stage[s];
    stage[s].valid := false;
  end;
  prefetch_phase := PF_IDLE;
  undefine prefetch_context;
  undefine prefetch_snapshot;
  undefine queue;
  queue_count := 0;
  for i: pipe_index_t do
    undefine pipe[i];
    pipe[i].valid := false;
  end;
  retire_pending := false;
  undefine retire_context;
  undefine retire_prefetched;
  retires_left := RETIRES;
end;

-- stimulus, one rule per clock

rule "clock"
  true
==>
begin
  clock(false, 0);
end;

ruleset c: context_t do
  rule "clock, cell arrives"
    sent[c] < CELLS & lookahead_count < LOOKAHEAD
  ==>
  begin
    clock(true, c);
  end;

  rule "clock, retire arrives"
    retires_left > 0 & !retire_pending
  ==>
  begin
    retire_pending := true;
    retire_context := c;
    retire_prefetched := false;
    retires_left := retires_left - 1;
    clock(false, 0);
  end;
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
      if queue[i].write & queue[i].context = c then result := queue[i].value; end;
    end;
  end;
  return result;
end;

invariant "tier-2 copy is current while no way holds the context"
  forall c: context_t do
    (!exists w: way_t do ways[w].state != INVALID & ways[w].tag = c end)
      -> tier2_copy(c) = applied[c]
  end;

invariant "a resting valid way holds the current state"
  forall w: way_t do
    (ways[w].state = VALID & !(stage[WRITE_BACK].valid & stage[WRITE_BACK].way = w))
      -> ways[w].data = applied[ways[w].tag]
  end;

-- deadlock

liveness "every cell is applied"
  (forall c: context_t do applied[c] = CELLS end) &
  !retire_pending & lookahead_count = 0 &
  (forall s: stage_t do !stage[s].valid end);

-- collisions the run must reach

cover "R6 back-to-back cells of one context after a miss"
  stage[STATE_READ].valid & stage[STATE_DATA].valid &
  stage[STATE_READ].context = stage[STATE_DATA].context;

cover "R7 prefetch waits for a demand allocation"
  prefetch_phase = PF_WANT & stage[COMPARE].valid & !stage[COMPARE].compared;

cover "R8 prefetch refused for want of a free way"
  prefetch_phase = PF_COMPARE & lookahead_count = LOOKAHEAD &
  (forall w: way_t do ways[w].state != INVALID end);

cover "demand miss stalls on hard pins"
  CONTEXTS <= WAYS | stage[COMPARE].valid & stage[COMPARE].reread;

cover "retire waits with its context prefetched"
  retire_pending & retire_prefetched & prefetch_phase = PF_IDLE &
  (exists w: way_t do ways[w].state != INVALID & ways[w].tag = retire_context end);

invariant "tier-2 queue holds at most a spill and a fill"
  queue_count <= 2;
