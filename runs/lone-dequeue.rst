Lone dequeue after a timer stop
===============================

In the ``core_reset`` run, a lone request from slice 2 or 6 left the block
17 edges after the bench's slot 0 tick in the merge rounds ahead of that
case's core reset, against 10 in the latency run and after the reset. The delay is the
slot timer's. The request itself takes the specified 9 edges from its tick,
but the tick comes 7 edges after the edge that the bench counted from.

Cause
-----

The case before the merge rounds writes slice 4's whole table with one flow
(local 0x10) and a frame length of 1,024 during the table walk, and swaps it
in at the first frame. From then on every tick credits slice 4 at an
interval of 1. The frame reader's slot queue is bypassed while it is empty,
but once it holds a slot it can only shrink while the timer stops, because a
new slot arrives every cycle. Each cycle in which the queue state cannot
issue the slot (an enqueue or a pick in the same bank) leaves one more entry.

A copy of the RTL with messages, not committed, gave this chain, in core
edges from that reset (values loaded at the edge):

.. list-table::
   :header-rows: 1

   * - edge
     - event in slice 4 and the timer
     - ``slot_count`` after it
   * - 2372
     - enqueue of the first 16,383-byte packet to flow 0x410 takes bank 0
       (``enqueue_history`` empty), ``slot_read`` low
     - 1
   * - 2375
     - pick of flow 0x10 overrides the slot read, ``slot_issue`` low
     - 2
   * - 2376
     - second enqueue
     - 3
   * - 2379
     - second pick
     - 4, ``slot_hold`` set at 2380
   * - 2380
     - third enqueue
     - 5
   * - 2381 to 2387
     - ``u_slot_timer.hold`` high, no tick loaded at edges 2382 to 2388;
       the queue issues at 2385, 2386, 2388 and 2389 between a pick (2383,
       2387) and the last enqueue (2384)
     - 5 down to 1
   * - 2389
     - ticks resume at position 205, 7 edges late; ``slot_count`` stays at
       1 from here on
     - 1

The ticks of position 0 then came at edges 3208, 4232, 5256 and 6280
instead of 3201, 4225, 5249 and 6273. In the first merge round, slice 6's
tick was loaded at edge 4232, its commit at 4235, its slice output at 4237
and ``deq_valid`` at 4241, 9 edges after the tick. The bench sees
``deq_valid`` one edge later and counted from 4225, hence 17.

The other cases of the run credit at most 64 slots a frame, whose slot queue
empties in the ticks that credit nothing, and the copy saw no other stop in
the run. After
the merge case's own reset slice 4's frame length is 0 again. Neither the
reset nor the writes during the walk play a part: the stop comes some 1,200
cycles after the swap, while the case's burst is enqueued and picked.

The interface specification allows this (section Scheduling, Slot frame):
the timer stops while a slice cannot take a slot, and every later tick moves
back. Its latency of 9 edges counts from the edge of the tick (section
Throughput and latency), which is edge 129 + n·I only while the timer has
not stopped. The RTL meets both, so the bench was wrong.

Change
------

The bench keeps a flag that a core reset sets and that a case clears when it
lets a slice fill its slot queue, as the case above does. The merge rounds
hold the first departure to exactly 10 edges after the nominal tick while
the flag is set. Otherwise the first round measures the offset, which must
be 10 or more, and the others are held to it as before. The run's summary
now reads::

   SUMMARY core_reset merge rounds: first departure 17 edges after the nominal slot 0 tick edge before the reset (ticks 7 edges behind), 10 after it

.. list-table::
   :header-rows: 1

   * - merge rounds
     - bench of release 1.0
     - corrected bench
   * - before the reset
     - 17 edges, taken as the phase's offset, unexplained
     - 17 edges, taken as the offset after a timer stop, checked to be at
       least 10
   * - after the reset
     - 10 edges, taken as the phase's offset
     - held to exactly 10
   * - ``core_reset`` run
     - pass
     - pass, 3.6 s
   * - all twelve runs (``make sim``)
     - not rerun
     - pass, 21.7 s

The RTL is unchanged. Sign-off's bench, mutant and coverage checks of the
slice pass with the corrected bench. Not run with it: the top's mutant and
coverage checks and the gate-level runs.
