Configuration drain after the table walk
========================================

The frame reader keeps one waiting entry for shadow writes that meet the
read-ahead on their table's port. The slice's proof takes as given that,
once the first ``tick_swap`` since reset has reached a slice, the slice never
sees shadow writes on consecutive cycles. The only place where the
configuration path sends writes back to back is the crossing's drain after
a core reset: writes that arrive during the table walk wait behind the first
slice write at the FIFO's head, and when the walk ends the crossing pops
one entry a cycle.

The drain
---------

The ``core_reset`` run now has a drain case. After a core reset, as soon as
the core registers answer (about edge 20), the bench issues 133 writes: four
frame words of slice 5, a swap request, three more words of slice 5, then
the words of slices 1, 2 and 7 and the four frame lengths. Eight fill the
crossing, the ninth waits in the slave's data phase, and the bench checks
that state at edge 128. Each slice's frame length is 32, every credited slot
names its own flow with two packets, and the two frames after the swap are
checked slot by slot against the model (256 slots). The sign-off bench
cannot look inside the block, so the frame tables are checked through the
flow that each credited slot names.

A copy of the RTL with messages, not committed, gave these edges, counted
from the reset:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 128
     - ``walk_done`` loaded, the crossing pops in the cycles after edges 128
       to 135
   * - 131 to 134, 136 to 138
     - shadow writes at slice 5's port, back to back
   * - 135
     - the swap request in station 1, so no write at slice 5
   * - 137
     - the swap request reaches the slot timer
   * - 142
     - the write held in the slave reaches slice 1; the rest follow every
       two or three cycles, at the bus's pace
   * - 1137
     - first ``tick_swap``, at position 1,008
   * - 1153
     - tables exchange at position 0

The first ``tick_swap`` is loaded with the tick of position 1,008 of frame 0,
which is edge 129 + 1,008·I at the earliest, so edge 1137. A timer stop or a
longer interval only moves it later, and a swap request that reaches the
timer later waits for a later frame. The crossing holds at most eight
entries, so the held writes have left it by the cycle after edge 135 and
reach the slices of the farthest column by edge 140. The rule therefore
applies from edge 1138, some 1,000 cycles after the last back-to-back write
of the drain, whatever was queued during the walk. Before the first swap the
read-ahead reads only the active table, so no drained write waits.

The bench now checks the rule itself at every slice's ports, in every run
of the project's builds (``make sim``). The check is bound to the slices
and is not part of the sign-off bench, which does not reach inside the
block. In the ``core_reset`` run it saw 7, 6 and 5 back-to-back shadow
writes before the first swap at slices 0, 4 and 5, and none after it in any
of the twelve runs.

Later in a frame
----------------

After the walk a pop waits only for the synchronized write pointer, and for
the reset handshake, which clears the FIFO on either side's reset. No
backlog forms, so two pops come on consecutive cycles only when two pointer
steps are caught on consecutive core edges. With the bus at 2.5 ns and the
core at 1.176 ns, steps at least 2.5 ns apart reach the core at least two
cycles apart, with 148 ps to spare. The rule rests on that margin.

The constraints do not keep it. Each Gray pointer bit is held to one core
period from launch to capture (design plan, section Clocks and modes), so
consecutive steps, which change different bits, may reach the synchronizer
as little as 2.5 − 1.176 = 1.324 ns apart. Two copies of the RTL, not
committed, show the effect in the ``swap`` and ``workload`` runs:

.. list-table::
   :header-rows: 1

   * - copy
     - back-to-back writes after the first swap (swap, workload)
     - wrong slots in the swap run
   * - bus 2.5 ns, no skew (the committed bench)
     - 0, 0
     - 0
   * - bus 2.34 ns
     - 8, 21
     - 0
   * - bus 2.30 ns
     - 41, 90
     - 0
   * - bus 2.5 ns, pointer bit 0 0.15 ns later than the others
     - 0, 0
     - 0
   * - bus 2.5 ns, bit 0 0.55 ns later
     - 157, 346
     - 0
   * - bus 2.5 ns, bit 0 1.05 ns later
     - 358, 778
     - 0

Both runs passed their own checks in every copy, with the rule's check
reporting instead of failing. The workload run has no slot-by-slot check.

The writes then come in pairs, never three in a row: three steps span at
least 2 × 2.5 − 1.176 = 3.824 ns, more than three core periods (3.528 ns),
even when the first synchronizer stage resolves a cycle late. A pair does no
harm. The shadow table is read ahead only at positions 1,019 and 1,023
while a swap is pending, at least four cycles apart, and the waiting entry
is overrun only when a write meets the second read while another still
waits. That takes shadow writes to one slice on five consecutive cycles at
an interval of 1. A third copy held the synchronized pointer while 1 to 8
writes to slice 3 queued, and released them back to back at each position
from 1,008 to 1,024. Runs of up to four lost nothing at any position. Runs
of five to eight lost one write in 6 of the 68 cases, those in which the run
met both reads, and the frame reader's own assertion fired in each.

No write is lost or misplaced, so the RTL is unchanged. The rule that the
proof assumes and that the bench checks holds in simulation at the
specified clocks, but in silicon only while the write pointer's bits reach
the core side within 148 ps of each other. The frame reader loses a write
only at five back-to-back shadow writes to one slice, and after the walk the
crossing sends at most two for any skew that the constraints allow.

.. list-table::
   :header-rows: 1

   * - check
     - bench of release 1.0
     - this bench
   * - writes queued during the walk with a swap among them
     - slice 4's table and one burst limit, checked by one flow's burst
     - 133 writes over four slices, 256 slots checked one by one
   * - rule at the slice ports
     - not checked in simulation; the proof at the top gave no answer
     - checked at all eight slices in the twelve runs, none broken
   * - planted faults (``make sim-faults``)
     - 29 caught
     - 31 caught; a slice that loads only the first of back-to-back shadow
       writes fails the drain case, and a write that reaches a slice twice
       fails the rule

Sign-off's bench, mutant and coverage checks of the slice pass with this
bench, before the port-19 sweep of the fourth mutant round joined it: 15 of
15 bench items, 26 of 30 and 17 of 20 mutants with the same survivors as
before, and 100% of lines and branches. Not run: the top's
mutant and coverage checks, which need the slice's netlist, the gate-level
runs, and the proofs.
