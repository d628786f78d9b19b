-- Kastelruth-TOE ordering protocol, messages between the top and two slices

const
  SLICES: 2;
  LANES: 2;
  STREAMS: 2;
  DESCRIPTORS: 4;
  FENCES: 1;
  PACKETS: 1;
  CREDITS: 1;
  LANE_DEPTH: 2;
  SLICE_DEPTH: 7;
  STAGING_DEPTH: 2;
  RESPONSE_DEPTH: 1;

type
  id_t: 0..DESCRIPTORS - 1;
  count_t: 0..DESCRIPTORS;
  slice_t: 0..SLICES - 1;
  lane_t: 0..LANES - 1;
  stream_t: 0..STREAMS - 1;
  class_t: enum { posted, completion };
  fence_count_t: 0..FENCES;
  credit_count_t: 0..CREDITS;

  -- Descriptor as it travels, checked against the log at egress
  descriptor_t: record
    id: id_t;
    configuration: boolean;
    stream: stream_t;
    class: class_t;
    fence: boolean;
    credit: boolean;
  end;

  lane_queue_t: record
    items: array [0..LANE_DEPTH - 1] of descriptor_t;
    count: 0..LANE_DEPTH;
  end;

  slice_item_t: record
    marker: boolean;
    descriptor: descriptor_t;
    number: fence_count_t;
    drained: array [slice_t] of boolean;
  end;

  slice_queue_t: record
    items: array [0..SLICE_DEPTH - 1] of slice_item_t;
    count: 0..SLICE_DEPTH;
  end;

  -- A fence notes how many entries each staging FIFO and the response path held when it entered
  staging_item_t: record
    descriptor: descriptor_t;
    ahead: array [slice_t] of array [lane_t] of 0..STAGING_DEPTH;
    ahead_response: 0..RESPONSE_DEPTH;
  end;

  staging_queue_t: record
    items: array [0..STAGING_DEPTH - 1] of staging_item_t;
    count: 0..STAGING_DEPTH;
  end;

  response_queue_t: record
    items: array [0..RESPONSE_DEPTH - 1] of descriptor_t;
    count: 0..RESPONSE_DEPTH;
  end;

  log_entry_t: record
    accepted: boolean;
    done: boolean;
    configuration: boolean;
    lane: lane_t;
    stream: stream_t;
    class: class_t;
    fence: boolean;
  end;

var
  -- stream setup
  stream_lane: array [stream_t] of lane_t;
  stream_slice: array [stream_t] of slice_t;
  completion_passes_posted: array [stream_t] of boolean;

  -- ingress and decoder
  ingress: array [lane_t] of lane_queue_t;
  next_id: count_t;
  fences_accepted: fence_count_t;
  packets_accepted: 0..PACKETS;
  decoder_busy: boolean;
  decoder_answer: descriptor_t;

  -- steering and credits
  fences_steered: fence_count_t;
  free: array [lane_t] of array [class_t] of credit_count_t;
  owed: array [lane_t] of array [class_t] of count_t;
  grant: array [slice_t] of array [lane_t] of array [class_t] of credit_count_t;
  fabric: array [lane_t] of array [class_t] of credit_count_t;

  -- slices
  held: array [slice_t] of slice_queue_t;
  epoch: array [slice_t] of fence_count_t;
  neighbour_epoch: array [slice_t] of fence_count_t;

  -- merge
  staging: array [slice_t] of array [lane_t] of staging_queue_t;
  response: response_queue_t;

  -- checker
  log: array [id_t] of log_entry_t;

-- Ordering rules at the egress pins

function may_pass(stream: stream_t; younger: class_t; older: class_t): boolean;
begin
  return completion_passes_posted[stream] & younger = completion & older = posted;
end;

function lane_of(descriptor: descriptor_t): lane_t;
begin
  if descriptor.configuration then
    return 1;
  end;
  return stream_lane[descriptor.stream];
end;

procedure check_egress(descriptor: descriptor_t);
var
  younger: log_entry_t;
  older: log_entry_t;
begin
  younger := log[descriptor.id];
  assert younger.accepted & !younger.done "descriptor sent twice or never accepted";
  assert descriptor.configuration = younger.configuration "data changed: configuration";
  assert descriptor.credit "egress valid without a credit";
  if !descriptor.configuration then
    assert descriptor.stream = younger.stream "data changed: stream";
    assert descriptor.class = younger.class "data changed: class";
    assert descriptor.fence = younger.fence "data changed: fence";
  end;
  for x: id_t do
    if x < descriptor.id & log[x].accepted & !log[x].done then
      older := log[x];
      if younger.configuration | older.configuration then
        assert !(younger.configuration & older.configuration) "answer passed an older answer";
      else
        assert !younger.fence "fence passed an older descriptor";
        if older.stream = younger.stream then
          assert !older.fence "descriptor passed an older fence of its stream";
          assert may_pass(younger.stream, younger.class, older.class) "descriptor passed an older one of its stream against its rule";
        end;
      end;
    end;
  end;
end;

-- Top's view of the slices

function slice_entries(slice: slice_t): count_t;
var
  total: count_t;
begin
  total := 0;
  for i: 0..SLICE_DEPTH - 1 do
    if i < held[slice].count then
      if !held[slice].items[i].marker then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

-- Slice readiness

function epoch_seen(slice: slice_t; other: slice_t): fence_count_t;
begin
  if slice = other then
    return epoch[slice];
  end;
  return neighbour_epoch[slice];
end;

function released(slice: slice_t; item: slice_item_t): boolean;
begin
  for other: slice_t do
    if !item.drained[other] & epoch_seen(slice, other) < item.number then
      return false;
    end;
  end;
  return true;
end;

-- Ready in every respect but the credit
function ready_but_credit(slice: slice_t; position: 0..SLICE_DEPTH - 1): boolean;
var
  item: slice_item_t;
  older: slice_item_t;
begin
  item := held[slice].items[position];
  if item.marker then
    return false;
  end;
  if staging[slice][lane_of(item.descriptor)].count = STAGING_DEPTH then
    return false;
  end;
  for i: 0..SLICE_DEPTH - 1 do
    if i < position then
      older := held[slice].items[i];
      if !older.marker then
        if older.descriptor.stream = item.descriptor.stream then
          if item.descriptor.fence | older.descriptor.fence then
            return false;
          end;
          if !may_pass(item.descriptor.stream, item.descriptor.class, older.descriptor.class) then
            return false;
          end;
        end;
      end;
    end;
  end;
  if item.descriptor.fence then
    return released(slice, item);
  end;
  return true;
end;

function wants(slice: slice_t; lane: lane_t; class: class_t): boolean;
var
  descriptor: descriptor_t;
begin
  for i: 0..SLICE_DEPTH - 1 do
    if i < held[slice].count then
      if !held[slice].items[i].marker then
        descriptor := held[slice].items[i].descriptor;
        if !descriptor.credit & lane_of(descriptor) = lane & descriptor.class = class & ready_but_credit(slice, i) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- Queue operations

procedure remove_held(slice: slice_t; position: 0..SLICE_DEPTH - 1);
begin
  for i: 0..SLICE_DEPTH - 2 do
    if i >= position & i + 1 < held[slice].count then
      held[slice].items[i] := held[slice].items[i + 1];
    end;
  end;
  undefine held[slice].items[held[slice].count - 1];
  held[slice].count := held[slice].count - 1;
end;

procedure append_held(slice: slice_t; item: slice_item_t);
begin
  assert held[slice].count < SLICE_DEPTH "slice entry without room";
  held[slice].items[held[slice].count] := item;
  held[slice].count := held[slice].count + 1;
end;

procedure pop_ingress(lane: lane_t);
begin
  for i: 0..LANE_DEPTH - 2 do
    if i + 1 < ingress[lane].count then
      ingress[lane].items[i] := ingress[lane].items[i + 1];
    end;
  end;
  undefine ingress[lane].items[ingress[lane].count - 1];
  ingress[lane].count := ingress[lane].count - 1;
end;

-- Every fence that counted entries of this FIFO sees one fewer
procedure staging_sent(slice: slice_t; lane: lane_t);
begin
  for s: slice_t do
    for l: lane_t do
      for i: 0..STAGING_DEPTH - 1 do
        if i < staging[s][l].count then
          if staging[s][l].items[i].descriptor.fence then
            if staging[s][l].items[i].ahead[slice][lane] > 0 then
              staging[s][l].items[i].ahead[slice][lane] := staging[s][l].items[i].ahead[slice][lane] - 1;
            end;
          end;
        end;
      end;
    end;
  end;
end;

procedure response_sent();
begin
  for s: slice_t do
    for l: lane_t do
      for i: 0..STAGING_DEPTH - 1 do
        if i < staging[s][l].count then
          if staging[s][l].items[i].descriptor.fence then
            if staging[s][l].items[i].ahead_response > 0 then
              staging[s][l].items[i].ahead_response := staging[s][l].items[i].ahead_response - 1;
            end;
          end;
        end;
      end;
    end;
  end;
end;

procedure take_snapshot(var item: staging_item_t);
begin
  for s: slice_t do
    for l: lane_t do
      item.ahead[s][l] := staging[s][l].count;
    end;
  end;
  item.ahead_response := response.count;
end;

procedure send(descriptor: descriptor_t);
var
  lane: lane_t;
begin
  check_egress(descriptor);
  log[descriptor.id].done := true;
  lane := lane_of(descriptor);
  assert fabric[lane][descriptor.class] < CREDITS "fabric buffer used twice";
  fabric[lane][descriptor.class] := fabric[lane][descriptor.class] + 1;
end;

-- Ownership of credits

function credits_held(lane: lane_t; class: class_t): count_t;
var
  total: count_t;
  descriptor: descriptor_t;
begin
  total := free[lane][class] + fabric[lane][class];
  for s: slice_t do
    total := total + grant[s][lane][class];
    for i: 0..SLICE_DEPTH - 1 do
      if i < held[s].count then
        if !held[s].items[i].marker then
          descriptor := held[s].items[i].descriptor;
          if descriptor.credit & lane_of(descriptor) = lane & descriptor.class = class then
            total := total + 1;
          end;
        end;
      end;
    end;
    for l: lane_t do
      for i: 0..STAGING_DEPTH - 1 do
        if i < staging[s][l].count then
          descriptor := staging[s][l].items[i].descriptor;
          if descriptor.credit & l = lane & descriptor.class = class then
            total := total + 1;
          end;
        end;
      end;
    end;
  end;
  for i: 0..RESPONSE_DEPTH - 1 do
    if i < response.count then
      if response.items[i].credit & lane = 1 & class = completion then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

-- Start: stream 0 on lane 0 and slice 0, stream 1 on either lane and slice, credits advertised

ruleset lane1: lane_t; slice1: slice_t do
  startstate "reset"
  begin
    stream_lane[0] := 0;
    stream_lane[1] := lane1;
    stream_slice[0] := 0;
    stream_slice[1] := slice1;
    completion_passes_posted[0] := true;
    completion_passes_posted[1] := false;

    for l: lane_t do
      undefine ingress[l];
      ingress[l].count := 0;
      for c: class_t do
        free[l][c] := CREDITS;
        owed[l][c] := 0;
        fabric[l][c] := 0;
      end;
    end;
    next_id := 0;
    fences_accepted := 0;
    packets_accepted := 0;
    decoder_busy := false;
    undefine decoder_answer;

    fences_steered := 0;
    for s: slice_t do
      undefine held[s];
      held[s].count := 0;
      epoch[s] := 0;
      neighbour_epoch[s] := 0;
      for l: lane_t do
        undefine staging[s][l];
        staging[s][l].count := 0;
        for c: class_t do
          grant[s][l][c] := 0;
        end;
      end;
    end;
    undefine response;
    response.count := 0;

    for x: id_t do
      undefine log[x];
      log[x].accepted := false;
      log[x].done := false;
    end;
  end;
end;

-- Ingress: a descriptor or fence of a stream, or a configuration packet on lane 1

ruleset stream: stream_t; class: class_t; fence: boolean do
  rule "accept descriptor"
    next_id < DESCRIPTORS
    & ingress[stream_lane[stream]].count < LANE_DEPTH
    & (!fence | (fences_accepted < FENCES & class = posted))
  ==>
  var
    descriptor: descriptor_t;
    lane: lane_t;
  begin
    lane := stream_lane[stream];
    descriptor.id := next_id;
    descriptor.configuration := false;
    descriptor.stream := stream;
    descriptor.class := class;
    descriptor.fence := fence;
    descriptor.credit := false;
    ingress[lane].items[ingress[lane].count] := descriptor;
    ingress[lane].count := ingress[lane].count + 1;
    log[next_id].accepted := true;
    log[next_id].configuration := false;
    log[next_id].lane := lane;
    log[next_id].stream := stream;
    log[next_id].class := class;
    log[next_id].fence := fence;
    next_id := next_id + 1;
    if fence then
      fences_accepted := fences_accepted + 1;
    end;
  end;
end;

rule "accept configuration packet"
  next_id < DESCRIPTORS & packets_accepted < PACKETS & ingress[1].count < LANE_DEPTH
==>
var
  descriptor: descriptor_t;
begin
  undefine descriptor;
  descriptor.id := next_id;
  descriptor.configuration := true;
  descriptor.class := completion;
  descriptor.fence := false;
  descriptor.credit := false;
  ingress[1].items[ingress[1].count] := descriptor;
  ingress[1].count := ingress[1].count + 1;
  log[next_id].accepted := true;
  log[next_id].configuration := true;
  log[next_id].lane := 1;
  log[next_id].class := completion;
  log[next_id].fence := false;
  next_id := next_id + 1;
  packets_accepted := packets_accepted + 1;
end;

-- Decoder: lane 1 waits behind the packet until its answer has a credit and a place in the path

rule "decoder takes packet"
  !decoder_busy & ingress[1].count > 0 & ingress[1].items[0].configuration
==>
begin
  decoder_answer := ingress[1].items[0];
  decoder_busy := true;
  pop_ingress(1);
end;

rule "decoder answer takes credit"
  decoder_busy & free[1][completion] > 0 & response.count < RESPONSE_DEPTH
==>
begin
  free[1][completion] := free[1][completion] - 1;
  decoder_answer.credit := true;
  response.items[response.count] := decoder_answer;
  response.count := response.count + 1;
  undefine decoder_answer;
  decoder_busy := false;
end;

-- Steering delivers in order into the slice, since the steering FIFO only delays

procedure take_steering_credit(lane: lane_t; var descriptor: descriptor_t);
var
  class: class_t;
begin
  class := descriptor.class;
  if free[lane][class] > owed[lane][class] then
    free[lane][class] := free[lane][class] - 1;
    descriptor.credit := true;
  else
    owed[lane][class] := owed[lane][class] + 1;
  end;
end;

ruleset lane: lane_t do
  rule "steer descriptor"
    ingress[lane].count > 0
    & !ingress[lane].items[0].configuration
    & !ingress[lane].items[0].fence
  ==>
  var
    item: slice_item_t;
  begin
    undefine item;
    item.marker := false;
    item.descriptor := ingress[lane].items[0];
    take_steering_credit(lane, item.descriptor);
    append_held(stream_slice[item.descriptor.stream], item);
    pop_ingress(lane);
  end;

  -- A fence goes alone, once the other lane holds nothing accepted before it
  rule "steer fence"
    ingress[lane].count > 0
    & !ingress[lane].items[0].configuration
    & ingress[lane].items[0].fence
    & (forall i: 0..LANE_DEPTH - 1 do
         i >= ingress[1 - lane].count
         | ingress[1 - lane].items[i].configuration
         | ingress[1 - lane].items[i].id > ingress[lane].items[0].id
       end)
  ==>
  var
    marker: slice_item_t;
    fence: slice_item_t;
  begin
    undefine fence;
    fence.marker := false;
    fence.descriptor := ingress[lane].items[0];
    fence.number := fences_steered + 1;
    for s: slice_t do
      fence.drained[s] := slice_entries(s) = 0;
    end;
    take_steering_credit(lane, fence.descriptor);
    fences_steered := fences_steered + 1;

    undefine marker;
    marker.marker := true;
    for s: slice_t do
      append_held(s, marker);
    end;
    append_held(stream_slice[fence.descriptor.stream], fence);
    pop_ingress(lane);
  end;
end;

-- Slices

ruleset slice: slice_t do
  -- The drain epoch counts markers with no older live entry
  rule "slice passes marker"
    held[slice].count > 0 & held[slice].items[0].marker
  ==>
  begin
    remove_held(slice, 0);
    epoch[slice] := epoch[slice] + 1;
  end;

  rule "epoch link"
    neighbour_epoch[slice] != epoch[1 - slice]
  ==>
  begin
    assert neighbour_epoch[slice] < epoch[1 - slice] "drain epoch went back";
    neighbour_epoch[slice] := epoch[1 - slice];
  end;

  ruleset position: 0..SLICE_DEPTH - 1 do
    rule "slice issues"
      position < held[slice].count
      & !held[slice].items[position].marker
      & held[slice].items[position].descriptor.credit
      & ready_but_credit(slice, position)
    ==>
    var
      item: staging_item_t;
      lane: lane_t;
    begin
      undefine item;
      item.descriptor := held[slice].items[position].descriptor;
      lane := lane_of(item.descriptor);
      if item.descriptor.fence then
        take_snapshot(item);
      end;
      assert staging[slice][lane].count < STAGING_DEPTH "issue without room";
      staging[slice][lane].items[staging[slice][lane].count] := item;
      staging[slice][lane].count := staging[slice][lane].count + 1;
      remove_held(slice, position);
    end;
  end;

  -- Late credits
  ruleset lane: lane_t; class: class_t do
    rule "top grants late credit"
      wants(slice, lane, class) & free[lane][class] > 0
    ==>
    begin
      free[lane][class] := free[lane][class] - 1;
      grant[slice][lane][class] := grant[slice][lane][class] + 1;
    end;

    -- The oldest entry of its lane and class that is ready but for the credit takes it, else it goes back
    rule "slice takes late credit"
      grant[slice][lane][class] > 0
    ==>
    var
      taken: boolean;
      descriptor: descriptor_t;
    begin
      grant[slice][lane][class] := grant[slice][lane][class] - 1;
      taken := false;
      for i: 0..SLICE_DEPTH - 1 do
        if !taken & i < held[slice].count then
          if !held[slice].items[i].marker then
            descriptor := held[slice].items[i].descriptor;
            if !descriptor.credit & lane_of(descriptor) = lane & descriptor.class = class & ready_but_credit(slice, i) then
              held[slice].items[i].descriptor.credit := true;
              taken := true;
            end;
          end;
        end;
      end;
      if taken then
        assert owed[lane][class] > 0 "late credit taken while none owed";
        owed[lane][class] := owed[lane][class] - 1;
      else
        free[lane][class] := free[lane][class] + 1;
      end;
    end;
  end;
end;

-- Merge: one head a cycle per lane, a fence only after what it counted has gone

ruleset slice: slice_t; lane: lane_t do
  rule "merge sends staging head"
    staging[slice][lane].count > 0
    & (!staging[slice][lane].items[0].descriptor.fence
       | ((forall s: slice_t do forall l: lane_t do staging[slice][lane].items[0].ahead[s][l] = 0 end end)
          & staging[slice][lane].items[0].ahead_response = 0))
  ==>
  var
    descriptor: descriptor_t;
  begin
    descriptor := staging[slice][lane].items[0].descriptor;
    for i: 0..STAGING_DEPTH - 2 do
      if i + 1 < staging[slice][lane].count then
        staging[slice][lane].items[i] := staging[slice][lane].items[i + 1];
      end;
    end;
    undefine staging[slice][lane].items[staging[slice][lane].count - 1];
    staging[slice][lane].count := staging[slice][lane].count - 1;
    staging_sent(slice, lane);
    send(descriptor);
  end;
end;

rule "merge sends answer"
  response.count > 0
==>
var
  descriptor: descriptor_t;
begin
  descriptor := response.items[0];
  for i: 0..RESPONSE_DEPTH - 1 do
    if i + 1 < response.count then
      response.items[i] := response.items[i + 1];
    end;
  end;
  undefine response.items[response.count - 1];
  response.count := response.count - 1;
  response_sent();
  send(descriptor);
end;

-- Fabric returns a freed buffer

ruleset lane: lane_t; class: class_t do
  rule "fabric returns credit"
    fabric[lane][class] > 0
  ==>
  begin
    fabric[lane][class] := fabric[lane][class] - 1;
    free[lane][class] := free[lane][class] + 1;
  end;
end;

-- Properties

invariant "credits neither lost nor duplicated"
  forall l: lane_t do forall c: class_t do credits_held(l, c) = CREDITS end end;

-- With deadlock detection set to stuck, a state with a descriptor left and nothing to do is an error
rule "engine empty"
  forall x: id_t do !log[x].accepted | log[x].done end
==>
begin
end;
