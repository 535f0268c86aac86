CI time
=======

CI took about 45 minutes. Its twelve steps ran one after another, and it
routed the slice to GDS only because the top's early check needed the
slice's views and the top's configuration named the routed slice's netlist
as the slice's model.

Fix
---

The top's configuration names the slice's netlist and views through two
variables, which default to the routed slice for the full sign-off; CI
passes the placed slice's netlist and its LEF and Liberty views at SS, TT
and FF, which a rule writes from the placed database in about 7 seconds.
The top's early check reads the top's synthesized netlist. The twelve steps
run in three lanes side by side, with 4, 6 and 2 threads pinned, each step
with its own log and result, and the tally fails the run on any failed
step.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - threads
     - steps passed
     - wall time
   * - before, sequential
     - 8
     - 12 of 12
     - about 45 minutes
   * - three lanes, while testing
     - 1, 2 and 1
     - 12 of 12
     - 33.0 minutes
   * - three lanes, fresh clone of c89ad27, empty HOME (``.ci/run``)
     - 4, 6 and 2
     - 12 of 12
     - 12.3 minutes (737 s)
   * - three lanes, fresh clone of 0b1f243 (release 1.1), empty HOME,
       beside the release run's sign-off at ``-j 8``
     - 2, 3 and 2
     - 12 of 12
     - 25.3 minutes (1,518 s)
   * - four lanes, fresh clone of 8f8514f (release 1.2), no ``HOME``
       (``.ci/run``), beside the release run's 1 GHz sign-off at ``-j 7``
       and ``-j 5``
     - 4, 6, 2 and 3
     - 17 of 17
     - 15.0 minutes (897 s)
   * - four lanes, fresh clone of 4b43bc1 (release 1.3), no ``HOME``
       (``.ci/run``), beside both grades' release run
     - 4, 6, 2 and 3
     - 17 of 17
     - 17.7 minutes (1,064 s)
   * - four lanes, fresh clone of 274b4c6 (release 1.4), no ``HOME``
       (``.ci/run``), beside both grades' release run
     - 4, 6, 2 and 3
     - 18 of 18
     - 19.0 minutes (1,142 s)

The slowest lanes are the two function checks, 687 s for the slice and
711 s for the top, most of it their mutant runs. CI no longer places the
top, so the top's placed checks and tap rule run only in ``make signoff``.

The run of release 1.1 shared the machine with the release run's sign-off,
so its lanes had 7 threads in all, not 12. Its top lane took 1,491 s,
nearly all of it the top's function checks, and the slice lane 1,166 s.
With the lanes' own 12 threads, as in the run of c89ad27, it was not timed.

Release 1.2 adds a fourth lane of 3 threads for the 1 GHz grade: its slice
through global placement with the placed checks (29 s), sign-off's early
checks of both levels (115 s and 180 s) and the lock, design and bench
checks of both levels (197 s and 174 s), 695 s in all. The grade's function
checks end OPEN, since its bench run ``test=swap`` is on the pending list,
and an OPEN verdict passes the step. The run shared the machine with the
release run, so its lanes had fewer than their 15 threads. It was not timed
alone.

In release 1.3 the 1 GHz lane's function checks pass outright, the bench
run ``test=swap`` of both levels included (``BENCH PASS``), since the
grade's pending list is empty. The run shared the machine with both grades'
layout and sign-off runs of the release. Its slowest steps were the function
checks of the 850 MHz grade, 951 s for the slice and 1,041 s for the top,
and the 1 GHz lane took 755 s.

Release 1.4 adds the bench's two reset runs at 16 cycles with the
synchronizer latency view to the end of the 1 GHz lane
(``1ghz-sim-late-short``). Building that bench took 444 s with the lane's 3
threads and the two runs a few seconds, so the 1 GHz lane (1,142 s) became
the longest, ahead of the 850 MHz grade's function checks of the slice
(907 s) and the top (872 s). The run shared the machine with both grades'
release run.
