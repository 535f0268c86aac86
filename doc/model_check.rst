Descriptor queue model checking
===============================

Each flow's packets form a linked list in the link memory. The queue manager
writes the links, the slice walks them through its queue table and fetch
tracker with several fetches in flight, and descriptors are reused as soon as
the interface specification (section Link fetch) allows. Two Murphi models in
``formal/`` check this protocol ahead of its RTL, and ``make model`` runs them
with Rumur outside CI. The models use the smallest size at which requests
collide: two flows in one queue-table bank, three descriptors and two tracker
entries. The packet count saturates at 2 instead of 127, so that a flow of
three packets reaches saturation.

Properties
----------

Both models check the same properties. A failed check stops the run with a
trace.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - property
     - check
   * - order
     - every pop takes the oldest descriptor that the queue manager presented
       for its flow and has not yet left, so each packet leaves once and in
       the order of its flow
   * - ownership
     - a descriptor that the queue manager holds as free is on no flow's list
       and in no queue word, and every dequeued or enqueued descriptor is one
       that it holds
   * - data
     - a dequeue carries the length that was enqueued with its descriptor,
       and a fetch returns the link entry written for that descriptor in its
       present use and flow, so the new head is the next descriptor of the
       flow with its length
   * - commit
     - no head is committed twice, a pick pops only a committed head, and a
       pop never meets an outstanding fetch of its flow
   * - queue word
     - the count is 0 exactly when the flow holds no applied packet and never
       exceeds the number it holds, the tail is the last applied descriptor,
       and the head is the oldest one whenever no fetch is outstanding
   * - deadlock
     - the message model reaches no state without an enabled step, and the
       pipeline model no state in which every cycle leaves the state as it
       is. From every reachable state the queues can still drain until the
       queue manager holds every descriptor as free

The drain check is a Rumur liveness property, so it also finds a flow that is
stuck while the other flow keeps moving.

Message model
-------------

``formal/queue_protocol.m`` holds four parties that exchange messages over
channels. A message that its receiver does not expect in its present state is
an error.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - party
     - state
     - messages
   * - queue manager
     - each descriptor free, queued, or read and owed its fetch. Its own tail
       of each flow, whose link entry it writes before it presents the next
       descriptor
     - sends enqueue, receives release
   * - slice
     - queue word of each flow (head, tail, head length, count, head tag),
       hold tag, eligibility bit, tracker FIFO of flow and address. A pick
       waits for a free tracker entry
     - receives enqueue and fetch response, sends dequeue with
       ``fetch_follows`` and fetch request
   * - link memory
     - one entry per descriptor
     - receives fetch requests, answers them in order
   * - packet reader
     - none
     - receives dequeue, sends release with ``fetch_follows``

The unexpected messages are an enqueue of a descriptor that the queue manager
does not hold, a fetch of a free descriptor, of an entry never written since
the descriptor was taken, or of an entry written for another flow, a fetch
response with no fetch outstanding or for an empty queue, and a dequeue or
release of a descriptor that is not queued.

A slot is a step that commits the head whenever the queue is not empty and the
hold tag differs from the head tag. This covers every deficit and burst limit,
which the model leaves out. A pick may be withheld at any time, which covers
port credit. The queue manager writes a link entry within its own step, as the
interface specification requires it to finish the write before it presents
the next descriptor. The model leaves out core reset, link-memory error status,
untracked responses, configuration writes and the frame swap. A core reset
that meets the integration requirement returns every party to its start
state. A reset with fetches outstanding is left to the testbench.

Pipeline model
--------------

``formal/queue_pipeline.m`` follows one queue-table bank of the slice cycle by
cycle, with the queue table, the flow table (hold tag only), the eligibility
bits, the tracker, the slot queue and the enqueue FIFO. One step is one core
cycle. Its inputs are an enqueue from the queue manager, a slot tick, a pick
(withheld when the port is not ready) and an answer from the link memory to
the oldest open fetch.

.. list-table:: Operation read in cycle t
   :header-rows: 1
   :widths: 14 86

   * - cycle
     - action
   * - t
     - the winner of the read port drives the queue table's address, and a
       slot also the flow table's. The read returns the word held before the
       write at the same edge
   * - t+1
     - the forwarding mux replaces the word by the newest write of that flow
       in flight, the operation updates it, and a slot commits. A pop sends
       its dequeue and takes a tracker entry when ``fetch_follows`` is set.
       The result is registered
   * - t+2
     - the write-back register writes the table

The read port goes to a pop first, because the pick drives the address in its
own cycle, then to the oldest answered fetch, then to an enqueue and last to a
slot. While a slot waits, an enqueue takes the port only if none of the three
reads before it was an enqueue. A write is forwarded from the write-back
register and, in the next cycle, from the word written at that edge, for
queue operations and slot lookups alike and for both tables. A tracker entry
is taken by the pop, holds the answer's next address and length, and is freed
when the response wins the read port. Every response therefore has a place to
wait, and ``fetch_rsp_ready`` can stay high. A pick is held while the entries
in use, with a pop in the read stage counted, fill the tracker. The slot queue
holds one slot, and the timer stops while it is full.

The packet reader returns each descriptor in the cycle of its dequeue, or when
its fetch is answered. The queue manager can reuse it in any later cycle, and
this covers every later return. The model leaves out the second bank, which
shares only the tracker and the pick with the first, the latency of the fetch
path, which the answer step covers with any delay of a cycle or more, the
deficit, burst-limit writes, and reset with the table walk.

Runs
----

With two flows, each flow has at most one fetch outstanding. At the plan's
size a full tracker therefore never holds back a pick, and a pick that
overlooks a pop in the read stage cannot overflow it. Each model also runs a
configuration with one tracker entry and four descriptors, the smallest size
at which two pops with fetches follow each other. That configuration keeps a
single packet length to keep the run short, and the plan-size run checks the
lengths. Descriptors and lengths are symmetric types, so each state stands for
every renaming of them.

The figures come from one run of ``make model`` on the 15-core build machine,
with four verifier threads and wall-clock times.

.. list-table::
   :header-rows: 1
   :widths: 30 30 14 14 12

   * - configuration
     - size
     - states
     - rules fired
     - time
   * - ``queue_protocol``
     - 3 descriptors, 2 entries, 2 lengths
     - 57,060
     - 170,088
     - 1 s
   * - ``queue_protocol_full_tracker``
     - 4 descriptors, 1 entry, 1 length
     - 73,472
     - 271,360
     - 3 s
   * - ``queue_pipeline``
     - 3 descriptors, 2 entries, 2 lengths
     - 396,156
     - 2,869,124
     - 81 s
   * - ``queue_pipeline_full_tracker``
     - 4 descriptors, 1 entry, 1 length
     - 305,892
     - 2,289,940
     - 65 s

Every configuration passed, and the whole run with its builds and the
counterexamples below took 4 minutes 23 seconds. A separate run of the
pipeline model at four descriptors and one entry with two lengths passed with
2,484,312 states in 774 s, past the five-minute limit. Its safety checks were
done after 146 s and the drain check took the rest. That is why the
configuration in ``make model`` keeps one length.

Counterexamples
---------------

Five further configurations each change one rule of the models. ``make model``
requires each of them to stop on its recorded error, so the checks are seen to
fail. The traces below come from the run in the table above. Because the
verifier runs four threads, another run can stop on a different trace with the
same error.

Stale tail link after reuse
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``queue_protocol_stale_tail`` keeps the queue manager's tail of a flow after
that descriptor has been returned. Descriptor 1 is the only packet of flow 0
and leaves with ``fetch_follows`` clear. It is returned and reused as the
first packet of flow 1, followed by descriptor 0, so its link entry points to
descriptor 0. Flow 0 is then enqueued with descriptor 2, and the queue
manager, still holding descriptor 1 as the tail of flow 0, writes its link
entry again. The fetch for flow 1's pop of descriptor 1 returns descriptor 2
of flow 0 (error "fetch returns a link written for another flow").

The interface specification does not state this rule. Its section Enqueue
should add that the queue manager writes no link entry for a descriptor after
that descriptor has been returned to it. A flow whose last descriptor was
returned starts a new list, and its next descriptor is presented without a
link write. The testbench's queue manager must follow the rule, and its link
memory must flag a write to a returned descriptor. The bench test empties a
flow with ``fetch_follows`` clear, reuses the descriptor at once as the head
of two packets of another flow, enqueues the first flow again, and checks that
every packet of both flows leaves once and in order.

Reuse before the fetch is answered
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``queue_protocol_early_reuse`` lets the queue manager reuse a descriptor as
soon as its packet is read, whatever ``fetch_follows`` said. Flow 0 holds
descriptors 1, 2 and 0. Descriptor 1 leaves with ``fetch_follows`` set, is read
and returned, and its fetch reaches the link memory after the return (error
"fetch of a free descriptor"). A reuse in that gap rewrites the link entry, and
the flow then loses its remaining packets. The trace confirms the rule of the
interface specification, section Link fetch. The testbench's link memory must
flag a fetch of a returned descriptor, and a bench test must reuse every
descriptor at the earliest cycle that the rule allows, with its response still
on the way to the slice.

Forwarding of the written word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``queue_pipeline_queue_forward`` forwards only the write-back register of the
queue table. Flow 0 is enqueued with descriptor 1, a slot for flow 0 takes the
next read, and descriptor 0 of flow 0 takes the read after that. The second
enqueue reads the table at the edge that writes the first, gets the empty word,
and installs descriptor 0 as the head, so descriptor 1 is lost (error "enqueue
into an empty queue is not the next packet"). ``queue_pipeline_flow_forward``
does the same on the flow table. A slot two cycles after a commit of its flow
reads the old hold tag and commits the same head again (error "commit of a flow
that is already eligible").

The design plan (sections Queue operations and Slot operation) says that
writes in flight are forwarded. It should state that these are the word in the
write-back register and the word written at the edge of the read, for both
tables. The RTL bench tests two operations on one flow two reads apart with
another read between them, and two slots for one flow two cycles apart, for
which the flow must commit once.

No tracker reservation
~~~~~~~~~~~~~~~~~~~~~~

``queue_pipeline_no_reserve`` holds a pick only while the tracker entries in
use fill the tracker, and runs at one entry and four descriptors. Flows 0 and
1 each hold two packets and are committed. Flow 0 is picked with the tracker
empty, and flow 1 is picked in the next cycle, before the first pop has taken
its entry. Both pops set ``fetch_follows``, and the second finds the tracker
full (error "tracker overflow"). The design plan should state that a pick is
held while the entries in use, with a pop in the read stage counted, fill the
tracker. The bench test fills all but one entry and then picks two flows with
packets behind their heads in consecutive cycles.

Decisions
---------

The specification leaves these points open. The models take them as follows.

- A descriptor returned while it is its flow's last ends the queue manager's
  list for that flow.
- A descriptor sent with ``fetch_follows`` set is free again once its packet
  has been read and its fetch answered, whichever comes last.
- A table read that meets a write on the same edge returns the old word, and
  the write-back is registered, so two words are forwarded.
- The read port goes to pop, fetch response, enqueue and slot in that order,
  with enqueues limited to one read in four while a slot waits.
- A fetch response waits in its tracker entry for the read port, and the entry
  is freed when the response takes the port.
- A pick is held while the tracker is full or would be full with a pop in the
  read stage.
- During a fetch the head address in the queue word is stale and nothing
  reads it. The pop of a flow's last packet leaves the head and tail unused.

The models relate to the design review as follows. The head tag of finding R1
is checked by the commit property. The count of finding R2 saturates at 2
while the list is walked by head and tail addresses, and the order and queue
word properties hold. Finding R9, a core reset with fetches outstanding, is
not modelled, as stated above.
