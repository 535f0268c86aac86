Throughput and bench runs at 1.0 ns
===================================

The 1 GHz grade runs the released RTL with a core clock of 1.0 ns and the
bus clock still at 2.5 ns. The bench takes the core period at run time
(``+period_ns``), so the grade's throughput and bench runs use the same
binaries as the 850 MHz grade. ``make throughput`` now runs the workload and
the latency run at 8, 16 and 24 tracker entries and fails unless every run
passes, ``FIGURE deq_mpps`` is at least the grade's least rate and ``FIGURE
slot_to_deq_cycles`` is at most 10.

Check
-----

The core period is ``core_period_ns`` where the grade sets it, and 1.176 ns
otherwise. The least rate is 3,999 dequeues in the workload's window of
4,000 cycles at the grade's period.

.. list-table::
   :header-rows: 1

   * - core period
     - least ``deq_mpps``
     - most ``slot_to_deq_cycles``
   * - 1.176 ns (850 MHz)
     - 850.0
     - 10
   * - 1.0 ns (1 GHz)
     - 999.7
     - 10

A period without its own least rate fails unless ``TB_LEAST_MPPS`` is given,
and a figure that is missing or not a number fails. The workload prints only
the rate and the latency run only the cycles, so each limit is checked in
the run that prints its figure.

Results
-------

The grade's make file was not yet in the tree, so the 1 GHz runs were made
with ``make throughput core_period_ns=1.0 BUILD=build/1ghz`` and ``make sim
core_period_ns=1.0 BUILD=build/1ghz``, with the binaries of ``make
throughput`` and ``make sim`` copied into ``build/1ghz``. All three entry
counts gave the same figures.

.. list-table::
   :header-rows: 1

   * - command
     - entries
     - dequeues in the window
     - ``deq_mpps``
     - ``slot_to_deq_cycles``
     - result
   * - ``make throughput``
     - 8, 16, 24
     - 4,000 of 4,000
     - 850.3
     - 10
     - pass, 19 s
   * - ``make throughput core_period_ns=1.0``
     - 8, 16, 24
     - 4,000 of 4,000
     - 1000.0
     - 10
     - pass, 20 s

At 8 entries the bench's link memory answers in 48 cycles, which is 48 ns
at 1.0 ns against 56.5 ns at 1.176 ns. The figure at 8 entries holds for a
link memory that answers within 48 core cycles.

The check was seen to fail on two bad inputs, run by hand at 1.0 ns. With
``TB_LEAST_MPPS=1000.1 TB_MOST_SLOT_CYCLES=9``, limits above what the bench
can reach, it reported 6 failures (both limits at each entry count) and
exited with an error. With ``core_period_ns=1.00``, a period written
without its least rate, it reported ``deq_mpps 1000.0, limit >= missing:
FAIL`` at each entry count and exited with an error.

Bench at 1.0 ns
---------------

``make sim`` at 1.0 ns passed 11 of the 12 runs. The same binary passed all
12 at 1.176 ns.

.. list-table::
   :header-rows: 1

   * - run
     - 1.176 ns
     - 1.0 ns
   * - workload
     - pass, 850.3 Mpps
     - pass, 1000.0 Mpps
   * - latency
     - pass, 10 cycles
     - pass, 10 cycles
   * - shaping, long_queue, credit, core_reset, bus_reset, enq_flood, fetch,
       idle_slots, random
     - pass
     - pass
   * - swap
     - pass
     - FAIL, 14 errors

The swap run rewrites the credited words of a slice's next table across
the end of the frame. It starts 15 writes, one a bus cycle, at position
977, and the bench requires each to end by position 1017, so that it
reaches the slice before the tables exchange. The window was sized for
2.125 core cycles a bus cycle. At 2.5 the last two writes (words 224 and
240) ended at positions 1018 to 1022 in five rotations, which the bench
reports as its own error (``testbench: frame-end write to word 224 ended at
position 1019``, 10 errors). The other 4 errors come in the frames after
late writes: 2 dequeues that no slot credit explains (slices 2 and 6) and 2
committed flows not dequeued within 64 cycles. The bench counted 998 of
1,000 slot credits matched and none lost. These 4 were not traced to single
writes.

A copy of the bench, not committed, that starts the writes at position 967
passed the swap run at both periods (at 1.0 ns, 1,184 slot credits checked,
all matched, no error). The failure follows the bench's timing of its
stimulus at the new ratio, and no fault of the RTL was seen, but it stays a
failing run of the 1 GHz grade until the bench's window follows the clock
ratio. The waiting-entry
rule's bound check at the slice ports reported no back-to-back shadow write
after the first swap in any of the 12 runs at 1.0 ns.

Not run
-------

The fault checks (``make sim-faults``), the four-state reset run, the
gate-level runs and sign-off's bench, mutant and coverage checks were not
run at 1.0 ns.
