Release 1.2
===========

Release 1.2 adds the 1 GHz grade to release 1.1. The 850 MHz grade keeps
its RTL, databases and sign-off configurations, and ``make signoff`` now
signs off both grades side by side, each in its own build folder: the
850 MHz grade's slice, top and ECO database in ``build``, the 1 GHz grade's
slice and top in ``build/1ghz``.

Procedure
---------

Sign-off refuses to write the record in a release run, so the release took
these steps:

1. A clean clone at be8144f, with no ``HOME`` and 7 threads for layout,
   ran ``make signoff``. It built both grades' layouts and hand-off views in
   about 6 minutes, and its sign-off steps stopped at once, because the
   release flags and the record flag cannot be given together. Its own
   checks ran. Every DEF of the clone, of both grades and the ECO, is
   identical, byte for byte, to the integration build's, and the 850 MHz
   grade's DEFs to those of release 1.1.
2. ``signoff run --record`` of the 1 GHz slice and top, on the integration
   build, whose DEFs are the clone's. Their figures were committed at
   127a95f. The 850 MHz grade's record was already committed.
3. In the clone, ``make signoff-grade SIGNOFF_FLAGS=--release`` for the
   850 MHz grade at be8144f, and, once the record was committed and pulled,
   the same for the 1 GHz grade at 127a95f (``GRADE=1ghz``). Between the two
   commits only run records changed. Neither rebuilt a stage, since the
   stage stamps hash the design's inputs.

Results
-------

850 MHz grade, 13 of 13 steps passed in 108.6 minutes::

   SIGNOFF PASS tms_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tms_top-eco: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS tms_top: 31 passed; not applicable: frozen, antenna, faults
   13 passed, 0 failed in the 850 MHz grade

Every figure of the 850 MHz grade equals release 1.1's: setup +136.5 ps
and hold +12.2 ps in the slice, +193.2 ps and +12.1 ps in the ECO's top,
IR 0.237% and 0.265% in the slice and 1.814% at the top, 850.3 Mpps.

1 GHz grade, 9 of 11 steps passed in 85.9 minutes::

   SIGNOFF FAIL tms_slice_1ghz (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL tms_top_1ghz (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, faults
   9 passed, 2 failed in the 1ghz grade

The passed checks of both levels include timing, IR, DRC, LVS,
equivalence, crossings and the record. The failures are the bench run
``test=swap`` and the runs that need it, which are on the pending list and,
under the release bars, fail, and at the top the check of levels, which
fails with the slice's report::

   fail run/test=swap: BENCH FAIL, after: ERROR swap edge 2172: testbench: frame-end write to word 224 ended at position 1019
   error run: run test=swap of tms_tb does not pass [coverage]
   error run: with no mutant on, run test=swap of tms_tb does not pass on the RTL as Yosys reads it [mutants]
   fail synth/test=swap, final/test=swap: fails from seed1, seed2, seed3, ones [gatesim]

The bench starts fifteen frame-end writes at position 977, one a bus cycle,
and stops with its own error when one ends after position 1017. At 1.0 ns a
bus cycle is 2.5 core cycles, so the last ends at 1019. A copy of the bench
that starts the writes ten positions earlier passed the run at both clock
periods (runs, throughput and bench runs at 1.0 ns). The testbench is
locked for this release, so the window was not changed.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - slice
     - top
     - flat
   * - setup at SS, func
     - +70.9 ps
     - +10.4 ps
     - +9.8 ps
   * - hold, FF
     - +13.7 ps
     - +10.4 ps
     - +11.1 ps
   * - power at the power-virus activity (estimate)
     - 56.4 mW
     - 459.1 mW
     -
   * - static IR, VDD and VSS (estimate)
     - 0.244%, 0.273% (share 0.35%)
     - 1.764%, 1.776% (share 2.05%)
     - at 1.25 times 2.51%, 2.56%
   * - cells, synthesis and placed
     - 9,179, 13,453
     - 20,920, 32,001
     -
   * - SLVT share
     - 2.0%
     - 0.3%
     -
   * - throughput, slot to dequeue
     - 1,000.0 Mpps, 10 cycles
     - 1,000.0 Mpps, 10 cycles
     -

Every own check of the 1 GHz grade passed: the router's count on the
routed top (0), scan shift through the slice's 4 and the top's 40 chains,
the four-state reset of the RTL and of the routed netlists at 1.0 ns (1,002
core and 392 bus cycles after reset), flat timing in both modes at SS and
FF, the targets check, and the M4 width of the merged top with its damaged
copy, which failed as it must::

   PASS  drop-in outline: 97.20 x 64.80 um against 97.20 x 64.80 um: the same outline
   PASS  SLVT share tms_slice: 2.0% (268 of 13453 cells without tap, fill and decap; at most 32%)
   PASS  SLVT share tms_top: 0.3% (98 of 32001 cells without tap, fill and decap; at most 32%)
   PASS  static IR VDD: (0.244% slice + 1.764% top) x 1.25 = 2.51% of the supply; at most 3%
   PASS  static IR VSS: (0.273% slice + 1.776% top) x 1.25 = 2.56% of the supply; at most 3%

Not run in the release: the 1 GHz grade's mutants and coverage (above), and
the bench's fault list (``make sim-faults``) at 1.0 ns.
