Release 1.0
===========

Release 1.0 is the design of commit 1f4a2ce with the sign-off record of
commit f52d8c3, which adds only ``runs/signoff.csv`` and the routed
pictures. It was built and signed off in three steps, because sign-off
compares a release's figures with the committed record and refuses to write
that record in the same run.

1. ``make signoff`` from a clean clone of 1f4a2ce, with an empty ``HOME``,
   6 threads for layout (the count that the integration runs used) and
   ``-j 8`` for sign-off. It rebuilt both levels from the RTL to GDS in
   about 10 minutes, wrote the hand-off views and timing reports, and ran
   the project's own checks, which passed: scan shift through all 4 and 40
   chains, the four-state reset check on the RTL and on both routed
   netlists, flat timing at SS and FF in both modes, and the M4 width of the
   whole top with its damaged case. The targets check passed every target
   but the IR sum, whose sign-off reports did not exist yet. The two
   ``signoff run`` steps stopped at once, since the run asked for
   ``--release`` and ``--record`` together.
2. ``signoff run --record`` on that build, the slice and then the top, with
   ``-j 12``. Both ended SIGNOFF PASS, and the figures they wrote were
   committed as f52d8c3.
3. The clone was brought to f52d8c3, and ``make signoff`` ran again with
   ``SIGNOFF_FLAGS=--release`` and ``-j 12``. Its stage stamps hash the
   design's inputs, none of which changed, so it rebuilt nothing and ran
   sign-off and the own checks on the layout of step 1.

The top's DEF from step 1 is identical, byte for byte, to the one that the
integration runs built from the same files.

Results
-------

Both levels gave SIGNOFF PASS under the release bars, each figure within 2%
of the committed record, and the ten steps of ``make signoff`` passed::

   SIGNOFF PASS tms_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tms_top: 31 passed; not applicable: frozen, antenna, faults
   10 passed, 0 failed

Sign-off's DRC ran on 36 of the slice's 70 windows and 144 of the top's 720,
and judged no marker; it does not judge the markers of the 15 rules that
stock blocks break too. The slice's SRAMs have no layout and are taken as
their LEF pins at the slice. The project's own M4 width check covers the
whole top.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - setup slack, worst of func and shift at SS and FF
     - +136.5 ps
     - +193.3 ps
   * - hold slack, worst of both modes and corners
     - +12.2 ps
     - +12.1 ps
   * - flat timing across the hierarchy, func SS setup and hold
     - 
     - +125.6 ps, +33.1 ps (FF hold +12.4 ps)
   * - power at the power-virus activity (estimate)
     - 48.14 mW, SRAMs 45.73 mW
     - 391.79 mW, slices 385.12 mW, own cells 6.67 mW
   * - static IR, VDD and VSS (estimate)
     - 0.237%, 0.265% (share 0.5%)
     - 1.525%, 1.455% (share 1.9%)
   * - both levels at 1.25 times the power
     - 
     - 2.20%, 2.15% (at most 3%)
   * - clock skew at the slice edges between registers, SS and FF
     - 
     - 23.1 ps, 18.4 ps (at most 30 ps)
   * - mutants caught, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 99.3%, 99.2%
   * - cells (synthesis), placed cells without fill
     - 9,304, 13,234
     - 20,810, 32,250
   * - outline
     - 97.20 × 64.80 um
     - 397.872 × 171.180 um

The top's own cells draw 1.93 mW in the clock network, 3.37 mW in
sequential cells and 1.36 mW in combinational cells. Power and IR rest on
the SRAM power that the statement of work gives, not on a characterized
model.

Short excerpts of the release run's reports are in ``runs/excerpts``, in the
files named ``release-1.0``: sign-off's verdict lines of each level, and the
worst path of each path group, setup and hold, from the hand-off timing
reports of both modes at SS and FF (the full reports are built by
``make handoff``, not committed).

Not run
-------

CI's twelve steps passed from a fresh clone of c89ad27, the commit that adds
this record, with an empty ``HOME`` in 737 s (runs, CI time). The
proof at the top of the rule behind the frame reader's one waiting entry
(``make proof-top-rules``) gave no answer in 25 minutes and was not run
again. The Murphi models were not run again.
