const
  FLOW_COUNT: 2;
  DESCRIPTOR_COUNT: 3;
  TRACKER_ENTRIES: 2;
  COUNT_LIMIT: 2;
  LENGTH_COUNT: 2;
  ENQUEUE_SHARE: 4;

  -- a table read that meets a write on the same edge returns the old word,
  -- so the word written at that edge is forwarded as well
  FORWARD_QUEUE_WRITTEN: true;
  FORWARD_FLOW_WRITTEN: true;

  -- a pop in the read stage may still take a tracker entry
  RESERVE_FOR_POP: true;

type
  Flow: 0..FLOW_COUNT-1;
  Descriptor: scalarset(DESCRIPTOR_COUNT);
  Length: scalarset(LENGTH_COUNT);
  Count: 0..COUNT_LIMIT;

  -- 0 is none, otherwise flow + 1
  FlowChoice: 0..FLOW_COUNT;

  Holding: enum { Free, Queued, Owed };
  Operation: enum { Idle, Enqueue, Pop, Response, Slot };

  QueueWord: record
    head: Descriptor;
    tail: Descriptor;
    length: Length;
    count: Count;
    head_tag: boolean;
  end;

  Stage: record
    operation: Operation;
    flow: Flow;
    address: Descriptor;
    length: Length;
    queue: QueueWord;
    hold_tag: boolean;
  end;

  QueueWrite: record
    valid: boolean;
    flow: Flow;
    word: QueueWord;
  end;

  FlowWrite: record
    valid: boolean;
    flow: Flow;
    hold_tag: boolean;
  end;

  EnqueueMessage: record
    flow: Flow;
    address: Descriptor;
    length: Length;
  end;

  TrackerEntry: record
    flow: Flow;
    address: Descriptor;
    answered: boolean;
    next: Descriptor;
    length: Length;
  end;

  -- written and flow are kept for the checks only
  LinkEntry: record
    next: Descriptor;
    length: Length;
    written: boolean;
    flow: Flow;
  end;

  DescriptorList: record
    count: 0..DESCRIPTOR_COUNT;
    address: array [0..DESCRIPTOR_COUNT-1] of Descriptor;
  end;

var
  -- queue manager and link memory
  holding: array [Descriptor] of Holding;
  owner: array [Descriptor] of Flow;
  packet_length: array [Descriptor] of Length;
  manager_tail: array [Flow] of Descriptor;
  link: array [Descriptor] of LinkEntry;

  -- slice inputs
  enqueue_fifo: record
    count: 0..DESCRIPTOR_COUNT;
    message: array [0..DESCRIPTOR_COUNT-1] of EnqueueMessage;
  end;
  slot_waiting: record
    valid: boolean;
    flow: Flow;
  end;
  enqueue_gap: 0..ENQUEUE_SHARE-1;

  -- tables
  queue_table: array [Flow] of QueueWord;
  flow_table: array [Flow] of boolean;

  -- pipeline
  read_stage: Stage;
  queue_writeback: QueueWrite;
  queue_written: QueueWrite;
  flow_writeback: FlowWrite;
  flow_written: FlowWrite;

  eligible: array [Flow] of boolean;
  tracker: record
    count: 0..TRACKER_ENTRIES;
    entry: array [0..TRACKER_ENTRIES-1] of TrackerEntry;
  end;

  -- reference lists, presented by the manager and not yet popped
  expected: array [Flow] of DescriptorList;
  committed: array [Descriptor] of boolean;

function arbitrate(pick: FlowChoice): Operation;
begin
  if pick > 0 then
    return Pop;
  end;
  if tracker.count > 0 then
    if tracker.entry[0].answered then
      return Response;
    end;
  end;
  if enqueue_fifo.count > 0 & (!slot_waiting.valid | enqueue_gap = ENQUEUE_SHARE-1) then
    return Enqueue;
  end;
  if slot_waiting.valid then
    return Slot;
  end;
  return Idle;
end;

function entries_taken(): 0..TRACKER_ENTRIES+1;
begin
  if RESERVE_FOR_POP & read_stage.operation = Pop then
    return tracker.count + 1;
  end;
  return tracker.count;
end;

function open_fetch(): boolean;
begin
  return exists i: 0..TRACKER_ENTRIES-1 do
    i < tracker.count & !tracker.entry[i].answered
  end;
end;

function cycle_allowed(slot: FlowChoice; pick: FlowChoice; answer: boolean): boolean;
begin
  return
    (pick = 0 | (eligible[pick-1] & entries_taken() < TRACKER_ENTRIES)) &
    (slot = 0 | !slot_waiting.valid | arbitrate(pick) = Slot) &
    (!answer | open_fetch());
end;

function forward_queue(f: Flow; read: QueueWord): QueueWord;
begin
  if queue_writeback.valid then
    if queue_writeback.flow = f then
      return queue_writeback.word;
    end;
  end;
  if FORWARD_QUEUE_WRITTEN & queue_written.valid then
    if queue_written.flow = f then
      return queue_written.word;
    end;
  end;
  return read;
end;

function forward_hold(f: Flow; read: boolean): boolean;
begin
  if flow_writeback.valid then
    if flow_writeback.flow = f then
      return flow_writeback.hold_tag;
    end;
  end;
  if FORWARD_FLOW_WRITTEN & flow_written.valid then
    if flow_written.flow = f then
      return flow_written.hold_tag;
    end;
  end;
  return read;
end;

-- newest queue word of a flow between two edges
function current_word(f: Flow): QueueWord;
begin
  if queue_writeback.valid then
    if queue_writeback.flow = f then
      return queue_writeback.word;
    end;
  end;
  return queue_table[f];
end;

function current_count(f: Flow): Count;
var word: QueueWord;
begin
  word := current_word(f);
  return word.count;
end;

function current_tail(f: Flow): Descriptor;
var word: QueueWord;
begin
  word := current_word(f);
  return word.tail;
end;

function current_head(f: Flow): Descriptor;
var word: QueueWord;
begin
  word := current_word(f);
  return word.head;
end;

-- presented but not yet through the execute stage
function unapplied(f: Flow): 0..DESCRIPTOR_COUNT;
var n: 0..DESCRIPTOR_COUNT;
begin
  n := 0;
  for i := 0 to DESCRIPTOR_COUNT-1 do
    if i < enqueue_fifo.count then
      if enqueue_fifo.message[i].flow = f then
        n := n + 1;
      end;
    end;
  end;
  if read_stage.operation = Enqueue then
    if read_stage.flow = f then
      n := n + 1;
    end;
  end;
  return n;
end;

function fetch_outstanding(f: Flow): boolean;
begin
  return (exists i: 0..TRACKER_ENTRIES-1 do
    i < tracker.count & tracker.entry[i].flow = f
  end) | (read_stage.operation = Response & read_stage.flow = f);
end;

procedure pop_expected(f: Flow);
begin
  for i := 0 to DESCRIPTOR_COUNT-1 do
    if i + 1 < expected[f].count then
      expected[f].address[i] := expected[f].address[i+1];
    end;
  end;
  expected[f].count := expected[f].count - 1;
  undefine expected[f].address[expected[f].count];
end;

-- a returned tail ends the manager's list for that flow
procedure free_descriptor(d: Descriptor);
begin
  if !isundefined(manager_tail[owner[d]]) then
    if manager_tail[owner[d]] = d then
      undefine manager_tail[owner[d]];
    end;
  end;
  holding[d] := Free;
  undefine owner[d];
  undefine packet_length[d];
  undefine committed[d];
  undefine link[d];
  link[d].written := false;
end;

-- queue manager links the previous tail and presents the descriptor
procedure present(f: Flow; d: Descriptor; l: Length);
begin
  holding[d] := Queued;
  owner[d] := f;
  packet_length[d] := l;
  committed[d] := false;
  undefine link[d];
  link[d].written := false;

  if !isundefined(manager_tail[f]) then
    link[manager_tail[f]].next := d;
    link[manager_tail[f]].length := l;
    link[manager_tail[f]].written := true;
    link[manager_tail[f]].flow := f;
  end;
  manager_tail[f] := d;

  assert enqueue_fifo.count < DESCRIPTOR_COUNT "enqueue FIFO overflow";
  enqueue_fifo.message[enqueue_fifo.count].flow := f;
  enqueue_fifo.message[enqueue_fifo.count].address := d;
  enqueue_fifo.message[enqueue_fifo.count].length := l;
  enqueue_fifo.count := enqueue_fifo.count + 1;
  expected[f].address[expected[f].count] := d;
  expected[f].count := expected[f].count + 1;
end;

-- link memory answers the oldest open fetch
procedure answer_fetch();
var
  d: Descriptor;
  done: boolean;
begin
  done := false;
  for i := 0 to TRACKER_ENTRIES-1 do
    if !done & i < tracker.count then
      if !tracker.entry[i].answered then
        done := true;
        d := tracker.entry[i].address;
        if holding[d] = Free then
          error "fetch of a free descriptor";
        end;
        if !link[d].written then
          error "fetch of a link entry that was never written";
        end;
        if link[d].flow != tracker.entry[i].flow then
          error "fetch returns a link written for another flow";
        end;
        tracker.entry[i].answered := true;
        tracker.entry[i].next := link[d].next;
        tracker.entry[i].length := link[d].length;
        if holding[d] = Owed then
          free_descriptor(d);
        end;
      end;
    end;
  end;
end;

-- one core cycle with its slot tick, pick and link answer
procedure clock(slot: FlowChoice; pick: FlowChoice; answer: boolean);
var
  winner: Operation;
  next_stage: Stage;
  word: QueueWord;
  hold: boolean;
  queue_result: QueueWrite;
  flow_result: FlowWrite;
  f: Flow;
begin
  winner := arbitrate(pick);

  if answer then
    answer_fetch();
  end;

  -- execute the operation read last cycle
  undefine queue_result;
  queue_result.valid := false;
  undefine flow_result;
  flow_result.valid := false;
  if read_stage.operation != Idle then
    f := read_stage.flow;
    word := forward_queue(f, read_stage.queue);
  end;

  switch read_stage.operation
  case Enqueue:
    if word.count = 0 then
      assert expected[f].address[0] = read_stage.address
        "enqueue into an empty queue is not the next packet";
      word.head := read_stage.address;
      word.tail := read_stage.address;
      word.length := read_stage.length;
      word.count := 1;
      word.head_tag := !word.head_tag;
    else
      word.tail := read_stage.address;
      if word.count < COUNT_LIMIT then
        word.count := word.count + 1;
      end;
    end;

  case Pop:
    assert word.count > 0 "pick of an empty queue";
    assert !fetch_outstanding(f) "pop while a fetch is outstanding";
    assert committed[word.head] "pick of a head that was not committed";
    assert expected[f].count > 0 & expected[f].address[0] = word.head
      "dequeue out of order";
    if holding[word.head] != Queued then
      error "dequeue of a descriptor that is not queued";
    end;
    assert packet_length[word.head] = word.length "dequeue with the wrong length";
    pop_expected(f);

    -- the reader returns the descriptor at once, or after its fetch
    if word.head != word.tail then
      assert tracker.count < TRACKER_ENTRIES "tracker overflow";
      tracker.entry[tracker.count].flow := f;
      tracker.entry[tracker.count].address := word.head;
      tracker.entry[tracker.count].answered := false;
      tracker.count := tracker.count + 1;
      holding[word.head] := Owed;
      if word.count > 1 then
        word.count := word.count - 1;
      end;
    else
      free_descriptor(word.head);
      word.count := 0;
      undefine word.tail;
    end;
    undefine word.head;
    undefine word.length;

  case Response:
    assert word.count > 0 "fetch response for an empty queue";
    assert expected[f].count > 0 & expected[f].address[0] = read_stage.address
      "fetch returned a stale link";
    assert packet_length[read_stage.address] = read_stage.length
      "fetch returned a stale length";
    word.head := read_stage.address;
    word.length := read_stage.length;
    word.head_tag := !word.head_tag;

  case Slot:
    hold := forward_hold(f, read_stage.hold_tag);
    if word.count > 0 & hold != word.head_tag then
      assert !eligible[f] "commit of a flow that is already eligible";
      assert !committed[word.head] "head committed twice";
      committed[word.head] := true;
      hold := word.head_tag;
      eligible[f] := true;
    end;
    flow_result.valid := true;
    flow_result.flow := f;
    flow_result.hold_tag := hold;

  else
  end;

  if read_stage.operation != Idle & read_stage.operation != Slot then
    queue_result.valid := true;
    queue_result.flow := f;
    queue_result.word := word;
  end;

  -- read port
  undefine next_stage;
  next_stage.operation := winner;
  switch winner
  case Pop:
    next_stage.flow := pick - 1;
    eligible[pick-1] := false;

  case Response:
    next_stage.flow := tracker.entry[0].flow;
    next_stage.address := tracker.entry[0].next;
    next_stage.length := tracker.entry[0].length;
    for i := 0 to TRACKER_ENTRIES-1 do
      if i + 1 < tracker.count then
        tracker.entry[i] := tracker.entry[i+1];
      end;
    end;
    tracker.count := tracker.count - 1;
    undefine tracker.entry[tracker.count];

  case Enqueue:
    next_stage.flow := enqueue_fifo.message[0].flow;
    next_stage.address := enqueue_fifo.message[0].address;
    next_stage.length := enqueue_fifo.message[0].length;
    for i := 0 to DESCRIPTOR_COUNT-1 do
      if i + 1 < enqueue_fifo.count then
        enqueue_fifo.message[i] := enqueue_fifo.message[i+1];
      end;
    end;
    enqueue_fifo.count := enqueue_fifo.count - 1;
    undefine enqueue_fifo.message[enqueue_fifo.count];

  case Slot:
    next_stage.flow := slot_waiting.flow;
    next_stage.hold_tag := flow_table[slot_waiting.flow];
    undefine slot_waiting;
    slot_waiting.valid := false;

  else
  end;

  if winner != Idle then
    next_stage.queue := queue_table[next_stage.flow];
  end;
  if winner = Enqueue then
    enqueue_gap := 0;
  elsif enqueue_gap < ENQUEUE_SHARE-1 then
    enqueue_gap := enqueue_gap + 1;
  end;

  if slot > 0 then
    slot_waiting.valid := true;
    slot_waiting.flow := slot - 1;
  end;

  -- write port, after the read has sampled the tables
  if queue_writeback.valid then
    queue_table[queue_writeback.flow] := queue_writeback.word;
  end;
  if flow_writeback.valid then
    flow_table[flow_writeback.flow] := flow_writeback.hold_tag;
  end;
  if FORWARD_QUEUE_WRITTEN then
    queue_written := queue_writeback;
  end;
  if FORWARD_FLOW_WRITTEN then
    flow_written := flow_writeback;
  end;
  queue_writeback := queue_result;
  flow_writeback := flow_result;
  read_stage := next_stage;
end;

startstate
begin
  for d: Descriptor do
    holding[d] := Free;
    undefine owner[d];
    undefine packet_length[d];
    undefine committed[d];
    undefine link[d];
    link[d].written := false;
  end;
  for f: Flow do
    undefine manager_tail[f];
    undefine queue_table[f];
    queue_table[f].count := 0;
    queue_table[f].head_tag := false;
    flow_table[f] := false;
    eligible[f] := false;
    undefine expected[f];
    expected[f].count := 0;
  end;
  undefine enqueue_fifo;
  enqueue_fifo.count := 0;
  undefine slot_waiting;
  slot_waiting.valid := false;
  enqueue_gap := ENQUEUE_SHARE-1;
  undefine read_stage;
  read_stage.operation := Idle;
  undefine queue_writeback;
  queue_writeback.valid := false;
  undefine queue_written;
  queue_written.valid := false;
  undefine flow_writeback;
  flow_writeback.valid := false;
  undefine flow_written;
  flow_written.valid := false;
  undefine tracker;
  tracker.count := 0;
end;

ruleset slot: FlowChoice; pick: FlowChoice; answer: boolean do
  rule "cycle"
    cycle_allowed(slot, pick, answer)
  ==>
  begin
    clock(slot, pick, answer);
  end;
end;

-- the manager acts after the slice in the same cycle
ruleset f: Flow; d: Descriptor; l: Length; slot: FlowChoice; pick: FlowChoice; answer: boolean do
  rule "cycle with enqueue"
    holding[d] = Free & cycle_allowed(slot, pick, answer)
  ==>
  begin
    clock(slot, pick, answer);
    present(f, d, l);
  end;
end;

-- ownership
invariant "free descriptor is not referenced"
  forall d: Descriptor do
    holding[d] = Free ->
      (forall f: Flow do
        (forall i: 0..DESCRIPTOR_COUNT-1 do
          i < expected[f].count -> expected[f].address[i] != d
        end) &
        (current_count(f) > 0 -> current_tail(f) != d)
      end)
  end;

-- queue word against the reference
invariant "count is zero exactly when the queue is empty"
  forall f: Flow do
    (current_count(f) = 0) = (expected[f].count = unapplied(f)) &
    current_count(f) <= expected[f].count - unapplied(f)
  end;

invariant "tail is the last enqueued descriptor"
  forall f: Flow do
    current_count(f) > 0 ->
      current_tail(f) = expected[f].address[expected[f].count - unapplied(f) - 1]
  end;

invariant "head is the next descriptor"
  forall f: Flow do
    (current_count(f) > 0 & !fetch_outstanding(f)) ->
      current_head(f) = expected[f].address[0]
  end;

-- every accepted packet can still leave
liveness "queues drain"
  forall d: Descriptor do holding[d] = Free end;
