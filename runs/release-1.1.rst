Release 1.1
===========

Release 1.1 keeps the RTL, the layout scripts and the databases of release
1.0, and changes the routed top by one metal-only ECO, which redraws the
supply mesh above M7 within the kit's wide-metal spacing rule (runs, supply
mesh ECO). ``make signoff`` rebuilds release 1.0's databases, applies the
ECO to a copy of the routed top (the flow variant ``eco``), writes the
hand-off views of the ECO's database, signs off the slice and the top of
release 1.0 and the ECO's database, and runs the project's own checks on the
released databases. The functional items of 1.0 needed no change to the
design: the lone dequeue's 17 edges were a stop of the slot timer that the
specification allows (runs, lone dequeue after a timer stop), the drain of
the configuration writes after the table walk keeps the rule that the frame
reader's waiting entry rests on (runs, configuration drain after the table
walk; runs, rule behind the waiting entry), and the slice's mutant 4 is
caught while 26 is equivalent from reset (runs, mutants, fourth round).

Procedure
---------

Sign-off compares a release's figures with the committed record and refuses
to write that record in the same run, so the release took these steps:

1. A clean clone, with an empty ``HOME`` and 6 threads for layout, built
   both levels, the ECO and the hand-off views (``make layout eco
   handoff``). The DEFs of both levels of release 1.0 are identical, byte
   for byte, to those of the integration build, as is the ECO's DEF after
   the clone was brought to the ECO's last change and rebuilt only that
   stage.
2. ``signoff run --record`` of the ECO's configuration, on the integration
   build, whose ECO DEF is identical to the clone's. Its figures were
   committed.
3. ``make signoff SIGNOFF_FLAGS=--release`` in the clone, with ``-j 8``.
   It rebuilt nothing, since the stage stamps hash the design's inputs. The
   record of step 2 reached the clone before the ECO's sign-off compared
   its figures.

The release run ran at commit 0b1f243, which adds the ECO's record to
9fd86fb, the last change to the design, the ECO and the configurations.
Between the two, only the formal proofs and documents changed.

Results
-------

All three configurations gave SIGNOFF PASS under the release bars, each
figure within 2% of the committed record::

   SIGNOFF PASS tms_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tms_top: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS tms_top-eco: 32 passed; not applicable: antenna, faults

Of the 13 steps of ``make signoff``, 12 passed. The targets check failed on
its own reading of the ECO's report, which it took for a report of another
level, since the report's name is ``tms_top-eco``::

   FAIL  static IR: cannot read build/signoff/tms_top-eco/report.json: a report of tms_top-eco, not tms_top

The check now matches a report to its level by the design's top (commit
c685a59), and the step, run again on the same build, passed every target,
among them the two levels' IR at 1.25 times the power::

   PASS  static IR VDD: (0.237% slice + 1.814% top) x 1.25 = 2.56% of the supply; at most 3%
   PASS  static IR VSS: (0.265% slice + 1.814% top) x 1.25 = 2.60% of the supply; at most 3%

The ECO's frozen check found no change to ports, netlist, clock tree,
logic, placement, cells, pins, outline or any net on M1 to V6, and its goals
no cell added, removed, resized or moved and exactly two nets rerouted. The
router's count on the ECO's database is 0, and 223 on release 1.0's, as it
must be. Sign-off's DRC of the ECO's database ran on 144 of the die's 720
windows and found no marker of any M8, M9 or V8 rule; release 1.0's run had
59 M8.S.8 and 152 M9.S.8 markers in its windows. The rule classes that
stock blocks break fell from 15 to 13, and their markers from 592,179 to
522,542, most of the difference in V7.M8.AUX.2, since the ECO places fewer
V7 arrays.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top, release 1.0
     - top, ECO
   * - setup slack, worst of func and shift at SS and FF
     - +136.5 ps
     - +193.3 ps
     - +193.2 ps
   * - hold slack, worst of both modes and corners
     - +12.2 ps
     - +12.1 ps
     - +12.1 ps
   * - flat timing, func SS setup and hold, FF hold
     -
     -
     - +125.6 ps, +33.0 ps, +12.3 ps
   * - power at the power-virus activity (estimate)
     - 48.14 mW
     - 391.79 mW
     - 391.78 mW
   * - static IR, VDD and VSS (estimate)
     - 0.237%, 0.265% (share 0.5%)
     - 1.525%, 1.455% (share 1.9%)
     - 1.814%, 1.814% (share 1.9%)
   * - clock skew at the slice edges between registers, SS and FF
     -
     -
     - 23.1 ps, 18.5 ps (at most 30 ps)
   * - mutants caught, all and control
     - 27 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 99.3%, 99.2%
     - 99.3%, 99.2%

The own checks on the released databases passed: scan shift through all 4
and 40 chains, the four-state reset check on the RTL and on the routed
netlists of the slice and the ECO's top, flat timing at SS and FF in both
modes, and the M4 width of the ECO's whole merged layout with its damaged
case. ``make proof`` passed at commit b38a795 in 4 min 21 s at ``-j 3``,
every damaged input ending on its counterexample.

Short excerpts are in ``runs/excerpts``, in the files named
``release-1.1``: the sign-off lines of the three configurations and the own
checks' lines.

Not run
-------

CI passed its twelve steps from a fresh clone of 0b1f243 with an empty
``HOME`` in 1,518 s, beside the release run and with 7 threads (runs, CI
time). The whole ``make signoff`` was not run again after the fix to the
targets check. The Murphi models and ``make throughput`` were not run again,
since neither the RTL nor the tracker changed.
