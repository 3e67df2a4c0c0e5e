-- Fetch issue and drain pipeline, cycle by cycle

const
  QP_COUNT: 2;
  LINE_COUNT: 3;
  TAG_COUNT: 2;
  READ_BUDGET: 2;
  CREDIT_LIMIT: 2;
  QUEUE_DEPTH: 2;
  BUFFER_DEPTH: 2;
  READY_LIMIT: 2;
  SHAPE_COUNT: 5;
  SLOT_COUNT: 2;
  PACKET_LIMIT: 2;
  FETCH_LIMIT: 2;
  EXPECT_DEPTH: 4;
  SEQUENCE_COUNT: 4;

  -- A unit is 16 bytes, so a beat is two units and a fetch block
  -- (256 bytes in the engine) is two beats. Bank is slot.
  BEAT_UNITS: 2;
  FETCH_UNITS: 4;

type
  QP: scalarset(QP_COUNT);
  LINE: 0..LINE_COUNT - 1;
  TAG: 0..TAG_COUNT - 1;
  TAG_CHOICE: 0..TAG_COUNT;
  SHAPE: 0..SHAPE_COUNT - 1;
  UNIT: 0..15;
  HOST_BEAT: 0..7;
  SLOT: 0..SLOT_COUNT - 1;
  SLOT_CURSOR: 0..SLOT_COUNT;
  PACKET_INDEX: 0..PACKET_LIMIT - 1;
  FETCH_TOTAL: 0..FETCH_LIMIT;
  SEQUENCE: 0..SEQUENCE_COUNT - 1;
  CREDIT: 0..CREDIT_LIMIT;
  KIND: enum { FIRST, MIDDLE, LAST, ONLY };
  ISSUE_PHASE: enum { ISSUE_IDLE, ALLOCATE, APPEND };
  LIST_OPERATION: enum { LIST_IDLE, LIST_APPEND, LIST_POP };

  LineState: record
    in_use: boolean;
    empty: boolean;
    first_slot: SLOT;
    last_slot: SLOT;
    beat_count: SLOT_CURSOR;
    beat_valid: array [SLOT] of boolean;
    data: array [SLOT] of HOST_BEAT;
    packet_start: boolean;
    packet_end: boolean;
    packet_head: LINE;
    pending: FETCH_TOTAL;
    issued: boolean;
    sequence: SEQUENCE;
    list_head: boolean;
    next: LINE;
    next_valid: boolean;
    complete_seen: boolean;
    draining: boolean;
    -- checking only
    packet_sequence: SEQUENCE;
    listed: boolean;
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

  BufferEntry: record
    line: LINE;
    slot: SLOT;
    data: HOST_BEAT;
  end;

  WriteBuffer: record
    count: 0..BUFFER_DEPTH;
    entry: array [0..BUFFER_DEPTH - 1] of BufferEntry;
  end;

  ListRequest: record
    line: LINE;
    qp: QP;
  end;

  LineQueue: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH - 1] of ListRequest;
  end;

  ListEntry: record
    valid: boolean;
    tail: LINE;
  end;

  ExpectedPacket: record
    shape: SHAPE;
    packet_index: PACKET_INDEX;
  end;

  ExpectedQueue: record
    count: 0..EXPECT_DEPTH;
    entry: array [0..EXPECT_DEPTH - 1] of ExpectedPacket;
  end;

  ListOrder: record
    count: 0..LINE_COUNT;
    entry: array [0..LINE_COUNT - 1] of LINE;
  end;

  Engine: record
    reads_left: 0..READ_BUDGET;

    -- host behind the AXI read channel, R pin register and rready
    host: array [TAG] of HostFetch;
    r_valid: boolean;
    r_tag: TAG;
    r_data: HOST_BEAT;
    r_ready: boolean;

    -- bank write buffers
    buffer: array [SLOT] of WriteBuffer;

    -- fetch issue
    issue_phase: ISSUE_PHASE;
    issue_qp: QP;
    issue_shape: SHAPE;
    issue_packet: PACKET_INDEX;
    issue_cursor: UNIT;
    issue_head: LINE;
    -- the packet in issue has been picked, so its later fetches drain
    issue_picked: boolean;
    issue_line: LINE;
    issue_beat: HOST_BEAT;
    next_sequence: SEQUENCE;

    -- line allocator look-ahead
    free_valid: boolean;
    free_line: LINE;

    -- tags: allocator look-ahead, and the line of each tag in use
    tag_free_valid: boolean;
    free_tag: TAG;
    tag_in_use: array [TAG] of boolean;
    tag_line: array [TAG] of LINE;
    issue_tag: TAG;

    -- line state registers, u_tag_table and u_qp_lists
    lines: array [LINE] of LineState;
    table: array [LINE] of TableEntry;
    lists: array [QP] of ListEntry;

    -- fetch list unit
    append_queue: LineQueue;
    pop_queue: LineQueue;
    list_operation: LIST_OPERATION;
    list_line: LINE;
    list_qp: QP;
    list_read: ListEntry;
    prefer_pop: boolean;

    -- scheduler: first stage, round-robin pointer and pick register
    ready_seen: array [LINE] of boolean;
    oldest_seen: array [LINE] of boolean;
    round_robin: LINE;
    pick_valid: boolean;
    pick: LINE;
    oldest: SEQUENCE;
    done: array [SEQUENCE] of boolean;

    -- drain
    drain_active: boolean;
    drain_line: LINE;
    drain_slot: SLOT_CURSOR;
    drain_shape: SHAPE;
    drain_index: PACKET_INDEX;
    drain_qp: QP;
    drain_sequence: SEQUENCE;
    drain_reads_left: 0..4;
    drain_beats_left: 0..4;
    drain_host_index: 0..4;

    -- rotator hold for a continued packet
    rotator_holds: boolean;
    rotator_qp: QP;
    rotator_data: HOST_BEAT;

    -- credits: held, registered return, at the transmit builder
    credits: CREDIT;
    credit_return: boolean;
    credits_out: CREDIT;

    -- checking only
    expected: array [QP] of ExpectedQueue;
    order: array [QP] of ListOrder;
  end;

var
  state: Engine;
  now: Engine;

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

-- Queue helpers

procedure push_line(var queue: LineQueue; line: LINE; qp: QP);
begin
  assert queue.count < QUEUE_DEPTH "queue overflow";
  queue.entry[queue.count].line := line;
  queue.entry[queue.count].qp := qp;
  queue.count := queue.count + 1;
end;

procedure shift_line(var queue: LineQueue);
begin
  for i: 0..QUEUE_DEPTH - 2 do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure clear_line(var line_state: LineState);
begin
  undefine line_state;
  line_state.in_use := false;
  line_state.list_head := false;
  line_state.next_valid := false;
  line_state.listed := false;
end;

-- Line state as seen at the start of the cycle

function fetch_complete(line: LINE): boolean;
begin
  if now.lines[line].empty then
    return true;
  end;
  for slot: SLOT do
    if slot >= now.lines[line].first_slot & slot <= now.lines[line].last_slot
       & !now.lines[line].beat_valid[slot] then
      return false;
    end;
  end;
  return true;
end;

function packet_ready(line: LINE): boolean;
begin
  return now.lines[line].in_use & now.lines[line].packet_start
         & now.lines[line].list_head & now.lines[line].issued
         & now.lines[line].pending = 0 & !now.lines[line].draining;
end;

-- A packet that may continue the one before it in a shared beat
function may_continue(line: LINE): boolean;
begin
  return (packet_kind(now.table[line].shape, now.table[line].packet_index) = MIDDLE
          | packet_kind(now.table[line].shape, now.table[line].packet_index) = LAST)
         & packet_rotation(now.table[line].shape, now.table[line].packet_index) != 0;
end;

-- The oldest packet needs all its fetches issued, or its second link,
-- only when it may continue the packet before it
function oldest_startable(line: LINE): boolean;
begin
  return now.lines[line].in_use & now.lines[line].packet_start
         & now.lines[line].list_head
         & (now.lines[line].issued | now.lines[line].next_valid | !may_continue(line))
         & !now.lines[line].draining
         & now.lines[line].sequence = now.oldest & !now.lines[line].empty
         & now.lines[line].beat_valid[now.lines[line].first_slot];
end;

function engine_idle(): boolean;
begin
  return state.issue_phase = ISSUE_IDLE & !state.drain_active & !state.pick_valid
         & state.append_queue.count = 0 & state.pop_queue.count = 0
         & state.list_operation = LIST_IDLE & !state.r_valid
         & (forall line: LINE do !state.lines[line].in_use end)
         & (forall qp: QP do state.expected[qp].count = 0 end);
end;

-- Picking a packet marks every fetch of it as draining, those allocated
-- in this cycle too, and the fetches that fetch issue adds to it later.

procedure mark_draining(head: LINE);
begin
  for line: LINE do
    if state.lines[line].in_use then
      if state.lines[line].packet_head = head then
        state.lines[line].draining := true;
      end;
    end;
  end;
  if state.issue_phase != ISSUE_IDLE & !isundefined(state.issue_head) then
    if state.issue_head = head then
      state.issue_picked := true;
    end;
  end;
end;

-- Drain takes a packet: header, QP and sequence number from the first
-- fetch's tag table entry

procedure start_packet(head: LINE);
var shape: SHAPE; index: PACKET_INDEX; qp: QP; continued: boolean;
begin
  shape := now.table[head].shape;
  index := now.table[head].packet_index;
  qp := now.table[head].qp;

  -- check order against the requests
  assert state.expected[qp].count > 0 "packet sent that was never requested";
  assert state.expected[qp].entry[0].shape = shape
         & state.expected[qp].entry[0].packet_index = index
         "packet out of PSN order";

  continued := state.rotator_holds & state.rotator_qp = qp
               & (packet_kind(shape, index) = MIDDLE
                  | packet_kind(shape, index) = LAST)
               & packet_rotation(shape, index) != 0;

  state.drain_active := true;
  state.drain_line := head;
  state.drain_shape := shape;
  state.drain_index := index;
  state.drain_qp := qp;
  state.drain_sequence := now.table[head].sequence;
  undefine state.drain_slot;
  if !now.lines[head].empty then
    state.drain_slot := now.lines[head].first_slot;
  end;
  state.drain_reads_left := packet_host_beats(shape, index);
  state.drain_beats_left := packet_port_beats(shape, index);
  state.drain_host_index := 0;

  -- reuse the held beat, which must be this packet's first host beat
  if continued then
    assert state.rotator_data = packet_first(shape, index) / BEAT_UNITS
           "continued packet reuses the wrong host beat";
    state.drain_slot := state.drain_slot + 1;
    state.drain_reads_left := state.drain_reads_left - 1;
    state.drain_host_index := 1;
  end;
  state.rotator_holds := false;
  undefine state.rotator_qp;
  undefine state.rotator_data;
end;

-- One clock cycle. Every unit reads the registers as they were at the
-- start of the cycle (now) and writes the next values (state).

procedure clock(host_choice: TAG_CHOICE; credit_pin: boolean);
var
  drain_bank: 0..SLOT_COUNT;
  line: LINE;
  head: LINE;
  slot: SLOT;
  qp: QP;
  counted: boolean;
  first: UNIT;
  last: UNIT;
  fetch_end: UNIT;
  candidate: LINE;
  found: boolean;
  read_now: boolean;
  fetch_done: boolean;
  skipped_head: boolean;
  chain: LINE;
  shape: SHAPE;
  index: PACKET_INDEX;
  entry: BufferEntry;
  tag: TAG;
begin
  now := state;

  -- Host: a beat on the R pins, taken while rready is high
  state.r_valid := false;
  undefine state.r_tag;
  undefine state.r_data;
  if host_choice < TAG_COUNT then
    tag := host_choice;
    state.r_valid := true;
    state.r_tag := tag;
    state.r_data := now.host[tag].next_beat;
    state.host[tag].remaining := now.host[tag].remaining - 1;
    if state.host[tag].remaining = 0 then
      state.host[tag].busy := false;
      undefine state.host[tag].next_beat;
      undefine state.host[tag].remaining;
    else
      state.host[tag].next_beat := now.host[tag].next_beat + 1;
    end;
  end;

  -- Transmit builder: a credit on rsp_credit, registered
  state.credit_return := credit_pin;
  if credit_pin then
    state.credits_out := now.credits_out - 1;
  end;

  -- Drain: it claims its bank only in a cycle in which it reads, since
  -- a drain that waits on a beat would block the write of that beat. It
  -- reads a bank only with one beat or none buffered, which the buffer
  -- model proves of the engine's back-off.
  drain_bank := SLOT_COUNT;
  read_now := false;
  if now.drain_active then
    line := now.drain_line;
    if !now.lines[line].empty then
      if now.drain_slot <= now.lines[line].last_slot then
        -- the last beat of a fetch waits for the link to the next one
        if now.lines[line].beat_valid[now.drain_slot]
           & (now.drain_slot != now.lines[line].last_slot
              | now.lines[line].packet_end | now.lines[line].next_valid)
           & now.buffer[now.drain_slot].count <= 1
           & (now.drain_reads_left > now.drain_beats_left | now.credits > 0) then
          read_now := true;
          drain_bank := now.drain_slot;
        end;
      end;
    end;
  end;

  -- Banks: write one buffered beat where the drain does not read
  for bank: SLOT do
    if bank != drain_bank & now.buffer[bank].count > 0 then
      entry := now.buffer[bank].entry[0];
      assert now.lines[entry.line].in_use "fill writes a freed line";
      state.lines[entry.line].data[entry.slot] := entry.data;
      state.lines[entry.line].beat_valid[entry.slot] := true;
      for i: 0..BUFFER_DEPTH - 2 do
        if i + 1 < now.buffer[bank].count then
          state.buffer[bank].entry[i] := now.buffer[bank].entry[i + 1];
        end;
      end;
      state.buffer[bank].count := now.buffer[bank].count - 1;
      undefine state.buffer[bank].entry[state.buffer[bank].count];
    end;
  end;

  -- Fill: R register to its bank's write buffer, through the tag's line.
  -- The last beat of a fetch frees its tag.
  if now.r_valid then
    tag := now.r_tag;
    assert now.tag_in_use[tag] "R beat on a free tag";
    line := now.tag_line[tag];
    assert now.lines[line].in_use & !now.lines[line].empty
           & now.lines[line].beat_count <= now.lines[line].last_slot - now.lines[line].first_slot
           "R beat that no fetch expects";
    slot := now.lines[line].first_slot + now.lines[line].beat_count;
    state.lines[line].beat_count := now.lines[line].beat_count + 1;
    if now.lines[line].beat_count = now.lines[line].last_slot - now.lines[line].first_slot then
      state.tag_in_use[tag] := false;
      undefine state.tag_line[tag];
    end;
    assert state.buffer[slot].count < BUFFER_DEPTH "R beat lost at a full write buffer";
    state.buffer[slot].entry[state.buffer[slot].count].line := line;
    state.buffer[slot].entry[state.buffer[slot].count].slot := slot;
    state.buffer[slot].entry[state.buffer[slot].count].data := now.r_data;
    state.buffer[slot].count := state.buffer[slot].count + 1;
  end;

  -- rready falls after a handshake in which a bank would hold more than
  -- two beats
  state.r_ready := true;
  for bank: SLOT do
    if state.r_valid & state.buffer[bank].count > READY_LIMIT then
      state.r_ready := false;
    end;
  end;

  -- Completion count: one a cycle, lowest line first. A draining fetch is
  -- marked seen without touching pending, because its packet head may
  -- already be freed and reused.
  counted := false;
  for line: LINE do
    if !counted & now.lines[line].in_use then
      if !now.lines[line].complete_seen & fetch_complete(line) then
        counted := true;
        state.lines[line].complete_seen := true;
        if !now.lines[line].draining then
          head := now.lines[line].packet_head;
          assert now.lines[head].in_use & now.lines[head].packet_start
                 & now.lines[head].sequence = now.lines[line].packet_sequence
                 & now.lines[head].pending > 0
                 "completion counted against another packet";
          state.lines[head].pending := now.lines[head].pending - 1;
        end;
      end;
    end;
  end;

  -- Fetch issue, allocate cycle. A packet's first fetch waits while the
  -- done map is full, because a sequence number must not be reused
  -- before the oldest pointer passes it.
  if now.issue_phase = ALLOCATE then
    first := packet_first(now.issue_shape, now.issue_packet);
    last := packet_end(now.issue_shape, now.issue_packet);
    if now.free_valid & (last != first -> now.tag_free_valid)
       & (now.issue_cursor = first
          -> (now.next_sequence + 1) % SEQUENCE_COUNT != now.oldest) then
      line := now.free_line;
      assert !now.lines[line].in_use "line allocated twice";

      -- a fetch with data also takes a tag, which the fill maps to the line
      if last != first then
        tag := now.free_tag;
        assert !now.tag_in_use[tag] "tag allocated twice";
        state.tag_in_use[tag] := true;
        state.tag_line[tag] := line;
        state.issue_tag := tag;
      end;
      fetch_end := (now.issue_cursor / FETCH_UNITS + 1) * FETCH_UNITS;
      if fetch_end > last then
        fetch_end := last;
      end;

      clear_line(state.lines[line]);
      state.lines[line].in_use := true;
      state.lines[line].request_qp := now.issue_qp;
      state.lines[line].empty := last = first;
      if last != first then
        state.lines[line].first_slot := (now.issue_cursor / BEAT_UNITS) % SLOT_COUNT;
        state.lines[line].last_slot := ((fetch_end - 1) / BEAT_UNITS) % SLOT_COUNT;
      end;
      state.lines[line].beat_count := 0;
      for slot: SLOT do
        state.lines[line].beat_valid[slot] := false;
      end;
      state.lines[line].packet_start := now.issue_cursor = first;
      state.lines[line].packet_end := fetch_end = last;
      state.lines[line].complete_seen := false;
      state.lines[line].draining := now.issue_cursor != first & now.issue_picked;

      -- packet fields live on the first fetch
      if now.issue_cursor = first then
        state.issue_head := line;
        state.issue_picked := false;
        state.lines[line].packet_head := line;
        state.lines[line].pending := packet_fetches(now.issue_shape, now.issue_packet);
        state.lines[line].issued := false;
        state.lines[line].sequence := now.next_sequence;
        state.table[line].qp := now.issue_qp;
        state.table[line].sequence := now.next_sequence;
        state.table[line].shape := now.issue_shape;
        state.table[line].packet_index := now.issue_packet;
        state.lines[line].packet_sequence := now.next_sequence;
        state.next_sequence := (now.next_sequence + 1) % SEQUENCE_COUNT;
      else
        state.lines[line].packet_head := now.issue_head;
        state.lines[line].packet_sequence := now.lines[now.issue_head].sequence;
      end;

      state.issue_line := line;
      state.issue_beat := now.issue_cursor / BEAT_UNITS;
      state.issue_phase := APPEND;
      state.issue_cursor := fetch_end;
    end;
  end;

  -- Fetch issue, append cycle: queue the append and send the AR
  if now.issue_phase = APPEND & now.append_queue.count < QUEUE_DEPTH then
    line := now.issue_line;
    push_line(state.append_queue, line, now.issue_qp);
    if !now.lines[line].empty then
      tag := now.issue_tag;
      assert !now.host[tag].busy "tag reused while its fetch is outstanding";
      state.host[tag].busy := true;
      state.host[tag].next_beat := now.issue_beat;
      state.host[tag].remaining := now.lines[line].last_slot - now.lines[line].first_slot + 1;
    end;
    undefine state.issue_line;
    undefine state.issue_tag;
    undefine state.issue_beat;

    -- step to the next fetch, packet or READ
    last := packet_end(now.issue_shape, now.issue_packet);
    if now.issue_cursor != last then
      state.issue_phase := ALLOCATE;
    elsif now.issue_packet + 1 < packet_count(now.issue_shape) then
      state.issue_phase := ALLOCATE;
      state.issue_packet := now.issue_packet + 1;
      state.issue_cursor := packet_first(now.issue_shape, now.issue_packet + 1);
    else
      state.issue_phase := ISSUE_IDLE;
      undefine state.issue_qp;
      undefine state.issue_shape;
      undefine state.issue_packet;
      undefine state.issue_cursor;
      undefine state.issue_head;
    end;
  end;

  -- Scheduler, first stage
  for line: LINE do
    state.ready_seen[line] := packet_ready(line);
    state.oldest_seen[line] := oldest_startable(line);
  end;

  -- Scheduler, second stage: round-robin over resident packets, else the
  -- oldest on its first beat. It drops a line picked since the first stage.
  if !now.pick_valid then
    found := false;
    for step: 1..LINE_COUNT do
      candidate := (now.round_robin + step) % LINE_COUNT;
      if !found & now.ready_seen[candidate] & !now.lines[candidate].draining then
        found := true;
        head := candidate;
      end;
    end;
    if !found then
      for line: LINE do
        if !found & now.oldest_seen[line] & !now.lines[line].draining then
          found := true;
          head := line;
        end;
      end;
    end;
    if found then
      state.pick_valid := true;
      state.pick := head;
      state.round_robin := head;
      mark_draining(head);
    end;
  end;

  -- Drain: read a beat; only beats that complete a response beat take a credit
  state.credits := now.credits + (now.credit_return ? 1 : 0);
  if now.drain_active then
    line := now.drain_line;
    fetch_done := false;
    skipped_head := false;
    if now.lines[line].empty then
      if now.drain_beats_left = 1 & now.credits > 0 then
        state.credits := state.credits - 1;
        state.credits_out := state.credits_out + 1;
        state.drain_beats_left := 0;
        fetch_done := true;
      elsif now.drain_beats_left = 0 then
        fetch_done := true;
      end;
    elsif read_now then
      slot := now.drain_slot;
      assert now.lines[line].in_use & now.lines[line].draining
             "read of a line that the drain does not own";
      assert !isundefined(now.lines[line].data[slot])
             "beat read before it is written to its bank";
      assert now.lines[line].data[slot]
             = packet_first(now.drain_shape, now.drain_index) / BEAT_UNITS
               + now.drain_host_index
             "drain read the wrong host beat";
      if now.drain_reads_left <= now.drain_beats_left then
        state.credits := state.credits - 1;
        state.credits_out := state.credits_out + 1;
        state.drain_beats_left := now.drain_beats_left - 1;
      end;
      state.drain_reads_left := now.drain_reads_left - 1;
      state.drain_host_index := now.drain_host_index + 1;
      state.rotator_data := now.lines[line].data[slot];
      state.drain_slot := slot + 1;
      fetch_done := slot = now.lines[line].last_slot;
    else
      fetch_done := now.drain_slot > now.lines[line].last_slot;
      skipped_head := fetch_done;
    end;

    -- end of a fetch: queue the pop, then follow the link or end the packet
    if fetch_done & now.pop_queue.count < QUEUE_DEPTH then
      -- A passed-over first fetch is popped with the QP of the packet in
      -- progress, because the design keeps no QP of its own for it.
      qp := now.drain_qp;
      if skipped_head then
        assert now.lines[line].request_qp = qp & now.lines[line].packet_start
               "deferred pop carries another packet's QP";
      end;
      push_line(state.pop_queue, line, qp);
      if !now.lines[line].packet_end then
        assert now.lines[line].next_valid "drain follows a link that is not written";
        state.drain_line := now.lines[line].next;
        undefine state.drain_slot;
        if !now.lines[now.lines[line].next].empty then
          state.drain_slot := now.lines[now.lines[line].next].first_slot;
        end;
      else
        shape := now.drain_shape;
        index := now.drain_index;
        assert state.drain_reads_left = 0 & state.drain_beats_left = 0
               & state.drain_host_index = packet_host_beats(shape, index)
               "packet ended with bytes missing";

        -- retire the expected packet and mark it drained
        for i: 0..EXPECT_DEPTH - 2 do
          if i + 1 < state.expected[qp].count then
            state.expected[qp].entry[i] := state.expected[qp].entry[i + 1];
          end;
        end;
        state.expected[qp].count := state.expected[qp].count - 1;
        undefine state.expected[qp].entry[state.expected[qp].count];
        state.done[now.drain_sequence] := true;

        -- the rotator keeps the last beat for a continuing packet
        state.rotator_holds := (packet_kind(shape, index) = FIRST
                                | packet_kind(shape, index) = MIDDLE)
                               & packet_rotation(shape, index) != 0;
        if state.rotator_holds then
          state.rotator_qp := qp;
        else
          undefine state.rotator_data;
        end;

        state.drain_active := false;
        undefine state.drain_line;
        undefine state.drain_slot;
        undefine state.drain_shape;
        undefine state.drain_index;
        undefine state.drain_qp;
        undefine state.drain_sequence;
        undefine state.drain_reads_left;
        undefine state.drain_beats_left;
        undefine state.drain_host_index;

        -- take the next pick, or chain the same QP's next packet
        if now.pick_valid then
          start_packet(now.pick);
          state.pick_valid := false;
          undefine state.pick;
        elsif now.lines[line].next_valid then
          chain := now.lines[line].next;
          if now.lines[chain].in_use & now.lines[chain].packet_start
             & now.lines[chain].issued & now.lines[chain].pending = 0
             & !now.lines[chain].draining then
            mark_draining(chain);
            start_packet(chain);
          end;
        end;
      end;
    end;
  elsif now.pick_valid then
    start_packet(now.pick);
    state.pick_valid := false;
    undefine state.pick;
  end;

  -- Oldest pointer moves past one drained packet a cycle
  if now.done[now.oldest] then
    state.done[now.oldest] := false;
    state.oldest := (now.oldest + 1) % SEQUENCE_COUNT;
  end;

  -- Fetch list unit: start an operation with a read of u_qp_lists
  if now.list_operation = LIST_IDLE then
    if now.pop_queue.count > 0 & (now.prefer_pop | now.append_queue.count = 0) then
      line := now.pop_queue.entry[0].line;
      qp := now.pop_queue.entry[0].qp;
      state.list_operation := LIST_POP;
      state.prefer_pop := false;
      shift_line(state.pop_queue);
    elsif now.append_queue.count > 0 then
      line := now.append_queue.entry[0].line;
      qp := now.append_queue.entry[0].qp;
      state.list_operation := LIST_APPEND;
      state.prefer_pop := true;
      shift_line(state.append_queue);
    end;
    if state.list_operation != LIST_IDLE then
      state.list_line := line;
      state.list_qp := qp;
      state.list_read := now.lists[qp];
    end;
  else
    -- write cycle
    line := now.list_line;
    qp := now.list_qp;
    assert now.lines[line].in_use "list operation on a free line";
    if now.list_operation = LIST_APPEND then
      if now.list_read.valid then
        state.lines[now.list_read.tail].next := line;
        state.lines[now.list_read.tail].next_valid := true;
      else
        state.lines[line].list_head := true;
      end;
      state.lists[qp].valid := true;
      state.lists[qp].tail := line;
      -- A packet picked before its last fetch was issued may have freed
      -- its head, which is then not marked.
      if now.lines[line].packet_end & !now.lines[line].draining then
        state.lines[now.lines[line].packet_head].issued := true;
      end;
      state.lines[line].listed := true;
      state.order[qp].entry[state.order[qp].count] := line;
      state.order[qp].count := state.order[qp].count + 1;
    else
      assert now.list_read.valid & now.lines[line].list_head
             "pop of a fetch that is not at the head";
      assert state.order[qp].entry[0] = line "pop out of list order";
      for i: 0..LINE_COUNT - 2 do
        if i + 1 < state.order[qp].count then
          state.order[qp].entry[i] := state.order[qp].entry[i + 1];
        end;
      end;
      state.order[qp].count := state.order[qp].count - 1;
      undefine state.order[qp].entry[state.order[qp].count];
      if now.list_read.tail = line then
        state.lists[qp].valid := false;
        undefine state.lists[qp].tail;
      else
        state.lines[now.lines[line].next].list_head := true;
      end;

      -- Free the line. Freeing clears list_head and next_valid, so a
      -- reused line cannot pass for a list head.
      for bank: SLOT do
        for i: 0..BUFFER_DEPTH - 1 do
          if i < state.buffer[bank].count then
            assert state.buffer[bank].entry[i].line != line "line freed with a beat still buffered";
          end;
        end;
      end;
      assert forall tag: TAG do !(state.tag_in_use[tag] & state.tag_line[tag] = line) end
             "line freed while its fetch is outstanding";
      clear_line(state.lines[line]);
      undefine state.table[line];
    end;
    state.list_operation := LIST_IDLE;
    undefine state.list_line;
    undefine state.list_qp;
    undefine state.list_read;
  end;

  -- Allocator look-aheads from the next free vectors
  state.free_valid := false;
  undefine state.free_line;
  for line: LINE do
    if !state.free_valid & !state.lines[line].in_use then
      state.free_valid := true;
      state.free_line := line;
    end;
  end;
  state.tag_free_valid := false;
  undefine state.free_tag;
  for tag: TAG do
    if !state.tag_free_valid & !state.tag_in_use[tag] then
      state.tag_free_valid := true;
      state.free_tag := tag;
    end;
  end;

  undefine now;
end;

startstate "reset"
begin
  undefine state;
  undefine now;
  state.reads_left := READ_BUDGET;
  for tag: TAG do
    state.host[tag].busy := false;
    state.tag_in_use[tag] := false;
  end;
  state.tag_free_valid := true;
  state.free_tag := 0;
  for line: LINE do
    clear_line(state.lines[line]);
    state.ready_seen[line] := false;
    state.oldest_seen[line] := false;
  end;
  state.r_valid := false;
  state.r_ready := true;
  for bank: SLOT do
    state.buffer[bank].count := 0;
  end;
  state.issue_phase := ISSUE_IDLE;
  state.issue_picked := false;
  state.next_sequence := 0;
  state.free_valid := true;
  state.free_line := 0;
  for qp: QP do
    state.lists[qp].valid := false;
    state.expected[qp].count := 0;
    state.order[qp].count := 0;
  end;
  state.append_queue.count := 0;
  state.pop_queue.count := 0;
  state.list_operation := LIST_IDLE;
  state.prefer_pop := false;
  state.round_robin := LINE_COUNT - 1;
  state.pick_valid := false;
  state.oldest := 0;
  for sequence: SEQUENCE do
    state.done[sequence] := false;
  end;
  state.drain_active := false;
  state.rotator_holds := false;
  state.credits := CREDIT_LIMIT;
  state.credit_return := false;
  state.credits_out := 0;
end;

-- Each rule is one cycle with one choice of the inputs.

ruleset host_choice: TAG_CHOICE; credit_pin: boolean do
  rule "cycle"
    (host_choice < TAG_COUNT -> state.r_ready & state.host[host_choice].busy)
    & (credit_pin -> state.credits_out > 0)
  ==>
  begin
    clock(host_choice, credit_pin);
  end;
end;

ruleset qp: QP; shape: SHAPE; host_choice: TAG_CHOICE; credit_pin: boolean do
  rule "cycle with a READ"
    state.reads_left > 0 & state.issue_phase = ISSUE_IDLE
    & state.expected[qp].count + packet_count(shape) <= EXPECT_DEPTH
    & (host_choice < TAG_COUNT -> state.r_ready & state.host[host_choice].busy)
    & (credit_pin -> state.credits_out > 0)
  ==>
  begin
    clock(host_choice, credit_pin);

    -- intake hands the READ to fetch issue for the next cycle
    state.reads_left := state.reads_left - 1;
    state.issue_phase := ALLOCATE;
    state.issue_qp := qp;
    state.issue_shape := shape;
    state.issue_packet := 0;
    state.issue_cursor := packet_first(shape, 0);
    for index: PACKET_INDEX do
      if index < packet_count(shape) then
        state.expected[qp].entry[state.expected[qp].count].shape := shape;
        state.expected[qp].entry[state.expected[qp].count].packet_index := index;
        state.expected[qp].count := state.expected[qp].count + 1;
      end;
    end;
  end;
end;

-- Properties

invariant "credits are conserved"
  state.credits + (state.credit_return ? 1 : 0) + state.credits_out = CREDIT_LIMIT;

invariant "a busy host fetch belongs to a tag in use and its line"
  forall tag: TAG do
    state.host[tag].busy -> state.tag_in_use[tag] & state.lines[state.tag_line[tag]].in_use
  end;

invariant "only a listed fetch heads a list"
  forall line: LINE do
    state.lines[line].list_head -> state.lines[line].listed & state.lines[line].in_use
  end;

-- Head, links and tail reach every listed fetch of the QP once, in
-- append order.
invariant "fetch lists are intact"
  forall qp: QP do
    (state.lists[qp].valid = (state.order[qp].count > 0))
    & (state.order[qp].count > 0 ->
       state.lines[state.order[qp].entry[0]].list_head
       & state.lists[qp].tail = state.order[qp].entry[state.order[qp].count - 1]
       & (forall i: 0..LINE_COUNT - 2 do
            i + 1 < state.order[qp].count ->
              state.lines[state.order[qp].entry[i]].next_valid
              & state.lines[state.order[qp].entry[i]].next = state.order[qp].entry[i + 1]
          end)
       & (forall line: LINE do
            state.lines[line].in_use & state.lines[line].listed & state.lines[line].request_qp = qp
              -> (exists i: 0..LINE_COUNT - 1 do
                    i < state.order[qp].count & state.order[qp].entry[i] = line
                  end)
          end))
  end;

liveness "every READ is answered"
  engine_idle();
