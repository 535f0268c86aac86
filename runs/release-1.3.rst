Release 1.3
===========

Release 1.3 signs off the 1 GHz grade that release 1.2 added. The RTL is
unchanged. The testbench derives the window of its frame-end writes from
the clock ratio (runs, frame-end window of the swap run at both clock
ratios), the 1 GHz slice's SRAM clock buffers stand at their pins (runs,
SRAM clock buffers of the 1 GHz slice), and the 1 GHz top's outer slice
leaves stand midway on their wires (runs, slice clock leaves of the 1 GHz
top). The 850 MHz grade keeps its databases.

Procedure
---------

1. ``signoff run --record`` of the 1 GHz slice (at 2f3410a) and top (at
   46d9c11) on the integration build, whose figures moved with the layout
   changes. The 850 MHz grade's figures did not move, so its record stands.
2. A clean clone at 4b43bc1, with no ``HOME``, ran
   ``make signoff SIGNOFF_FLAGS=--release`` with 7 threads for layout. It
   built both grades' layouts, the ECO and the hand-off views, then signed
   off both grades side by side and ran each grade's own checks.
3. Every DEF of the clone equals the integration build's byte for byte:
   the 850 MHz slice, top and ECO database, whose DEFs also equal those of
   a build at release 1.2's commit 127a95f, and so release 1.1's (runs,
   release 1.2), and the 1 GHz slice and top on which the record runs ran.

.. list-table:: Final DEFs (MD5)
   :header-rows: 1

   * - database
     - MD5
   * - 850 MHz slice
     - dfb5fa83aaca82d1a9624ed736fdd7c4
   * - 850 MHz top of release 1.0
     - 80817ddf2b9c414b6efc834f3c72bbe7
   * - 850 MHz top after the ECO
     - 15d40112f19ff60af59326936a938506
   * - 1 GHz slice
     - 2142cc04dbed1da3731c960635646340
   * - 1 GHz top
     - 5b74961a96a0086b33059f11a987b494

Results
-------

The release run took 112 minutes for both grades side by side, with CI in
a third clone for its first 18 minutes. The 850 MHz grade passed 13 of 13
steps, the 1 GHz grade 11 of 11::

   SIGNOFF PASS tms_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tms_top-eco: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS tms_top: 31 passed; not applicable: frozen, antenna, faults
   13 passed, 0 failed in the 850 MHz grade
   SIGNOFF PASS tms_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tms_top_1ghz: 31 passed; not applicable: frozen, antenna, faults
   11 passed, 0 failed in the 1ghz grade

Each configuration's record check compared the run's figures with
``runs/signoff.csv`` and passed, and the top's check of levels read the
slice's PASS. The own checks of the 1 GHz grade::

   Number of violations = 0
   SCAN SHIFT PASS: 4 chains at 10.0 ns
   SCAN SHIFT PASS: 40 chains at 10.0 ns
   RESET X PASS: 1002 core and 392 bus cycles after reset
   flat timing func_SS: setup 47.5 ps (TNS 0.0), hold 35.6 ps (TNS 0.0), 0 loaded nets unannotated
   flat timing shift_FF: setup 730.2 ps (TNS 0.0), hold 7.4 ps (TNS 0.0), 0 loaded nets unannotated
   PASS  clock skew at the slice edges, func SS: worst 24.0 ps at u_slice7 (...)
   PASS  static IR VDD: (0.244% slice + 1.764% top) x 1.25 = 2.51% of the supply; at most 3%
   PASS  static IR VSS: (0.273% slice + 1.776% top) x 1.25 = 2.56% of the supply; at most 3%
   PASS  M4 width: 0 places under 44 nm between vertical edges, 1109021 M4 shapes of tms_top merged

The damaged M4 copy failed as it must. The excerpts of every configuration
and of both grades' own checks are in ``runs/excerpts`` (``release-1.3_*``).

Mutant 23 of the slice (bit 1 of the frame reader's fill step inverted)
was proved equivalent in one run of the bench's record at 850 MHz and left
unproved in the release run at both grades, where it counts as surviving,
so the 850 MHz slice shows 27 of 30 here and 28 of 30 in that record.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - 1 GHz grade
     - slice
     - top
     - flat
   * - setup at SS, func
     - +61.7 ps
     - +73.6 ps
     - +47.5 ps
   * - hold, worst corner and mode
     - +13.5 ps
     - +3.7 ps (shift, FF)
     - +7.4 ps (shift, FF)
   * - clock skew at the slice edges, SS and FF
     -
     -
     - 24.0 ps, 19.7 ps
   * - power at the power-virus activity (estimate)
     - 56.4 mW
     - 459.1 mW
     -
   * - static IR, VDD and VSS (estimate)
     - 0.244%, 0.273% (share 0.35%)
     - 1.764%, 1.776% (share 2.05%)
     - at 1.25 times 2.51%, 2.56%
   * - SLVT share
     - 2.1%
     - 0.2%
     -
   * - mutants
     - 27 of 30, 17 of 20
     - 26 of 30, 17 of 20
     -
   * - coverage, lines and branches
     - 100%, 100%
     - 99.3%, 99.2%
     -
   * - throughput, slot to dequeue
     - 1,000.0 Mpps, 10 cycles
     - 1,000.0 Mpps, 10 cycles
     -

The 850 MHz grade's figures are release 1.1's: setup +136.5 ps and hold
+12.2 ps in the slice, +193.2 ps and +12.1 ps in the ECO's top, mutants 27
of 30 and 17 of 20 (slice) and 26 of 30 and 17 of 20 (top), coverage 100%
and 99.3% of lines.

Not run in the release: the bench's fault list (``make sim-faults``), which
``make signoff`` does not run. On the same bench it caught 32 of 32 faults
at 1.176 ns and 31 of 32 at 1.0 ns (runs, frame-end window of the swap run
at both clock ratios).

CI
--

A fresh clone of 4b43bc1 with no ``HOME`` passed CI's 17 steps in 17.7
minutes beside the release run, the 1 GHz lane's bench run ``test=swap``
included (runs, CI time).
