Proofs at the 1 GHz grade's clock ratio
=======================================

The 1 GHz grade keeps the 2.5 ns bus clock, so the configuration crossing
sees 2.5 core cycles a bus cycle (2,500/1,000) where the 850 MHz grade sees
2.125 (2,500/1,176), and the crossing's longest delay, one core period,
falls from 1,176 ps to 1,000 ps. ``make proof`` now runs every proof that
depends on the clock ratio at both ratios, with the ratio held exactly, and
the proofs that do not depend on it once. The bound of at most two shadow
writes in a row, which the slice's proof assumes, is the same at both
grades.

How the proofs depend on the clocks
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 30 26

   * - proof
     - clocks in the model
     - clock ratio
     - pointer skew
   * - slice, waiting entry (5 runs)
     - core only
     - none in the proof
     - only through the assumed bound on shadow writes in a row
   * - top, timer and its damaged input
     - core, with the AHB slave, crossing and fan-out as black boxes
     - none, since the part keeps no logic of the bus clock
     - none
   * - top, protocol and its damaged input
     - both
     - release 1.1 held two core edges strictly inside every bus period,
       which holds for any ratio above 2
     - ideal synchronizers
   * - top, crossing and the short settling time
     - both
     - as protocol, and the drain measure counts a due bus edge after two
       core edges
     - ideal synchronizers

Only the last two rows hold the clock ratio, and the top's proofs take
every synchronizer as two ideal registers. The skew enters through the
slice's proof alone, whose bound of two is argued from the constraints
below.

Clock model
-----------

The clock model of the top's harness is now its own module
(``clock_ratio``), and the harness takes the two periods as parameters. With
no core period given it keeps release 1.1's rule, two core edges strictly
inside every bus period. With both periods given it also keeps the time
from the last bus edge to the last core edge, in units of the periods'
greatest common divisor (500 ps at 1 GHz, 4 ps at 850 MHz). A bus edge may
come only while the next core edge would pass it, and must come before that
edge, so from the first bus edge on each bus period holds the core edges of
the two real clocks at one fixed phase. The phase is free. The bus clock may
start at any time after the core clock, as in release 1.1.

The counterexamples of the short settling time show the patterns, counted
as core edges in each bus period after the first bus edge:

.. list-table::
   :header-rows: 1

   * - ratio
     - core edges a bus period in the trace
   * - 2,500/1,000
     - ``32323232323232323232``
   * - 2,500/1,176
     - ``2222222322222223222222232222222``

A first version held the start at a fixed phase after a bus edge, and in
it the protocol part's damaged input (a core side that runs while the bus
side still acknowledges its reset) passed at both ratios, with every claim
proved by PDR on the damaged copy in 347 s and 338 s. Its counterexample in release
1.1 needs the core side to leave reset before the bus clock has started,
which that version did not allow. The model now holds the ratio from the
first bus edge on and lets the bus clock start late, and the damaged input
fails at both ratios (5 s and 4 s). The two clocks come from different
sources, so a late start of the bus clock is a real case.

The exact model excludes drift between the clocks. An asynchronous bus
clock that runs slightly fast or slow against the core clock gives, once in
a long while, two bus periods of 2 or of 3 core edges in a row at 2.5. The
ratio-free model of release 1.1 admits these, and the protocol and crossing
parts still prove under it (270 s and 4 s, run by hand on this change's
harness with no core period given).

Runs of shadow writes with pointer skew
---------------------------------------

A write pointer step leaves the bus side at a bus edge, at most one a bus
cycle, and changes one bit of the Gray pointer. The constraints hold that
bit to the crossing's longest delay D (one core period) from the bus edge
to the first synchronizer stage, so the step is taken at the first core
edge after it arrives. Once the drain after the walk is over, pops come on
consecutive cycles only while the core side takes a new step at each edge.
Two steps taken at consecutive edges arrived less than 2·T_core apart, and
three taken at three consecutive edges less than 3·T_core apart. Steps
leave the bus side at least T_bus apart, and arrive at least T_bus - D
apart, or 2·T_bus - D for the first and third of three.

.. list-table::
   :header-rows: 1

   * - quantity
     - 850 MHz
     - 1 GHz
   * - core period T_core, longest delay D
     - 1,176 ps
     - 1,000 ps
   * - least spacing of two steps at the core side, T_bus - D
     - 1,324 ps
     - 1,500 ps
   * - two in a row possible (T_bus - D < 2·T_core)
     - yes, against 2,352 ps
     - yes, against 2,000 ps
   * - least spacing of three steps, 2·T_bus - D
     - 3,824 ps
     - 4,000 ps
   * - three in a row possible (2·T_bus - D < 3·T_core)
     - no, 296 ps to spare over 3,528 ps
     - no, 1,000 ps to spare over 3,000 ps
   * - longest delay that would keep pops apart, T_bus - 2·T_core
     - 148 ps
     - 500 ps

The bound stays at two shadow writes in a row at both grades, so the
slice's proof keeps ``LONGEST_RUN`` = 2 and its runs serve both. The rule
gains margin at 2.5, since a third write in a row would need a longest
delay above 2,000 ps, against 1,472 ps at 850 MHz. It does not gain a step.
Pops would be kept apart only by a longest delay of at most 500 ps, half
the grade's 1,000 ps, so pairs remain possible, and the stronger rule that
the top proves with ideal synchronizers does not follow from the
constraints at either grade.

Results
-------

``make -j3 proof`` ran the 5 runs of the slice and the 10 of the top in
9 min 57 s, on a build machine that other jobs kept at a load of about 10.
An earlier run of the same set took 8 min 49 s. The two protocol parts and
the two short settling times take most of it. Release 1.1's set, run on the
same machine before this change, took 5 min 8 s. The table gives the last
run.

.. list-table::
   :header-rows: 1

   * - run (``make proof-top-rules-...`` or ``proof-slice-waiting``)
     - ratio
     - input
     - result
     - time
   * - slice waiting entry, runs of two and three
     - any
     - RTL
     - proved
     - 1 s each
   * - slice waiting entry, runs of four, no rule, read-ahead at every tick
     - any
     - damaged
     - counterexample, as required
     - 2 to 3 s
   * - ``timer``
     - any
     - RTL
     - proved
     - 2 s
   * - ``early_swap``
     - any
     - damaged copy
     - counterexample, as required
     - 46 s
   * - ``protocol-ratio2.125``
     - 2,500/1,176
     - RTL
     - proved
     - 353 s
   * - ``protocol-ratio2.5``
     - 2,500/1,000
     - RTL
     - proved
     - 240 s
   * - ``crossing-ratio2.125``
     - 2,500/1,176
     - RTL
     - proved
     - 4 s
   * - ``crossing-ratio2.5``
     - 2,500/1,000
     - RTL
     - proved
     - 5 s
   * - ``run_early-ratio2.125``
     - 2,500/1,176
     - damaged copy
     - counterexample, as required
     - 5 s
   * - ``run_early-ratio2.5``
     - 2,500/1,000
     - damaged copy
     - counterexample, as required
     - 4 s
   * - ``short_settle-ratio2.125``
     - 2,500/1,176
     - settling time of 8 edges
     - pops back to back after the walk, step 267
     - 196 s
   * - ``short_settle-ratio2.5``
     - 2,500/1,000
     - settling time of 8 edges
     - pops back to back after the walk, step 267
     - 346 s

``make proof-top-rules-ratio2.125`` and ``make proof-top-rules-ratio2.5``
run one grade's set of the top, the timer's runs included.

Not checked
-----------

The top's proofs still take every synchronizer as ideal at both ratios,
and the bound of two in a row at the slice ports rests on the argument
above, not on a proof at the top.

An attempt to prove the bound with skew gave no answer and is not
committed. Its last form held the crossing alone at the exact ratio, let the
first stage of each of the crossing's seven synchronizers take a change one
edge late where that edge came within the longest delay of the launching
edge, let the table walk end at any edge, and claimed no three pops in a
row from 20 edges after the walk, which the fan-out carries to every slice
port with a fixed delay. With resets of at least 16 cycles, as the
specification asks, PDR ran 35 minutes at 2.5 and 19 minutes at 2.125
without an answer.

An earlier form, which kept the fan-out and claimed the rule at the slice
ports, allowed resets of one cycle and took an edge exactly one longest
delay after the launch as late. It ended after 19 minutes on a trace in
which a core reset of two cycles, at the end of the previous handshake,
lets the core side take the bus side's earlier acknowledgement as the
answer to its new request. The core side then runs and pops from a FIFO
that the bus side clears only afterwards. The trace needs a reset shorter
than the specification allows and that boundary case. The last form with
resets of one cycle allowed, but without the boundary case, gave no answer
in 40 minutes. Release 1.1's record found that the top's proofs do not need
the 16-cycle minimum, which holds for ideal synchronizers. Whether the
handshake needs it once the synchronizers' inputs may arrive late is open.
