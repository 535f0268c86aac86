Rule behind the waiting entry
=============================

The frame reader keeps one waiting entry for a shadow write that meets its
read-ahead, and the slice's proof of that entry assumes two rules at each
slice port: ticks step through the slots of a word in order, and after the
first ``tick_swap`` since reset a slice never sees shadow writes
(``cfg_valid`` with ``cfg_kind`` 0) on consecutive core cycles. Both rules
are now proved at the top without bound by ``make proof-top-rules``, in
three parts that share one harness. The proof at release 1.0 gave no answer
in 25 minutes, and its harness did not hold the clock ratio that the rule
rests on.

Harness
-------

The clocks are free inputs of the harness, which must keep at least two
core edges inside each bus period. At release 1.0 the harness did this with
registers on a formal clock marked ``gclk``. The SystemVerilog reader of
the proof flow does not take that attribute and left these registers on an
undriven clock, so they never changed and the assumption never applied. A
bounded run on the release harness found two bus edges three steps apart
with no core edge between them. The harness now counts core edges since the
last bus edge in registers on the two clocks themselves, and a bus edge
must find two. A core edge at the step of a bus edge counts toward neither
period, so two core edges must lie strictly inside each bus period. A bus
period of 2.5 ns holds two edges of a 1.176 ns clock at any phase.

The resets are held for the first two edges of their clocks and are free
after that, as at release. The proof does not need the specification's
16-cycle minimum.

Parts
-----

Each part keeps a few units of the top and makes the others black boxes
with free outputs, so a claim proved on a part holds on the top. The signal
that joins the parts is ``settled``, which is set once the table walk has
been done for 32 core edges since the last core reset.

.. list-table::
   :header-rows: 1
   :widths: 13 29 38 20

   * - part
     - logic kept
     - claim
     - method
   * - timer
     - reset register, walk counter, slot timer
     - ticks in slot order, and no ``tick_swap`` before ``settled``
     - k-induction, 4 invariants
   * - protocol
     - AHB slave, crossing with its synchronizers, fan-out, walk counter
     - the reset handshake clears both pointers before either side runs
       again, a write pointer change reaches the core side one edge at a
       time, and the pointers keep their order while the core side runs
     - PDR, 47 invariants
   * - crossing
     - as protocol, with the protocol claims assumed
     - no slice sees shadow writes on consecutive cycles once ``settled``
     - k-induction, a drain measure and 5 invariants of the pops and
       fan-out stations

The crossing's slot contents are free in the last two parts, so a word at
the head may or may not be held during the walk and may name any slice.
The crossing part assumes the protocol claims in the same model in which
the protocol part proves them for every reachable state, so the assumption
removes no behaviour. The timer gives ``!swapped || settled`` and the
crossing gives ``!settled || !(shadow_write && shadow_before)``, with the
state of the slice rules and the same reset, and together they are the
rule of no shadow writes on consecutive cycles after the first swap, with
the slice's own reset, which is the top's reset register. The slice's proof
now assumes a weaker rule, which holds with the skew that the constraints
allow (section Pointer skew).

Drain after the walk
--------------------

During the walk the crossing holds a slice write at its head, and the
entries behind it wait, so all eight can fill. After the walk it pops once
per core cycle while the core side sees an entry, and the writes queued
during the walk leave back to back, a swap request among them. The drain
measure is twice the entries that the core side sees and has not popped,
two more for a write pointer change in the first synchronizer stage, and
one more for a change not yet sampled or a bus edge that is due. It is at
most 17 when the walk ends. A core edge lowers it by one while it is above
3, a bus edge never raises it, and pops come back to back only while it is
above 3. Pops are therefore never back to back from 14 core edges after
the walk on, and the crossing part closes with a settling time of 20 edges
or more.

A swap request written during the walk only sets ``swap_pending``. The swap
is taken at position 1008 of the frame, the first tick comes as the walk
ends, and the position rises by at most one a cycle. The timer part closes
with a settling time of up to 1,009 edges, so the first ``tick_swap`` comes
at least 1,009 core edges after the walk, long after the drain.

Results
-------

``make -j3 proof`` took 6 min 34 s, with one solver for each part and
three parts at a time, on a build machine that other jobs kept at a load of
about 13 of its 15 cores. Over four such runs, with only comments changed
between them, the protocol part took 190 s to 393 s and the short settling
time 124 s to 266 s. The table gives the last run.

.. list-table::
   :header-rows: 1

   * - run
     - input
     - result
     - time
   * - release 1.0 harness, whole top (release record)
     - RTL 1.0
     - no answer
     - stopped at 25 min
   * - release 1.0 harness, clock probe
     - RTL 1.0
     - two bus edges with no core edge between
     - 3 s
   * - timer
     - RTL 1.0
     - proved
     - 2 s
   * - protocol
     - RTL 1.0
     - proved
     - 393 s
   * - crossing
     - RTL 1.0
     - proved
     - 7 s
   * - timer, swap taken at position 8
     - damaged copy
     - ``tick_swap`` before ``settled``
     - 84 s
   * - protocol, core side that runs while the bus side still
       acknowledges its reset
     - damaged copy
     - core side running on the bus side's state from before its first
       reset, six stale words ahead
     - 8 s
   * - crossing, settling time of 8 edges
     - RTL 1.0
     - pops back to back after the walk
     - 266 s

The last counterexample is the drain itself. The bus pushed three words
while the walk held the head, and the walk ended at core edge 131 with them
waiting and a fourth on its way. They were popped at edges 132, 133 and
134, and the check of back-to-back pops, which the damaged settling time
starts three edges after the walk, failed there with the fourth pop due.

Not checked
-----------

Each synchronizer is two registers that sample exactly at their edge, and
the pointer's bits arrive together. Skew between the bits, and a first stage
that resolves a change one edge late, are not modelled, so the proof at the
top holds for ideal synchronizers only. Section Pointer skew gives the rule
that holds without that assumption, on which the slice's proof now rests.

An attempt on the whole top, with the invariants of all three parts stated
together and the slice rules checked directly, gave no answer by PDR in 19
minutes. It is not part of ``make proof``, and the parts rest on the
argument above for how they join.

Pointer skew
------------

The proof at the top takes each synchronizer of the crossing as two ideal
registers, and the stronger rule it proves holds only under that model. The
top's timing constraints hold each Gray pointer bit to one core period
(1,176 ps) from the bus edge to the first synchronizer stage, so the bits of
one pointer step can arrive up to a core period apart. Two write pointer
steps 2.5 ns apart at the bus side can then reach the core side 1.324 ns
apart, and the crossing pops on consecutive core cycles after the first
swap. With ideal synchronizers a bus period exceeds two core periods by 148
ps, a margin that the constraints do not ensure. Three consecutive steps
still span at least 5.0 - 1.176 = 3.824 ns at the core side, more than three
core periods (3.528 ns), so they cannot pop on three consecutive cycles.

The slice's proof now assumes only that after the first ``tick_swap`` no
more than two shadow writes come in a row. This rule is argued from the
constraints above and is not proved at the top. ``make
proof-slice-waiting`` also proves the entry with runs of three and must
find a counterexample with runs of four.

.. list-table::
   :header-rows: 1

   * - run
     - longest run of shadow writes after the swap
     - result
     - time
   * - prove
     - 2
     - proved
     - 2 s
   * - runs of three
     - 3
     - proved
     - 2 s
   * - runs of four
     - 4
     - waiting entry held when a write arrives
     - 5 s
   * - free writes
     - no rule
     - waiting entry held when a write arrives
     - 3 s
   * - read-ahead at every tick (damaged copy)
     - 2
     - waiting entry held when a write arrives
     - 2 s

The times are from one run of ``make -j3 proof``, which took 5 min 11 s in
all, the protocol part of the top taking 310 s. In the counterexample with
runs of four a write waits for the read of the next frame's table at
position 1019, and three more writes keep the entry full until the
read-ahead holds it again at the next word end. Three writes after that
keep it full to the word end that follows, where a fourth write finds it
held. The slice's rules let the position jump between words and a swap
come at any time, so this trace is not one the slot timer produces, and the
margin at the top may be more than the one write shown here.
