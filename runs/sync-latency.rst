Synchronizer latency runs
=========================

The configuration crossing passes every signal between the bus and core
domains through the synchronizer wrapper, in seven places: the two Gray
pointers, the request and acknowledge of the reset handshake in each
direction, and the reply toggle. The bench and the proofs took each of them
as two ideal registers, so a change always reached the first stage at the
first edge of the receiving clock. The interface specification, section
Frame swap, allows that stage to take a change up to two edges later. The
latency runs check the design with a first stage that takes changes one edge
late at random.

Simulation view
---------------

``tb/latency/tms_sync.sv`` declares ``tms_sync`` with the RTL's ports and
parameter and replaces ``rtl/tms_sync.sv`` in a bench build of its own
(``build/tb/late``). Synthesis, sign-off and the twelve runs of the bench
never read it. Each bit of the first stage works as follows:

- a bit whose input changed since the last edge keeps its old value for one
  edge with a probability of one half, and takes the input at the next edge
  whatever happens then
- an input that was already present at the last edge is taken at once. This
  covers the first edge after a reset, where the input has been steady for
  the whole reset and cannot meet the edge
- the reset clears both stages, as in the RTL

Each instance draws from its own 64-bit xorshift stream, seeded from
``+sync_seed`` and a hash of the instance name, so a run is repeated exactly
by giving the same seed. At the end of a run each instance prints one line
with the seed, its late takes and the changes that could have been late::

  SYNC tms_tb.dut.u_cfg_crossing.u_write_gray_sync seed 1: 3425 of 6749 changes taken one edge late

``make sim-late`` runs the whole bench at the current ``core_period_ns`` for
each seed of ``TB_LATE_SEEDS`` (1, 2 and 3 by default), with ``+sync_late``,
and then the ``core_reset`` and ``bus_reset`` runs once more with
``+reset_cycles=16``. That is 14 runs a seed. A run fails on anything but
``BENCH PASS`` and also when none of its synchronizers took a change late.
The target then fails unless each of the seven instances took at least one
change late over all runs. ``make sim`` runs the twelve runs and then
``make sim-late`` at the same core period, and fails if either fails.

Resets
------

The integration notes, section Resets, allow each reset to be as short as 16
cycles of its own clock. The two reset runs already did the following before
this change:

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - run
     - reset and width
     - traffic and accesses around it
   * - both
     - start-up, both resets 20 cycles
     - none
   * - core_reset
     - core, 47 cycles at 1.176 ns, 55 at 1.0 ns
     - in traffic with fetches open and a read waiting. The bench checks
       ERROR during the reset, reads from the last cycles of the reset
       (ERROR up to two bus cycles after edge 3, OKAY from five) and
       partners at edges 0 and 1 (an enqueue, a fetch response, strobes)
   * - core_reset
     - core, 16 cycles
     - in traffic with the fetch trackers full, an enqueue at edge 0
   * - core_reset
     - core, 16 cycles, three more times
     - configuration inside the table walk, the merge case and the drain
   * - bus_reset
     - bus, 20 cycles
     - in back-to-back writes while the core schedules, with twelve accesses
       queued for the first bus cycle after the reset
   * - bus_reset
     - bus, 20 cycles
     - while a read waits for the core side
   * - bus_reset
     - bus, 16 cycles
     - a write in the first bus cycle after the reset

Each reset is applied alone, with the other domain running. The 47 and
55-cycle reset keeps its width, since the checks made while the pin is low
need it. ``+reset_cycles=N`` now gives every other reset of the bench N
cycles of its own clock: both start-up resets, the three bus resets and the
four 16-cycle core resets. With it, the 16-cycle core reset in traffic also
gets the reads across its end that the long reset has, so at 16 cycles an
access meets the first cycles after each reset. Without the plusarg the runs
are unchanged. The sign-off bench still holds its twelve runs, and the
variants are run only by ``make sim-late``.

Check changed for late synchronizers
------------------------------------

Without ``+sync_late``, the first latency runs failed only one check, the one
bound to each slice's port: ``shadow writes on consecutive cycles after the
first swap since reset``. Seed 1 at 1.176 ns failed five runs (workload,
latency, swap, fetch, random) on it alone, for example::

  ERROR workload edge 5305: tms_tb.dut.u_slice0.u_port_rules: shadow writes on consecutive cycles after the first swap since reset

This check holds only for ideal synchronizers. Two write pointer steps one
bus period apart reach the core side at least two core edges apart, unless
the first is taken one edge late, which the interface specification allows
(section Frame swap, at one of the first three core edges after the bus
edge). The design review, row C16, has the same result for pointer skew.
The slice's proof of its waiting entry assumes only that no more than two
shadow writes come in a row after the first swap (runs, rule behind the
waiting entry). With ``+sync_late`` the check fails on three in a row and
allows two. Without it the check is as before. The latency runs pass
``+sync_late``, and the twelve runs do not. The swap run passed at every
seed and at both periods with its tasks unchanged. They do not read
``+sync_late`` yet.

Results
-------

Verilator 5.046, one run at a time, on a machine that other jobs kept at a
load of about 11. Each latency binary takes 4 to 5 minutes to build with four
jobs. Each target was run twice at each period, with the same verdicts, and
the times are wall time, the first run before the second.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - target
     - 1.176 ns
     - 1.0 ns
   * - ``make sim-bench`` (twelve runs)
     - 12 of 12 pass, 14.9 s and 20.2 s
     - 12 of 12 pass, 16.0 s and 16.5 s
   * - ``make sim-late``, seeds 1, 2 and 3
     - 42 of 42 pass, 59.5 s and 69.0 s
     - 42 of 42 pass, 59.2 s and 71.7 s
   * - ``make sim-faults``
     - 32 of 32 caught
     - 31 of 32, fault 13 not caught as listed (known, runs, frame-end
       window of the swap run at both clock ratios)

A latency run took between 0.2 s (bus_reset) and 3.7 s (random). The
late takes of each instance over the 42 runs:

.. list-table::
   :header-rows: 1

   * - instance
     - 1.176 ns
     - 1.0 ns
   * - ``u_write_gray_sync``
     - 38,995
     - 37,476
   * - ``u_read_gray_sync``
     - 38,493
     - 36,827
   * - ``u_reply_sync``
     - 3,501
     - 3,185
   * - ``u_bus_ack_sync``
     - 72
     - 72
   * - ``u_core_request_sync``
     - 70
     - 70
   * - ``u_core_ack_sync``
     - 54
     - 54
   * - ``u_bus_request_sync``
     - 22
     - 22

A copy of the view, not committed, that may also take an input late at the
first edge after a reset (where it was steady through the reset) passed the
same 42 runs at both periods.

Damaged view
------------

The damaged view is the same file built with ``SYNC_DAMAGED``
(``build/tb/late_damaged``). ``+sync_damage`` selects one of two damages:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - damage
     - what the bit does
     - 1.176 ns, seed 1
     - 1.0 ns, seed 1
   * - ``late2`` (``make sim-late-two-edges``)
     - bit 0 of every instance kept for two edges when it is late
     - 5 of 12 fail, each on ``3 shadow writes on consecutive cycles after
       the first swap since reset``
     - 12 of 12 pass
   * - ``wrong`` (``make sim-late-damaged``)
     - bit 0 of the write pointer's first stage flips for one edge while the
       pointer rests
     - shaping fails after 686 wrong takes
     - shaping fails after 749 wrong takes

Two edges late is within the interface specification for the write pointer,
so it is not a damage the bench must catch. At 1.0 ns it passes everything.
At 1.176 ns it fails only the slice rule, with three shadow writes in a row.
The same copy of the bench with that rule at three in a row, not committed,
passed all twelve runs at 1.176 ns, so no lost write or wrong frame was
seen. The wrong value fails the shaping run on its own model check::

  ERROR shaping edge 4289: slice 2: flow 202 committed at tick 4096 was not dequeued within 64 cycles

``make sim-late-damaged`` passes only when the damaged run fails with an
ERROR line and the view reports wrong takes.

Not checked
-----------

- Lateness is one edge at most, and only at the first stage. Skew between
  the bits of a pointer is not modelled apart from it. Two edges were tried
  once (seed 1), as above.
- The bits of a pointer are late independently. For the read pointer, whose
  steps can come on consecutive core edges, the view can therefore show a
  value with a later step's bit and without an earlier one, which the
  constraints rule out. This makes the view harsher, not milder.
- The bench's own seed stays at its default of 1. Only ``+sync_seed``
  changes between the latency runs.
- No CI lane runs the view. The latency binary's build alone takes 4 to 5
  minutes with four jobs, against the minute that a CI step may add.
- The four-state simulator, the sign-off bench and the proofs still take
  the synchronizers as ideal.

Open point
----------

At 850 MHz, a first stage that takes a write pointer step at the third core
edge, which the interface specification allows, gives three shadow writes in
a row after the swap. The rule of design review row C16 and of the slice's
proof (at most two) is argued from path skew alone and does not hold then.
The slice's proof with runs of three passes (runs, rule behind the waiting
entry), and the bench saw no lost write, so the runs give no design fault.
The rule and the proof's assumption do not yet cover this case.
