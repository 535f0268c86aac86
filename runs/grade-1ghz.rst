1 GHz grade, first implementation
=================================

The 1 GHz grade was built from release 1.1's RTL and scripts with the
grade's constraints (``make GRADE=1ghz``, build folder ``build/1ghz``):
a 1.000 ns core clock, 450 ps at the slice's ports, the statement of work's
port delays at the top, and the crossing bound at 1,000 ps in both modes.
Nothing else changed for this run. The top still drew release 1.0's supply
mesh, whose M8 and M9 straps break the wide-metal rule, since the grade's
own grid was not yet written, so only its timing was judged.

Synthesis
---------

Synthesis at 1.0 ns gave 9,185 cells for the slice, 125 fewer than at
1.176 ns, and its layout estimate met the clock with 5 ps to spare. At the
area of their scan twins the slice's cells take 1,468.1 um², inside the
plan's budget of about 1,481 um² for the drop-in outline, so the floorplan
sized the die to the same 97.200 by 64.800 um at 53.8% (1,470.2 um² at
850 MHz). The top synthesized to 20,928 cells and met with 9 ps to spare by
the same estimate.

Placement and routing
---------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - slice, 850 MHz
     - slice, 1 GHz
     - top, 1 GHz
   * - placed WNS at SS, ideal clocks
     - +143.8 ps
     - +68.7 ps
     - +123.2 ps
   * - placed hold at SS, ideal clocks
     - +13.5 ps
     - +17.0 ps
     - +20.9 ps
   * - worst port slack, placed
     - fetch, +216.6 ps
     - fetch, +136.0 ps
     - enqueue, +242.5 ps (fetch +176.5)
   * - SLVT share, placed
     - 1.6%
     - 2.0%
     - not counted
   * - gcell edges over the adjusted capacity
     - 4
     - 4
     - 70
   * - router violations after detailed routing
     - 0
     - 0
     - 223, all M8 and M9 spacing of the old mesh

Placement, the clock tree and routing ran without a change of setting. The
repair at 1.0 ns took no more area than at 1.176 ns: the routed slice has
1,803 um² of standard cells against 1,822 um² at 850 MHz.

Timing
------

Sign-off's timing checks (``signoff run signoff/tms_slice_1ghz.toml --only
timing`` and the same for the top, with extracted parasitics, 5% OCV and
the mode's uncertainty) passed at both levels, and the project's flat
timing across the hierarchy (``make 1ghz-flat-timing``) met in both modes at
both corners. No RTL change was needed. The projections of the design plan
(about -40 ps in the slice, +15 ps at the top's fetch input, -50 ps flat)
were pessimistic, because repair at the shorter period spends more of its
effort on the paths that bind.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - level
     - setup, SS
     - hold, FF
     - worst path
   * - slice
     - +59.1 ps
     - +12.3 ps
     - flow table read (register file) to the deficit register
   * - top
     - +33.1 ps
     - +10.7 ps
     - ``fetch_rsp_data[11]`` to the fetch steering register
   * - flat, func
     - +30.5 ps
     - +11.3 ps
     - across a slice edge
   * - flat, shift
     - +494.0 ps
     - +11.3 ps
     -

Hold at SS was +37.4 ps in the slice, +35.6 ps at the top and +36.9 ps flat.
The top's clock skew was 31.0 ps and the skew of its port registers 16.0 ps.

Full sign-off of the slice
--------------------------

The slice's full sign-off (``signoff run signoff/tms_slice_1ghz.toml``) on
this database found two kinds of fault. Every timing, layout, equivalence,
crossing and DRC check passed.

- The bench run ``test=swap`` stops at its own window for the frame-end
  writes: ``testbench: frame-end write to word 224 ended at position 1019``.
  The bench issues the writes from position 977, one a bus cycle, and asks
  that each end by position 1017. At 1.0 ns a bus cycle is 2.5 core cycles
  (2.125 at 850 MHz), so the last write ends two positions later. This is a
  limit of the locked testbench at the new clock ratio, not a fault of the
  design, and it stops the gate-level runs of the same test, coverage and
  the mutant runs, which all need every run to pass. They stand in the
  pending list.
- Static IR on VSS was 0.383% against the grade's 0.35% (VDD 0.299%), 2.68
  mV at two SRAM clock buffers stacked at the top edge of a channel between
  SRAMs (runs, slice IR drop at 1 GHz).

The bench's other runs passed at 1.0 ns: 1,000.0 Mpps in the workload and 10
cycles from slot to dequeue. The slice drew 56.2 mW at the power-virus
activity (48.1 mW at 850 MHz), of which 53.7 mW is its SRAMs' stated power.
