-- Completion protocol messages

const
  QP_COUNT: 2;
  TAG_COUNT: 3;
  READ_BUDGET: 3;
  READBACK_BUDGET: 1;
  CREDIT_LIMIT: 2;
  QUEUE_DEPTH: 2;
  SHAPE_COUNT: 5;
  SLOT_COUNT: 2;
  PACKET_LIMIT: 2;
  FETCH_LIMIT: 2;
  EXPECT_DEPTH: 4;
  SEQUENCE_COUNT: 4;

  -- A unit is 16 bytes, so a beat is two units and a fetch block
  -- (256 bytes in the engine) is two beats.
  BEAT_UNITS: 2;
  FETCH_UNITS: 4;

type
  QP: scalarset(QP_COUNT);
  TAG: scalarset(TAG_COUNT);
  SHAPE: 0..SHAPE_COUNT - 1;
  UNIT: 0..15;
  HOST_BEAT: 0..7;
  SLOT: 0..SLOT_COUNT - 1;
  SLOT_CURSOR: 0..SLOT_COUNT;
  PACKET_INDEX: 0..PACKET_LIMIT - 1;
  FETCH_TOTAL: 0..FETCH_LIMIT;
  SEQUENCE: 0..SEQUENCE_COUNT - 1;
  CREDIT: 0..CREDIT_LIMIT;
  QUEUE_COUNT: 0..QUEUE_DEPTH;
  EXPECT_COUNT: 0..EXPECT_DEPTH;
  KIND: enum { FIRST, MIDDLE, LAST, ONLY };

  TagState: record
    in_use: boolean;
    empty: boolean;
    first_slot: SLOT;
    last_slot: SLOT;
    beat_count: SLOT_CURSOR;
    beat_valid: array [SLOT] of boolean;
    data: array [SLOT] of HOST_BEAT;
    packet_start: boolean;
    packet_end: boolean;
    packet_head: TAG;
    pending: FETCH_TOTAL;
    issued: boolean;
    sequence: SEQUENCE;
    list_head: boolean;
    next: TAG;
    next_valid: boolean;
    complete_seen: boolean;
    draining: boolean;
    -- checking only
    request_qp: QP;
  end;

  -- tag table entry, written for a packet's first fetch only
  TableEntry: record
    qp: QP;
    sequence: SEQUENCE;
    shape: SHAPE;
    packet_index: PACKET_INDEX;
  end;

  HostFetch: record
    busy: boolean;
    next_beat: HOST_BEAT;
    remaining: SLOT_CURSOR;
  end;

  ListEntry: record
    valid: boolean;
    tail: TAG;
  end;

  ListRequest: record
    tag: TAG;
    qp: QP;
  end;

  TagQueue: record
    count: QUEUE_COUNT;
    entry: array [0..QUEUE_DEPTH - 1] of ListRequest;
  end;

  ExpectedPacket: record
    shape: SHAPE;
    packet_index: PACKET_INDEX;
  end;

  ExpectedQueue: record
    count: EXPECT_COUNT;
    entry: array [0..EXPECT_DEPTH - 1] of ExpectedPacket;
  end;

var
  reads_left: 0..READ_BUDGET;
  readbacks_left: 0..READBACK_BUDGET;

  -- fetch issue
  issue_busy: boolean;
  issue_qp: QP;
  issue_shape: SHAPE;
  issue_packet: PACKET_INDEX;
  issue_cursor: UNIT;
  issue_head: TAG;
  -- the packet in issue has been picked, so its later fetches drain
  issue_picked: boolean;
  next_sequence: SEQUENCE;

  -- tag state and fetch lists
  tags: array [TAG] of TagState;
  table: array [TAG] of TableEntry;
  lists: array [QP] of ListEntry;
  append_queue: TagQueue;
  pop_queue: TagQueue;

  -- host memory behind the AXI read channel
  host: array [TAG] of HostFetch;

  -- scheduler
  pick_valid: boolean;
  pick: TAG;
  oldest: SEQUENCE;
  done: array [SEQUENCE] of boolean;

  -- drain
  drain_active: boolean;
  drain_tag: TAG;
  drain_shape: SHAPE;
  drain_index: PACKET_INDEX;
  drain_qp: QP;
  drain_sequence: SEQUENCE;
  drain_slot: SLOT_CURSOR;
  drain_reads_left: 0..4;
  drain_beats_left: 0..4;
  drain_host_index: 0..4;
  drain_deferred: boolean;

  -- rotator hold for a continued packet
  rotator_holds: boolean;
  rotator_qp: QP;
  rotator_data: HOST_BEAT;

  -- response stream and credits
  credits: CREDIT;
  credits_out: CREDIT;
  expected: array [QP] of ExpectedQueue;

-- READ shapes in units: address, length, MTU

function shape_address(shape: SHAPE): UNIT;
begin
  switch shape
    case 0: return 0;
    case 1: return 0;
    case 2: return 1;
    case 3: return 2;
    else return 3;
  end;
end;

function shape_length(shape: SHAPE): UNIT;
begin
  switch shape
    case 0: return 0;
    case 1: return 2;
    case 2: return 6;
    case 3: return 4;
    else return 6;
  end;
end;

function shape_mtu(shape: SHAPE): UNIT;
begin
  switch shape
    case 3: return 8;
    else return 4;
  end;
end;

-- Packet geometry, as the interface document defines it

function packet_count(shape: SHAPE): 1..PACKET_LIMIT;
begin
  if shape_length(shape) = 0 then
    return 1;
  end;
  return (shape_length(shape) + shape_mtu(shape) - 1) / shape_mtu(shape);
end;

function packet_first(shape: SHAPE; index: PACKET_INDEX): UNIT;
begin
  return shape_address(shape) + index * shape_mtu(shape);
end;

function packet_end(shape: SHAPE; index: PACKET_INDEX): UNIT;
var limit: UNIT;
begin
  limit := (index + 1) * shape_mtu(shape);
  if limit > shape_length(shape) then
    limit := shape_length(shape);
  end;
  return shape_address(shape) + limit;
end;

function packet_kind(shape: SHAPE; index: PACKET_INDEX): KIND;
begin
  if packet_count(shape) = 1 then
    return ONLY;
  elsif index = 0 then
    return FIRST;
  elsif index = packet_count(shape) - 1 then
    return LAST;
  end;
  return MIDDLE;
end;

function packet_rotation(shape: SHAPE; index: PACKET_INDEX): 0..BEAT_UNITS - 1;
begin
  return packet_first(shape, index) % BEAT_UNITS;
end;

function packet_host_beats(shape: SHAPE; index: PACKET_INDEX): 0..4;
var first: UNIT; last: UNIT;
begin
  first := packet_first(shape, index);
  last := packet_end(shape, index);
  if last = first then
    return 0;
  end;
  return (last - 1) / BEAT_UNITS - first / BEAT_UNITS + 1;
end;

-- response beats of a packet; a zero-length packet sends one
function packet_port_beats(shape: SHAPE; index: PACKET_INDEX): 1..4;
var length: UNIT;
begin
  length := packet_end(shape, index) - packet_first(shape, index);
  if length = 0 then
    return 1;
  end;
  return (length + BEAT_UNITS - 1) / BEAT_UNITS;
end;

function packet_fetches(shape: SHAPE; index: PACKET_INDEX): 1..FETCH_LIMIT;
var first: UNIT; last: UNIT;
begin
  first := packet_first(shape, index);
  last := packet_end(shape, index);
  if last = first then
    return 1;
  end;
  return (last - 1) / FETCH_UNITS - first / FETCH_UNITS + 1;
end;

-- Small queue helpers

procedure push_tag(var queue: TagQueue; tag: TAG; qp: QP);
begin
  assert queue.count < QUEUE_DEPTH "queue overflow";
  queue.entry[queue.count].tag := tag;
  queue.entry[queue.count].qp := qp;
  queue.count := queue.count + 1;
end;

procedure shift_tag(var queue: TagQueue);
begin
  for i: 0..QUEUE_DEPTH - 2 do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure clear_tag(tag: TAG);
begin
  undefine tags[tag];
  undefine table[tag];
  tags[tag].in_use := false;
  tags[tag].list_head := false;
  tags[tag].next_valid := false;
end;

-- Tag state queries

function fetch_complete(tag: TAG): boolean;
begin
  if tags[tag].empty then
    return true;
  end;
  for slot: SLOT do
    if slot >= tags[tag].first_slot & slot <= tags[tag].last_slot
       & !tags[tag].beat_valid[slot] then
      return false;
    end;
  end;
  return true;
end;

function packet_ready(tag: TAG): boolean;
begin
  return tags[tag].in_use & tags[tag].packet_start & tags[tag].list_head
         & tags[tag].issued & tags[tag].pending = 0 & !tags[tag].draining;
end;

-- A packet that may continue the one before it in a shared beat
function may_continue(tag: TAG): boolean;
begin
  return (packet_kind(table[tag].shape, table[tag].packet_index) = MIDDLE
          | packet_kind(table[tag].shape, table[tag].packet_index) = LAST)
         & packet_rotation(table[tag].shape, table[tag].packet_index) != 0;
end;

-- The oldest packet needs all its fetches issued, or its second link,
-- only when it may continue the packet before it
function oldest_startable(tag: TAG): boolean;
begin
  return tags[tag].in_use & tags[tag].packet_start & tags[tag].list_head
         & (tags[tag].issued | tags[tag].next_valid | !may_continue(tag))
         & !tags[tag].draining
         & tags[tag].sequence = oldest & !tags[tag].empty
         & tags[tag].beat_valid[tags[tag].first_slot];
end;

function engine_idle(): boolean;
begin
  return !issue_busy & !drain_active & !pick_valid
         & append_queue.count = 0 & pop_queue.count = 0
         & (forall tag: TAG do !tags[tag].in_use end)
         & (forall qp: QP do expected[qp].count = 0 end);
end;

-- Picking a packet marks every fetch of it as draining.

procedure mark_draining(head: TAG);
begin
  if issue_busy & !isundefined(issue_head) & issue_head = head then
    issue_picked := true;
  end;
  for tag: TAG do
    if tags[tag].in_use then
      if tags[tag].packet_head = head then
        tags[tag].draining := true;
      end;
    end;
  end;
end;

-- Drain packet start, with the header, QP and sequence number from the
-- first fetch's table entry

procedure start_packet(head: TAG);
var shape: SHAPE; index: PACKET_INDEX; qp: QP; continued: boolean;
begin
  shape := table[head].shape;
  index := table[head].packet_index;
  qp := table[head].qp;

  -- check order against the requests
  assert expected[qp].count > 0 "packet sent that was never requested";
  assert expected[qp].entry[0].shape = shape
         & expected[qp].entry[0].packet_index = index
         "packet out of PSN order";

  continued := rotator_holds & rotator_qp = qp
               & (packet_kind(shape, index) = MIDDLE
                  | packet_kind(shape, index) = LAST)
               & packet_rotation(shape, index) != 0;
  rotator_holds := false;
  undefine rotator_qp;

  drain_active := true;
  drain_tag := head;
  drain_shape := shape;
  drain_index := index;
  drain_qp := qp;
  drain_sequence := table[head].sequence;
  if !tags[head].empty then
    drain_slot := tags[head].first_slot;
  end;
  drain_reads_left := packet_host_beats(shape, index);
  drain_beats_left := packet_port_beats(shape, index);
  drain_host_index := 0;
  drain_deferred := false;

  -- reuse the held beat, which must be this packet's first host beat
  if continued then
    assert rotator_data = packet_first(shape, index) / BEAT_UNITS
           "continued packet reuses the wrong host beat";
    drain_slot := drain_slot + 1;
    drain_reads_left := drain_reads_left - 1;
    drain_host_index := 1;

    -- a first fetch of the held beat alone is popped without a read, and
    -- the design moves to the next fetch at the start
    drain_deferred := tags[head].first_slot = tags[head].last_slot;
    assert !drain_deferred | tags[head].next_valid
           "continued packet starts over a one-beat fetch with no link";
  end;
  undefine rotator_data;
end;

procedure take_credit();
begin
  assert credits > 0 "beat sent without a credit";
  credits := credits - 1;
  credits_out := credits_out + 1;
end;

startstate "reset"
begin
  reads_left := READ_BUDGET;
  readbacks_left := READBACK_BUDGET;
  issue_busy := false;
  issue_picked := false;
  next_sequence := 0;
  for tag: TAG do
    clear_tag(tag);
    host[tag].busy := false;
  end;
  for qp: QP do
    lists[qp].valid := false;
    expected[qp].count := 0;
  end;
  append_queue.count := 0;
  pop_queue.count := 0;
  pick_valid := false;
  oldest := 0;
  for sequence: SEQUENCE do
    done[sequence] := false;
  end;
  drain_active := false;
  rotator_holds := false;
  credits := CREDIT_LIMIT;
  credits_out := 0;
end;

-- Requester sends a READ

ruleset qp: QP; shape: SHAPE do
  rule "request READ"
    reads_left > 0 & !issue_busy
    & expected[qp].count + packet_count(shape) <= EXPECT_DEPTH
  ==>
  begin
    reads_left := reads_left - 1;
    issue_busy := true;
    issue_qp := qp;
    issue_shape := shape;
    issue_packet := 0;
    issue_cursor := packet_first(shape, 0);
    for index: PACKET_INDEX do
      if index < packet_count(shape) then
        expected[qp].entry[expected[qp].count].shape := shape;
        expected[qp].entry[expected[qp].count].packet_index := index;
        expected[qp].count := expected[qp].count + 1;
      end;
    end;
  end;
end;

-- Fetch issue allocates a tag, sends AR and queues the append. A
-- packet's first fetch waits while the done map is full, because a
-- sequence number must not be reused before the oldest pointer passes it.

ruleset tag: TAG do
  rule "issue fetch"
    issue_busy & !tags[tag].in_use & append_queue.count < QUEUE_DEPTH
    & (issue_cursor = packet_first(issue_shape, issue_packet)
       -> (next_sequence + 1) % SEQUENCE_COUNT != oldest)
  ==>
  var first: UNIT; last: UNIT; fetch_end: UNIT; packet_first_fetch: boolean;
  begin
    first := packet_first(issue_shape, issue_packet);
    last := packet_end(issue_shape, issue_packet);
    packet_first_fetch := issue_cursor = first;

    -- cut at the next fetch block
    fetch_end := (issue_cursor / FETCH_UNITS + 1) * FETCH_UNITS;
    if fetch_end > last then
      fetch_end := last;
    end;

    clear_tag(tag);
    tags[tag].in_use := true;
    tags[tag].request_qp := issue_qp;
    tags[tag].empty := last = first;
    tags[tag].beat_count := 0;
    for slot: SLOT do
      tags[tag].beat_valid[slot] := false;
    end;
    tags[tag].packet_start := packet_first_fetch;
    tags[tag].packet_end := fetch_end = last;
    tags[tag].complete_seen := false;
    tags[tag].draining := !packet_first_fetch & issue_picked;

    -- packet fields live on the first fetch
    if packet_first_fetch then
      issue_head := tag;
      issue_picked := false;
      tags[tag].pending := packet_fetches(issue_shape, issue_packet);
      tags[tag].issued := false;
      tags[tag].sequence := next_sequence;
      table[tag].qp := issue_qp;
      table[tag].sequence := next_sequence;
      table[tag].shape := issue_shape;
      table[tag].packet_index := issue_packet;
      assert !done[next_sequence] & (next_sequence + 1) % SEQUENCE_COUNT != oldest
             "sequence numbers wrap";
      next_sequence := (next_sequence + 1) % SEQUENCE_COUNT;
    end;
    tags[tag].packet_head := issue_head;

    -- send the AR, unless the READ has no bytes
    if last != first then
      tags[tag].first_slot := (issue_cursor / BEAT_UNITS) % SLOT_COUNT;
      tags[tag].last_slot := ((fetch_end - 1) / BEAT_UNITS) % SLOT_COUNT;
      assert !host[tag].busy "tag reused while its fetch is outstanding";
      host[tag].busy := true;
      host[tag].next_beat := issue_cursor / BEAT_UNITS;
      host[tag].remaining := tags[tag].last_slot - tags[tag].first_slot + 1;
    end;

    push_tag(append_queue, tag, issue_qp);

    -- step to the next fetch, packet or READ
    if fetch_end != last then
      issue_cursor := fetch_end;
    elsif issue_packet + 1 < packet_count(issue_shape) then
      issue_packet := issue_packet + 1;
      issue_cursor := packet_first(issue_shape, issue_packet);
    else
      issue_busy := false;
      undefine issue_qp;
      undefine issue_shape;
      undefine issue_packet;
      undefine issue_cursor;
      undefine issue_head;
    end;
  end;
end;

-- Host returns the next beat of a fetch, in address order per tag

ruleset tag: TAG do
  rule "R beat"
    host[tag].busy
  ==>
  var slot: SLOT;
  begin
    assert tags[tag].in_use & !tags[tag].empty
           & tags[tag].beat_count <= tags[tag].last_slot - tags[tag].first_slot
           "R beat that no fetch expects";
    slot := tags[tag].first_slot + tags[tag].beat_count;
    tags[tag].data[slot] := host[tag].next_beat;
    tags[tag].beat_valid[slot] := true;
    tags[tag].beat_count := tags[tag].beat_count + 1;

    host[tag].remaining := host[tag].remaining - 1;
    if host[tag].remaining = 0 then
      host[tag].busy := false;
      undefine host[tag].next_beat;
      undefine host[tag].remaining;
    else
      host[tag].next_beat := host[tag].next_beat + 1;
    end;
  end;
end;

-- Completion count. A draining fetch is marked seen without touching
-- pending, because its packet head may already be freed and reused.

ruleset tag: TAG do
  rule "count completion"
    tags[tag].in_use & !tags[tag].complete_seen & fetch_complete(tag)
  ==>
  var head: TAG;
  begin
    tags[tag].complete_seen := true;
    if !tags[tag].draining then
      head := tags[tag].packet_head;
      assert tags[head].in_use & tags[head].packet_start
             & tags[head].pending > 0
             "completion counted against a tag that does not head its packet";
      tags[head].pending := tags[head].pending - 1;
    end;
  end;
end;

-- Fetch list unit: append

rule "list append"
  append_queue.count > 0
==>
var tag: TAG; qp: QP; tail: TAG;
begin
  tag := append_queue.entry[0].tag;
  qp := append_queue.entry[0].qp;
  shift_tag(append_queue);
  assert tags[tag].in_use "append of a free tag";
  assert tags[tag].request_qp = qp "append to another QP's list";
  if lists[qp].valid then
    tail := lists[qp].tail;
    assert tags[tail].in_use & !tags[tail].next_valid "append behind a bad tail";
    tags[tail].next := tag;
    tags[tail].next_valid := true;
  else
    tags[tag].list_head := true;
  end;
  lists[qp].valid := true;
  lists[qp].tail := tag;
  -- A packet picked before its last fetch was issued may have freed its
  -- head, which is then not marked.
  if tags[tag].packet_end & !tags[tag].draining then
    tags[tags[tag].packet_head].issued := true;
  end;
end;

-- Fetch list unit: pop, then free the tag. Freeing clears list_head and
-- next_valid, so a reused tag cannot pass for a list head.

rule "list pop"
  pop_queue.count > 0
==>
var tag: TAG; qp: QP;
begin
  tag := pop_queue.entry[0].tag;
  qp := pop_queue.entry[0].qp;
  shift_tag(pop_queue);
  assert tags[tag].in_use & tags[tag].list_head "pop of a fetch that is not at the head";
  assert tags[tag].request_qp = qp "pop from another QP's list";
  assert lists[qp].valid "pop from an empty list";
  if lists[qp].tail = tag then
    lists[qp].valid := false;
    undefine lists[qp].tail;
  else
    assert tags[tag].next_valid "pop before the link is written";
    tags[tags[tag].next].list_head := true;
  end;
  clear_tag(tag);
end;

-- Scheduler: a resident packet first, else the oldest on its first beat

ruleset head: TAG do
  rule "pick packet"
    !pick_valid
    & (packet_ready(head)
       | (oldest_startable(head)
          & !(exists other: TAG do packet_ready(other) end)))
  ==>
  begin
    pick_valid := true;
    pick := head;
    mark_draining(head);
  end;
end;

rule "drain takes pick"
  !drain_active & pick_valid
==>
begin
  start_packet(pick);
  pick_valid := false;
  undefine pick;
end;

-- Drain reads one beat; only beats that complete a response beat take a credit

rule "drain read"
  drain_active & !tags[drain_tag].empty
  & drain_slot <= tags[drain_tag].last_slot
  & tags[drain_tag].beat_valid[drain_slot]
  & (drain_reads_left > drain_beats_left | credits > 0)
==>
begin
  assert tags[drain_tag].in_use & tags[drain_tag].draining "read of a tag that the drain does not own";
  assert tags[drain_tag].data[drain_slot]
         = packet_first(drain_shape, drain_index) / BEAT_UNITS + drain_host_index
         "drain read the wrong host beat";
  if drain_reads_left <= drain_beats_left then
    take_credit();
    drain_beats_left := drain_beats_left - 1;
  end;
  drain_reads_left := drain_reads_left - 1;
  drain_host_index := drain_host_index + 1;
  rotator_data := tags[drain_tag].data[drain_slot];
  drain_slot := drain_slot + 1;
end;

rule "drain zero-length beat"
  drain_active & tags[drain_tag].empty & drain_beats_left = 1 & credits > 0
==>
begin
  take_credit();
  drain_beats_left := 0;
end;

-- End of a fetch: queue the pop, then follow the link or end the packet

rule "drain fetch end"
  drain_active & pop_queue.count < QUEUE_DEPTH
  & (tags[drain_tag].packet_end | tags[drain_tag].next_valid)
  & (tags[drain_tag].empty -> drain_beats_left = 0)
  & (!tags[drain_tag].empty -> drain_slot > tags[drain_tag].last_slot)
==>
var tag: TAG; shape: SHAPE; index: PACKET_INDEX; qp: QP; chain: TAG;
begin
  tag := drain_tag;

  -- A passed-over first fetch is popped with the QP of the packet in
  -- progress, because the design keeps no QP of its own for it.
  qp := drain_qp;
  if drain_deferred then
    assert tags[tag].request_qp = qp & tags[tag].packet_start
           "deferred pop carries another packet's QP";
    drain_deferred := false;
  end;
  push_tag(pop_queue, tag, qp);

  if !tags[tag].packet_end then
    assert tags[tag].next_valid "drain follows a link that is not written";
    drain_tag := tags[tag].next;
    drain_slot := tags[drain_tag].first_slot;
  else
    shape := drain_shape;
    index := drain_index;
    assert drain_reads_left = 0 & drain_beats_left = 0
           & drain_host_index = packet_host_beats(shape, index)
           "packet ended with bytes missing";

    -- retire the expected packet
    for i: 0..EXPECT_DEPTH - 2 do
      if i + 1 < expected[qp].count then
        expected[qp].entry[i] := expected[qp].entry[i + 1];
      end;
    end;
    expected[qp].count := expected[qp].count - 1;
    undefine expected[qp].entry[expected[qp].count];

    -- mark it drained and move the oldest pointer
    done[drain_sequence] := true;
    while done[oldest] do
      done[oldest] := false;
      oldest := (oldest + 1) % SEQUENCE_COUNT;
    end;

    -- the rotator keeps the last beat for a continuing packet
    rotator_holds := (packet_kind(shape, index) = FIRST
                      | packet_kind(shape, index) = MIDDLE)
                     & packet_rotation(shape, index) != 0;
    if rotator_holds then
      rotator_qp := qp;
    else
      undefine rotator_data;
    end;

    drain_active := false;
    undefine drain_tag;
    undefine drain_shape;
    undefine drain_index;
    undefine drain_qp;
    undefine drain_sequence;
    undefine drain_slot;
    undefine drain_reads_left;
    undefine drain_beats_left;
    undefine drain_host_index;
    undefine drain_deferred;

    -- take the next pick, or chain the same QP's next packet
    if pick_valid then
      start_packet(pick);
      pick_valid := false;
      undefine pick;
    elsif tags[tag].next_valid then
      chain := tags[tag].next;
      if tags[chain].in_use & tags[chain].packet_start & tags[chain].issued
         & tags[chain].pending = 0 & !tags[chain].draining then
        mark_draining(chain);
        start_packet(chain);
      end;
    end;
  end;
end;

-- Read-back beat between packets

rule "send read-back"
  !drain_active & readbacks_left > 0 & credits > 0
==>
begin
  readbacks_left := readbacks_left - 1;
  take_credit();
  rotator_holds := false;
  undefine rotator_qp;
  undefine rotator_data;
end;

-- Transmit builder returns a credit

rule "return credit"
  credits_out > 0
==>
begin
  assert credits < CREDIT_LIMIT "credit returned beyond the limit";
  credits_out := credits_out - 1;
  credits := credits + 1;
end;

rule "idle"
  engine_idle()
==>
begin
end;

-- Properties

invariant "credits are conserved"
  credits + credits_out = CREDIT_LIMIT;

invariant "a busy host fetch belongs to a tag in use"
  forall tag: TAG do
    host[tag].busy -> tags[tag].in_use
  end;

liveness "every READ is answered"
  engine_idle();
