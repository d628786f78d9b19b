-- Kastelruth-TOE slice pipeline, cycle by cycle, two class queues with a window of two

const
  STREAMS: 2;
  QUEUES: 2;
  WINDOW: 2;
  SLOTS: 4;
  SPILL_DEPTH: 2;
  DESCRIPTORS: 4;
  MARKERS: 2;
  CREDITS: 1;
  STAMPS: 8;

type
  id_t: 0..DESCRIPTORS - 1;
  count_t: 0..DESCRIPTORS;
  stream_t: 0..STREAMS - 1;
  queue_t: 0..QUEUES - 1;
  slot_t: 0..SLOTS - 1;
  stamp_t: 0..STAMPS - 1;
  marker_count_t: 0..MARKERS;
  credit_count_t: 0..CREDITS;

  -- Queue 0 holds posted descriptors, queue 1 completions
  entry_t: record
    valid: boolean;
    id: id_t;
    stream: stream_t;
    queue: queue_t;
    fence: boolean;
    credit: boolean;
    stamp: stamp_t;
    drained_own: boolean;
    drained_others: boolean;
    number: marker_count_t;
  end;

  -- A marker arrives alone, or with its fence
  input_t: record
    marker: boolean;
    entry: entry_t;
  end;

  arrival_t: enum { nothing, descriptor, fence, marker };

  spill_t: record
    items: array [0..SPILL_DEPTH - 1] of entry_t;
    count: 0..SPILL_DEPTH;
    rows: array [stream_t] of boolean;
  end;

  pending_fence_t: record
    valid: boolean;
    stream: stream_t;
    stamp: stamp_t;
  end;

  log_entry_t: record
    accepted: boolean;
    issued: boolean;
    stream: stream_t;
    queue: queue_t;
    fence: boolean;
  end;

var
  -- port and enqueue
  input: input_t;
  next_stamp: stamp_t;

  -- class queues: SRAM part, read register, rule read stage
  spill: array [queue_t] of spill_t;
  read_register: array [queue_t] of entry_t;
  rule_stage: entry_t;

  -- windows and matrix
  window: array [slot_t] of entry_t;
  depends: array [slot_t] of array [slot_t] of boolean;
  older: array [slot_t] of array [slot_t] of boolean;

  -- epoch
  marker_stamps: array [0..MARKERS - 1] of stamp_t;
  markers_seen: marker_count_t;
  own_epoch: marker_count_t;
  others_epoch: marker_count_t;
  pending: array [0..MARKERS - 1] of pending_fence_t;

  -- issue and credits
  issue: entry_t;
  want: array [queue_t] of boolean;
  free: array [queue_t] of credit_count_t;
  owed: array [queue_t] of count_t;

  -- checker
  next_id: count_t;
  finished: boolean;
  log: array [id_t] of log_entry_t;

-- Stream 0 lets completions pass posted, stream 1 is strict
function may_pass(stream: stream_t; younger: queue_t; older_queue: queue_t): boolean;
begin
  return stream = 0 & younger = 1 & older_queue = 0;
end;

function slot_queue(slot: slot_t): queue_t;
begin
  return slot / WINDOW;
end;

-- Wakeup

function released(entry: entry_t): boolean;
begin
  return (entry.drained_own | own_epoch >= entry.number)
       & (entry.drained_others | others_epoch >= entry.number);
end;

-- The refill in the rule read stage still counts as its queue's oldest spilled entry
function spill_blocks(entry: entry_t): boolean;
begin
  if rule_stage.valid then
    if rule_stage.stamp < entry.stamp & rule_stage.stream = entry.stream then
      if rule_stage.fence | entry.fence | !may_pass(entry.stream, entry.queue, rule_stage.queue) then
        return true;
      end;
    end;
  end;
  for q: queue_t do
    if spill[q].rows[entry.stream] & read_register[q].valid then
      if read_register[q].stamp < entry.stamp & (entry.fence | !may_pass(entry.stream, entry.queue, q)) then
        return true;
      end;
    end;
  end;
  return false;
end;

function fence_blocks(entry: entry_t): boolean;
begin
  for i: 0..MARKERS - 1 do
    if pending[i].valid then
      if pending[i].stream = entry.stream & pending[i].stamp < entry.stamp then
        return true;
      end;
    end;
  end;
  return false;
end;

function ready_but_credit(slot: slot_t; room: boolean): boolean;
var
  entry: entry_t;
begin
  entry := window[slot];
  if !entry.valid | !room then
    return false;
  end;
  for other: slot_t do
    if window[other].valid & depends[slot][other] then
      return false;
    end;
  end;
  if fence_blocks(entry) | spill_blocks(entry) then
    return false;
  end;
  if entry.fence then
    return released(entry);
  end;
  return true;
end;

-- A fence passes nothing, and nothing of its stream passes it
function must_wait(younger: entry_t; older_entry: entry_t): boolean;
begin
  if younger.fence then
    return true;
  end;
  if younger.stream != older_entry.stream then
    return false;
  end;
  return older_entry.fence | !may_pass(younger.stream, younger.queue, older_entry.queue);
end;

-- Live entries, for the drain epoch and the top's count

function holds_older(stamp: stamp_t): boolean;
begin
  if input.entry.valid then
    if input.entry.stamp < stamp then
      return true;
    end;
  end;
  if rule_stage.valid then
    if rule_stage.stamp < stamp then
      return true;
    end;
  end;
  if issue.valid then
    if issue.stamp < stamp then
      return true;
    end;
  end;
  for q: queue_t do
    if read_register[q].valid then
      if read_register[q].stamp < stamp then
        return true;
      end;
    end;
    for i: 0..SPILL_DEPTH - 1 do
      if i < spill[q].count then
        if spill[q].items[i].stamp < stamp then
          return true;
        end;
      end;
    end;
  end;
  for s: slot_t do
    if window[s].valid then
      if window[s].stamp < stamp then
        return true;
      end;
    end;
  end;
  return false;
end;

function slice_empty(): boolean;
begin
  return !holds_older(STAMPS - 1);
end;

-- Checker at the issue register

procedure check_issue(entry: entry_t);
var
  logged: log_entry_t;
begin
  logged := log[entry.id];
  assert logged.accepted & !logged.issued "descriptor issued twice or never accepted";
  assert logged.stream = entry.stream & logged.queue = entry.queue & logged.fence = entry.fence "data changed";
  assert entry.credit "issue without a credit";
  for x: id_t do
    if x < entry.id & log[x].accepted & !log[x].issued then
      assert !entry.fence "fence passed an older descriptor";
      if log[x].stream = entry.stream then
        assert !log[x].fence "descriptor passed an older fence of its stream";
        assert may_pass(entry.stream, entry.queue, log[x].queue) "descriptor passed an older one of its stream against its rule";
      end;
    end;
  end;
  log[entry.id].issued := true;
end;

function credits_held(queue: queue_t): count_t;
var
  total: count_t;
begin
  total := free[queue];
  if input.entry.valid then
    if input.entry.queue = queue & input.entry.credit then
      total := total + 1;
    end;
  end;
  if rule_stage.valid then
    if rule_stage.queue = queue & rule_stage.credit then
      total := total + 1;
    end;
  end;
  if issue.valid then
    if issue.queue = queue & issue.credit then
      total := total + 1;
    end;
  end;
  if read_register[queue].valid then
    if read_register[queue].credit then
      total := total + 1;
    end;
  end;
  for i: 0..SPILL_DEPTH - 1 do
    if i < spill[queue].count then
      if spill[queue].items[i].credit then
        total := total + 1;
      end;
    end;
  end;
  for s: slot_t do
    if window[s].valid then
      if window[s].queue = queue & window[s].credit then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

-- Window bookkeeping

function window_room(queue: queue_t): 0..WINDOW;
var
  room: 0..WINDOW;
begin
  room := 0;
  for k: 0..WINDOW - 1 do
    if !window[queue * WINDOW + k].valid then
      room := room + 1;
    end;
  end;
  return room;
end;

procedure clear_slot(slot: slot_t);
begin
  undefine window[slot];
  window[slot].valid := false;
  for other: slot_t do
    depends[slot][other] := false;
    depends[other][slot] := false;
    older[slot][other] := false;
    older[other][slot] := false;
  end;
end;

-- The new entry's row and column are written, since a refill can be older than entries already waiting
procedure insert(entry: entry_t);
var
  slot: slot_t;
  found: boolean;
begin
  found := false;
  for k: 0..WINDOW - 1 do
    if !found & !window[entry.queue * WINDOW + k].valid then
      slot := entry.queue * WINDOW + k;
      found := true;
    end;
  end;
  assert found "window insertion without room";
  window[slot] := entry;
  for other: slot_t do
    if other != slot & window[other].valid then
      if window[other].stamp < entry.stamp then
        older[other][slot] := true;
        older[slot][other] := false;
        depends[slot][other] := must_wait(entry, window[other]);
        depends[other][slot] := false;
      else
        older[slot][other] := true;
        older[other][slot] := false;
        depends[other][slot] := must_wait(window[other], entry);
        depends[slot][other] := false;
      end;
    end;
  end;
end;

procedure spill_write(entry: entry_t);
begin
  assert spill[entry.queue].count < SPILL_DEPTH "queue write when full";
  spill[entry.queue].items[spill[entry.queue].count] := entry;
  spill[entry.queue].count := spill[entry.queue].count + 1;
  spill[entry.queue].rows[entry.stream] := true;
end;

procedure spill_read(queue: queue_t);
begin
  read_register[queue] := spill[queue].items[0];
  for i: 0..SPILL_DEPTH - 2 do
    if i + 1 < spill[queue].count then
      spill[queue].items[i] := spill[queue].items[i + 1];
    end;
  end;
  undefine spill[queue].items[spill[queue].count - 1];
  spill[queue].count := spill[queue].count - 1;
end;

-- Rows stay set until both the SRAM part and the read register are empty
procedure clear_rows(queue: queue_t);
begin
  if spill[queue].count = 0 & !read_register[queue].valid then
    for st: stream_t do
      spill[queue].rows[st] := false;
    end;
  end;
end;

-- One clock edge: every decision is taken from the state before the edge

procedure clock(arrival: input_t; room: boolean; grant: array [queue_t] of boolean; others_advance: boolean);
var
  ready: array [slot_t] of boolean;
  selected: slot_t;
  found: boolean;
  target: array [queue_t] of slot_t;
  targeted: array [queue_t] of boolean;
  wanted: array [queue_t] of boolean;
  space: array [queue_t] of 0..WINDOW;
  refill: boolean;
  refill_queue: queue_t;
  direct: boolean;
  reads: array [queue_t] of boolean;
  epoch: marker_count_t;
  stop: boolean;
  placed: boolean;
begin
  -- wakeup and select, the oldest ready entry
  for s: slot_t do
    ready[s] := ready_but_credit(s, room) & window[s].credit;
  end;
  found := false;
  for s: slot_t do
    if ready[s] & !found then
      if (forall o: slot_t do !(ready[o] & older[o][s]) end) then
        selected := s;
        found := true;
      end;
    end;
  end;

  -- late credits go to the oldest entry that is ready but for its credit
  for q: queue_t do
    targeted[q] := false;
    wanted[q] := false;
    for s: slot_t do
      if window[s].valid then
        if window[s].queue = q & !window[s].credit & ready_but_credit(s, room) then
          wanted[q] := true;
          if !targeted[q] then
            target[q] := s;
            targeted[q] := true;
          elsif older[s][target[q]] then
            target[q] := s;
          end;
        end;
      end;
    end;
  end;

  -- window room left after the entry already in the rule read stage
  for q: queue_t do
    space[q] := window_room(q);
    if rule_stage.valid then
      if rule_stage.queue = q then
        space[q] := space[q] - 1;
      end;
    end;
  end;
  refill := false;
  for q: queue_t do
    if !refill & read_register[q].valid & space[q] > 0 then
      refill := true;
      refill_queue := q;
    end;
  end;
  direct := false;
  if input.entry.valid & !refill then
    if !read_register[input.entry.queue].valid & spill[input.entry.queue].count = 0 & space[input.entry.queue] > 0 then
      direct := true;
    end;
  end;
  for q: queue_t do
    reads[q] := spill[q].count > 0 & (!read_register[q].valid | (refill & refill_queue = q));
  end;

  -- drain epoch: markers with no older live entry
  epoch := own_epoch;
  stop := false;
  for i: 0..MARKERS - 1 do
    if !stop & i >= own_epoch & i < markers_seen then
      if holds_older(marker_stamps[i]) then
        stop := true;
      else
        epoch := epoch + 1;
      end;
    end;
  end;

  -- issue register: the old one leaves and its credit is advertised again
  if issue.valid then
    free[issue.queue] := free[issue.queue] + 1;
  end;
  undefine issue;
  issue.valid := false;
  if found then
    issue := window[selected];
    check_issue(issue);
    if issue.fence then
      for i: 0..MARKERS - 1 do
        if pending[i].valid then
          if pending[i].stamp = issue.stamp then
            undefine pending[i];
            pending[i].valid := false;
          end;
        end;
      end;
    end;
    clear_slot(selected);
  end;

  -- late credits
  for q: queue_t do
    if grant[q] then
      if targeted[q] then
        window[target[q]].credit := true;
        assert owed[q] > 0 "late credit taken while none owed";
        owed[q] := owed[q] - 1;
      else
        free[q] := free[q] + 1;
      end;
    end;
    want[q] := wanted[q];
  end;

  -- window insertion, then the rule read stage
  if rule_stage.valid then
    insert(rule_stage);
  end;
  undefine rule_stage;
  rule_stage.valid := false;
  if refill then
    rule_stage := read_register[refill_queue];
    undefine read_register[refill_queue];
    read_register[refill_queue].valid := false;
  end;
  if direct then
    rule_stage := input.entry;
  end;

  -- SRAM read into the read register, then the queue write of a spilled port entry
  for q: queue_t do
    if reads[q] then
      spill_read(q);
    end;
  end;
  if input.entry.valid & !direct then
    spill_write(input.entry);
  end;
  for q: queue_t do
    clear_rows(q);
  end;

  own_epoch := epoch;
  if others_advance then
    others_epoch := others_epoch + 1;
  end;

  -- port register with the arrival stamp, markers and pending fences
  input := arrival;
  if arrival.marker then
    marker_stamps[markers_seen] := next_stamp;
    markers_seen := markers_seen + 1;
  end;
  if arrival.entry.valid then
    input.entry.stamp := next_stamp;
    next_stamp := next_stamp + 1;
    if arrival.entry.fence then
      placed := false;
      for i: 0..MARKERS - 1 do
        if !placed & !pending[i].valid then
          pending[i].valid := true;
          pending[i].stream := arrival.entry.stream;
          pending[i].stamp := input.entry.stamp;
          placed := true;
        end;
      end;
      assert placed "pending fence list full";
    end;
  end;
end;

startstate "reset"
begin
  undefine input;
  input.marker := false;
  input.entry.valid := false;
  next_stamp := 0;
  for q: queue_t do
    undefine spill[q];
    spill[q].count := 0;
    for st: stream_t do
      spill[q].rows[st] := false;
    end;
    undefine read_register[q];
    read_register[q].valid := false;
    want[q] := false;
    free[q] := CREDITS;
    owed[q] := 0;
  end;
  undefine rule_stage;
  rule_stage.valid := false;
  for s: slot_t do
    undefine window[s];
    window[s].valid := false;
    for o: slot_t do
      depends[s][o] := false;
      older[s][o] := false;
    end;
  end;
  undefine marker_stamps;
  markers_seen := 0;
  own_epoch := 0;
  others_epoch := 0;
  for i: 0..MARKERS - 1 do
    undefine pending[i];
    pending[i].valid := false;
  end;
  undefine issue;
  issue.valid := false;
  next_id := 0;
  finished := false;
  for x: id_t do
    undefine log[x];
    log[x].accepted := false;
    log[x].issued := false;
  end;
end;

-- Environment: the top steers, grants late credits and raises is_room; the other slices drain

ruleset kind: arrival_t; stream: stream_t; queue: queue_t; drained_others: boolean;
        room: boolean; grant0: boolean; grant1: boolean; advance: boolean do
  rule "clock"
    (kind = nothing | kind = marker -> stream = 0 & queue = 0)
    & (kind != fence & kind != marker -> !drained_others)
    & (kind = fence -> queue = 0)
    & (kind != nothing & kind != marker -> next_id < DESCRIPTORS)
    & (kind = fence | kind = marker -> markers_seen < MARKERS)
    & (!grant0 | (want[0] & free[0] > 0))
    & (!grant1 | (want[1] & free[1] > 0))
    & (!advance | others_epoch < markers_seen)
  ==>
  var
    arrival: input_t;
    grant: array [queue_t] of boolean;
  begin
    undefine arrival;
    arrival.marker := kind = fence | kind = marker;
    arrival.entry.valid := kind = descriptor | kind = fence;
    if arrival.entry.valid then
      arrival.entry.id := next_id;
      arrival.entry.stream := stream;
      arrival.entry.queue := queue;
      arrival.entry.fence := kind = fence;
      if free[queue] > owed[queue] then
        free[queue] := free[queue] - 1;
        arrival.entry.credit := true;
      else
        owed[queue] := owed[queue] + 1;
        arrival.entry.credit := false;
      end;
      if kind = fence then
        arrival.entry.number := markers_seen + 1;
        arrival.entry.drained_own := slice_empty();
        arrival.entry.drained_others := drained_others;
      end;
      log[next_id].accepted := true;
      log[next_id].stream := stream;
      log[next_id].queue := queue;
      log[next_id].fence := kind = fence;
      next_id := next_id + 1;
    end;
    grant[0] := grant0;
    grant[1] := grant1;
    if grant0 then
      free[0] := free[0] - 1;
    end;
    if grant1 then
      free[1] := free[1] - 1;
    end;
    clock(arrival, room, grant, advance);
  end;
end;

-- Properties

invariant "credits neither lost nor duplicated"
  forall q: queue_t do credits_held(q) = CREDITS end;

-- Checked with stuttering deadlock detection, so the drained end state toggles a flag of its own
rule "slice drained"
  next_id = DESCRIPTORS & (forall x: id_t do log[x].issued end) & !issue.valid
==>
begin
  finished := !finished;
end;
