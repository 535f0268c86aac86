Release 1.4
===========

Release 1.4 closes the verification items that release 1.3 left open. It
changes no RTL, constraint or layout script: the testbench gains the
latency runs and the checks of the specification's corrected section Frame
swap, the formal proofs gain the crossing with late synchronizer inputs and
the mutants that no port can see, and the slice's sign-off runs with 4 jobs
in place of 7.

Procedure
---------

1. The bench's figures that sign-off records (``bench_deq_mpps`` and
   ``bench_slot_to_deq_cycles``) did not move: ``signoff run --only
   lock,design,bench`` of both grades' slices at 274b4c6 gave 850.3 and 10
   at 850 MHz and 1000 and 10 at 1 GHz, as ``runs/signoff.csv`` holds, so
   no record run was needed.
2. A clean clone at 274b4c6 ran ``make signoff SIGNOFF_FLAGS=--release``.
   It built both grades' layouts, the ECO and the hand-off views, signed
   off both grades side by side, ran the bench's latency runs and their
   damaged view beside the tops' sign-off, and then each grade's own
   checks.
3. Every DEF of the clone equals release 1.3's byte for byte.

.. list-table:: Final DEFs (MD5), the same as release 1.3's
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

What changed since release 1.3
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - part
     - change
   * - interface specification
     - section Frame swap states the read-ahead of the next table, the
       outcome of each write by the edge at which it arrives, SWAP's
       latency and windows for any slot interval, after the review of
       design review rows W1 to W13; section Resets the power-up order of
       the clocks (W15)
   * - testbench
     - the latency view and runs (runs, synchronizer latency runs), the
       swap run's read-ahead cases in every slice (runs, read-ahead of the
       next frame table in the swap run), the checks of W2, W3, W4, W8, W9
       and W10, the tenth round-robin sweep and the merge node check
       (runs, first mutant runs, fifth round), and four planted faults
       (``waiting_held``, ``swap_reset_kept``, ``table_write_unmapped``,
       ``first_any_pair_14``), 36 in all
   * - proofs
     - the crossing with late synchronizer inputs (runs, proof of the reset
       handshake with late synchronizer inputs) and the mutant proofs
       (``make proof-mutants``)
   * - make
     - ``make sim`` adds the latency runs, ``make signoff`` runs them and
       their damaged view beside the tops' sign-off, CI's 1 GHz lane ends
       with the two reset runs at 16 cycles with the view, and the slice's
       sign-off runs with 4 jobs

The whole change to ``tb/`` against release 1.3 is in
``runs/release-1.4-tb.diff``, written by ``git diff 4b43bc1 274b4c6 --
tb/``. No check of the bench was removed or loosened. Two checks accept
more only under ``+sync_late``, which the latency runs alone pass: the
rule at the slices' ports allows two shadow writes in a row, and the swap
run accepts either outcome where a write may be taken on either side of a
read. One check became stricter: a write in the first bus cycle after a bus
reset must now get ERROR, where the old check also took OKAY.

Results
-------

The release run took 138 minutes (8,273 s) for both grades side by side,
with CI in a third clone for its first 19 minutes. The slice's sign-off
with 4 jobs took about 47 minutes, against about 22 with 7 in release 1.3.
The 850 MHz grade passed 15 of 15 steps, the 1 GHz grade 13 of 13, each
two more than in release 1.3 (the latency runs and their damaged view)::

   SIGNOFF PASS tms_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tms_top-eco: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS tms_top: 31 passed; not applicable: frozen, antenna, faults
   15 passed, 0 failed in the 850 MHz grade
   SIGNOFF PASS tms_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tms_top_1ghz: 31 passed; not applicable: frozen, antenna, faults
   13 passed, 0 failed in the 1ghz grade

Each configuration's record check passed against ``runs/signoff.csv``, and
every timing, IR, skew and area figure equals release 1.3's, as the DEFs
do. The latency runs in the release::

   latency runs at 1.176 ns, seeds 1 2 3: 101.38 s, 0 failed
   latency runs at 1.0 ns, seeds 1 2 3:  99.22 s, 0 failed
   the damaged view fails shaping with 686 wrong takes, as it should (1.176 ns)
   the damaged view fails shaping with 749 wrong takes, as it should (1.0 ns)

.. list-table:: Mutants and coverage, release 1.3 and release 1.4
   :header-rows: 1

   * - configuration
     - mutants, release 1.3
     - mutants, release 1.4
     - coverage (lines, branches)
   * - tms_slice, tms_slice_1ghz
     - 27 of 30, 17 of 20
     - 27 of 30, 18 of 20
     - 100%, 100%
   * - tms_top, tms_top-eco, tms_top_1ghz
     - 26 of 30, 17 of 20
     - 28 of 30, 18 of 20
     - 99.3%, 99.2%

The slice's survivors are 22, 23 and 26 (all modules) and 95 and 102
(control), and the top's 1 and 6 (all modules) and 95 and 100 (control),
at both grades. Slice 104 and top 28 and 93 are caught by the swap run, and
top 4 by the latency run's tenth sweep. Of the survivors, top 1, 100 and 95
and slice 23 are proved equivalent by ``make proof-mutants``, slice 22 has
no test, and top 6 and slice 26, 95 and 102 rest on written reasons whose
proofs gave no answer (runs, first mutant runs, fifth round). Slice 23 was
left unproved by sign-off's own proof at both grades, as in release 1.3.

CI passed 18 of 18 steps in 19.0 minutes from a fresh clone of 274b4c6
with no ``HOME`` (runs, CI time).

The excerpts of every configuration and of both grades' own checks are in
``runs/excerpts`` (``release-1.4_*``).

Not run or open
---------------

No record run was made, since no recorded figure moved. ``make proof`` is
outside the release run. On the merged tree, ``make -j3 proof-mutants`` and
five runs of the late-input proof (the power-up run at both ratios, and
``handshake_reset2`` and ``fifo_early_pop`` at 2.5) gave their expected
results in 4.1 minutes: slice mutant 23 proved in 246 s, top mutants 1 and
100 in 38 s, top mutant 95 in 2 s, and every damaged input ended on a
counterexample. The whole ``make proof`` was not run end to end on the
merged tree; its parts ran in the builds of the changes that added them
(runs, proof of the reset handshake with late synchronizer inputs; runs,
first mutant runs, fifth round). The items that stay open are listed in the
README, section Status.
