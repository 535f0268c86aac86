const
  FLOW_COUNT: 2;
  DESCRIPTOR_COUNT: 3;
  TRACKER_ENTRIES: 2;
  COUNT_LIMIT: 2;
  LENGTH_COUNT: 2;

  -- a returned tail ends the manager's list for that flow
  FORGET_FREED_TAIL: true;

  -- a descriptor sent with fetch_follows waits for its fetch
  WAIT_FOR_FETCH: true;

type
  Flow: 0..FLOW_COUNT-1;
  Descriptor: scalarset(DESCRIPTOR_COUNT);
  Length: scalarset(LENGTH_COUNT);
  Count: 0..COUNT_LIMIT;

  Holding: enum { Free, Queued, Owed };
  Release: enum { NoRelease, ReleaseNow, ReleaseAfterFetch };

  EnqueueMessage: record
    flow: Flow;
    address: Descriptor;
    length: Length;
  end;

  DequeueMessage: record
    flow: Flow;
    address: Descriptor;
    length: Length;
    fetch_follows: boolean;
  end;

  -- the flow rides along for the checks only
  FetchRequest: record
    address: Descriptor;
    flow: Flow;
  end;

  FetchResponse: record
    next: Descriptor;
    length: Length;
    address: Descriptor;
  end;

  EnqueueChannel: record
    count: 0..DESCRIPTOR_COUNT;
    message: array [0..DESCRIPTOR_COUNT-1] of EnqueueMessage;
  end;

  DequeueChannel: record
    count: 0..DESCRIPTOR_COUNT;
    message: array [0..DESCRIPTOR_COUNT-1] of DequeueMessage;
  end;

  RequestChannel: record
    count: 0..TRACKER_ENTRIES;
    message: array [0..TRACKER_ENTRIES-1] of FetchRequest;
  end;

  ResponseChannel: record
    count: 0..TRACKER_ENTRIES;
    message: array [0..TRACKER_ENTRIES-1] of FetchResponse;
  end;

  QueueWord: record
    head: Descriptor;
    tail: Descriptor;
    length: Length;
    count: Count;
    head_tag: boolean;
  end;

  TrackerEntry: record
    flow: Flow;
    address: Descriptor;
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
  -- queue manager
  holding: array [Descriptor] of Holding;
  owner: array [Descriptor] of Flow;
  packet_length: array [Descriptor] of Length;
  answered: array [Descriptor] of boolean;
  manager_tail: array [Flow] of Descriptor;

  -- link memory
  link: array [Descriptor] of LinkEntry;

  -- slice
  queue: array [Flow] of QueueWord;
  hold_tag: array [Flow] of boolean;
  eligible: array [Flow] of boolean;
  tracker: record
    count: 0..TRACKER_ENTRIES;
    entry: array [0..TRACKER_ENTRIES-1] of TrackerEntry;
  end;

  -- channels
  enqueue_channel: EnqueueChannel;
  dequeue_channel: DequeueChannel;
  request_channel: RequestChannel;
  response_channel: ResponseChannel;
  release: array [Descriptor] of Release;

  -- reference lists, presented by the manager and not yet popped
  expected: array [Flow] of DescriptorList;
  committed: array [Descriptor] of boolean;

procedure push_expected(f: Flow; d: Descriptor);
begin
  expected[f].address[expected[f].count] := d;
  expected[f].count := expected[f].count + 1;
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

function waiting_enqueues(f: Flow): 0..DESCRIPTOR_COUNT;
var n: 0..DESCRIPTOR_COUNT;
begin
  n := 0;
  for i := 0 to DESCRIPTOR_COUNT-1 do
    if i < enqueue_channel.count then
      if enqueue_channel.message[i].flow = f then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function fetch_outstanding(f: Flow): boolean;
begin
  return exists i: 0..TRACKER_ENTRIES-1 do
    i < tracker.count & tracker.entry[i].flow = f
  end;
end;

procedure free_descriptor(d: Descriptor);
begin
  if FORGET_FREED_TAIL & !isundefined(manager_tail[owner[d]]) then
    if manager_tail[owner[d]] = d then
      undefine manager_tail[owner[d]];
    end;
  end;
  holding[d] := Free;
  undefine link[d];
  link[d].written := false;
  undefine owner[d];
  undefine packet_length[d];
  undefine answered[d];
  undefine committed[d];
end;

startstate
begin
  for d: Descriptor do
    holding[d] := Free;
    undefine owner[d];
    undefine packet_length[d];
    undefine answered[d];
    undefine committed[d];
    undefine link[d];
    link[d].written := false;
    release[d] := NoRelease;
  end;
  for f: Flow do
    undefine manager_tail[f];
    undefine queue[f];
    queue[f].count := 0;
    queue[f].head_tag := false;
    hold_tag[f] := false;
    eligible[f] := false;
    undefine expected[f];
    expected[f].count := 0;
  end;
  undefine tracker;
  tracker.count := 0;
  undefine enqueue_channel;
  enqueue_channel.count := 0;
  undefine dequeue_channel;
  dequeue_channel.count := 0;
  undefine request_channel;
  request_channel.count := 0;
  undefine response_channel;
  response_channel.count := 0;
end;

-- queue manager: link the previous tail, then present the descriptor
ruleset f: Flow; d: Descriptor; l: Length do
  rule "manager enqueue"
    holding[d] = Free
  ==>
  begin
    holding[d] := Queued;
    owner[d] := f;
    packet_length[d] := l;
    answered[d] := false;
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

    assert enqueue_channel.count < DESCRIPTOR_COUNT "enqueue channel overflow";
    enqueue_channel.message[enqueue_channel.count].flow := f;
    enqueue_channel.message[enqueue_channel.count].address := d;
    enqueue_channel.message[enqueue_channel.count].length := l;
    enqueue_channel.count := enqueue_channel.count + 1;
    push_expected(f, d);
  end;
end;

-- queue manager: a read packet returns its descriptor
ruleset d: Descriptor do
  rule "manager release"
    release[d] != NoRelease
  ==>
  begin
    switch holding[d]
    case Queued:
      if release[d] = ReleaseNow | answered[d] | !WAIT_FOR_FETCH then
        free_descriptor(d);
      else
        holding[d] := Owed;
      end;
    else
      error "release of a descriptor that is not queued";
    end;
    release[d] := NoRelease;
  end;
end;

-- slice: enqueue
rule "slice enqueue"
  enqueue_channel.count > 0
==>
var message: EnqueueMessage;
begin
  message := enqueue_channel.message[0];
  for i := 0 to DESCRIPTOR_COUNT-1 do
    if i + 1 < enqueue_channel.count then
      enqueue_channel.message[i] := enqueue_channel.message[i+1];
    end;
  end;
  enqueue_channel.count := enqueue_channel.count - 1;
  undefine enqueue_channel.message[enqueue_channel.count];

  alias q: queue[message.flow] do
    if holding[message.address] != Queued then
      error "enqueue of a descriptor that the manager does not hold";
    end;
    if q.count = 0 then
      assert expected[message.flow].address[0] = message.address
        "enqueue into an empty queue is not the next packet";
      q.head := message.address;
      q.tail := message.address;
      q.length := message.length;
      q.count := 1;
      q.head_tag := !q.head_tag;
    else
      q.tail := message.address;
      if q.count < COUNT_LIMIT then
        q.count := q.count + 1;
      end;
    end;
  end;
end;

-- slice: a slot credits the flow and commits its head
ruleset f: Flow do
  rule "slice commit"
    queue[f].count > 0 & hold_tag[f] != queue[f].head_tag
  ==>
  begin
    assert !eligible[f] "commit of a flow that is already eligible";
    assert !committed[queue[f].head] "head committed twice";
    committed[queue[f].head] := true;
    hold_tag[f] := queue[f].head_tag;
    eligible[f] := true;
  end;
end;

-- slice: pick, pop and fetch
ruleset f: Flow do
  rule "slice pick"
    eligible[f] & tracker.count < TRACKER_ENTRIES
  ==>
  var fetch_follows: boolean;
  begin
    eligible[f] := false;
    alias q: queue[f] do
      assert q.count > 0 "pick of an empty queue";
      assert !fetch_outstanding(f) "pop while a fetch is outstanding";
      assert committed[q.head] "pick of a head that was not committed";
      assert expected[f].count > 0 & expected[f].address[0] = q.head
        "dequeue out of order";
      pop_expected(f);

      assert dequeue_channel.count < DESCRIPTOR_COUNT "dequeue channel overflow";
      dequeue_channel.message[dequeue_channel.count].flow := f;
      dequeue_channel.message[dequeue_channel.count].address := q.head;
      dequeue_channel.message[dequeue_channel.count].length := q.length;

      fetch_follows := q.head != q.tail;
      if fetch_follows then
        assert expected[f].count > waiting_enqueues(f)
          "fetch_follows set with nothing behind the head";
        tracker.entry[tracker.count].flow := f;
        tracker.entry[tracker.count].address := q.head;
        tracker.count := tracker.count + 1;
        assert request_channel.count < TRACKER_ENTRIES "fetch request channel overflow";
        request_channel.message[request_channel.count].address := q.head;
        request_channel.message[request_channel.count].flow := f;
        request_channel.count := request_channel.count + 1;
        if q.count > 1 then
          q.count := q.count - 1;
        end;
      else
        q.count := 0;
        undefine q.tail;
      end;
      dequeue_channel.message[dequeue_channel.count].fetch_follows := fetch_follows;
      dequeue_channel.count := dequeue_channel.count + 1;

      -- the head address is stale until the response arrives
      undefine q.head;
      undefine q.length;
    end;
  end;
end;

-- link memory: answer fetches in order
rule "link fetch"
  request_channel.count > 0
==>
var request: FetchRequest;
begin
  request := request_channel.message[0];
  for i := 0 to TRACKER_ENTRIES-1 do
    if i + 1 < request_channel.count then
      request_channel.message[i] := request_channel.message[i+1];
    end;
  end;
  request_channel.count := request_channel.count - 1;
  undefine request_channel.message[request_channel.count];

  alias entry: link[request.address] do
    switch holding[request.address]
    case Queued, Owed:
      if !entry.written then
        error "fetch of a link entry that was never written";
      end;
      if entry.flow != request.flow then
        error "fetch returns a link written for another flow";
      end;
    else
      error "fetch of a free descriptor";
    end;

    assert response_channel.count < TRACKER_ENTRIES "fetch response channel overflow";
    response_channel.message[response_channel.count].next := entry.next;
    response_channel.message[response_channel.count].length := entry.length;
    response_channel.message[response_channel.count].address := request.address;
    response_channel.count := response_channel.count + 1;
  end;

  answered[request.address] := true;
  if holding[request.address] = Owed then
    free_descriptor(request.address);
  end;
end;

-- slice: fetch response installs the new head
rule "slice response"
  response_channel.count > 0
==>
var response: FetchResponse;
    entry: TrackerEntry;
begin
  response := response_channel.message[0];
  for i := 0 to TRACKER_ENTRIES-1 do
    if i + 1 < response_channel.count then
      response_channel.message[i] := response_channel.message[i+1];
    end;
  end;
  response_channel.count := response_channel.count - 1;
  undefine response_channel.message[response_channel.count];

  if tracker.count = 0 then
    error "fetch response with no fetch outstanding";
  end;
  entry := tracker.entry[0];
  for i := 0 to TRACKER_ENTRIES-1 do
    if i + 1 < tracker.count then
      tracker.entry[i] := tracker.entry[i+1];
    end;
  end;
  tracker.count := tracker.count - 1;
  undefine tracker.entry[tracker.count];

  assert response.address = entry.address "fetch response out of order";
  alias q: queue[entry.flow] do
    if q.count = 0 then
      error "fetch response for an empty queue";
    end;
    assert expected[entry.flow].count > 0 & expected[entry.flow].address[0] = response.next
      "fetch returned a stale link";
    assert response.length = packet_length[response.next] "fetch returned a stale length";
    q.head := response.next;
    q.length := response.length;
    q.head_tag := !q.head_tag;
  end;
end;

-- packet reader: read and return the descriptor
rule "reader"
  dequeue_channel.count > 0
==>
var message: DequeueMessage;
begin
  message := dequeue_channel.message[0];
  for i := 0 to DESCRIPTOR_COUNT-1 do
    if i + 1 < dequeue_channel.count then
      dequeue_channel.message[i] := dequeue_channel.message[i+1];
    end;
  end;
  dequeue_channel.count := dequeue_channel.count - 1;
  undefine dequeue_channel.message[dequeue_channel.count];

  if holding[message.address] != Queued | release[message.address] != NoRelease then
    error "dequeue of a descriptor that is not queued";
  end;
  assert owner[message.address] = message.flow "dequeue on the wrong flow";
  assert packet_length[message.address] = message.length "dequeue with the wrong length";
  if message.fetch_follows then
    release[message.address] := ReleaseAfterFetch;
  else
    release[message.address] := ReleaseNow;
  end;
end;

-- ownership
invariant "free descriptor is not referenced"
  forall d: Descriptor do
    holding[d] = Free ->
      release[d] = NoRelease &
      (forall f: Flow do
        (forall i: 0..DESCRIPTOR_COUNT-1 do
          i < expected[f].count -> expected[f].address[i] != d
        end) &
        (queue[f].count > 0 -> queue[f].tail != d)
      end) &
      (forall i: 0..DESCRIPTOR_COUNT-1 do
        i < dequeue_channel.count -> dequeue_channel.message[i].address != d
      end)
  end;

-- queue word against the reference
invariant "count is zero exactly when the queue is empty"
  forall f: Flow do
    (queue[f].count = 0) = (expected[f].count = waiting_enqueues(f)) &
    queue[f].count <= expected[f].count - waiting_enqueues(f)
  end;

invariant "tail is the last enqueued descriptor"
  forall f: Flow do
    queue[f].count > 0 ->
      queue[f].tail = expected[f].address[expected[f].count - waiting_enqueues(f) - 1]
  end;

invariant "head is the next descriptor"
  forall f: Flow do
    (queue[f].count > 0 & !fetch_outstanding(f)) ->
      queue[f].head = expected[f].address[0]
  end;

-- every accepted packet can still leave
liveness "queues drain"
  forall d: Descriptor do holding[d] = Free end;
