1 GHz grade, closure by class
=============================

Each class of fault that the grade's runs found is listed with its cause
and fix. The grade's first implementation met timing at both levels with
release 1.1's scripts (runs, 1 GHz grade, first implementation), so the
classes below come from the supply grid and from the faster clock's effect
on repair.

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - class
     - seen
     - cause and fix
     - after
   * - M8 and M9 spacing
     - 223 router violations on the first routed top, all on the supply
       straps
     - The first run drew release 1.0's mesh (5 um pairs). The grade's
       grid script draws the release 1.1 ECO's mesh directly, 2 um straps
       1 um apart in pairs every 6 um (runs, supply grid of the 1 GHz
       grade).
     - router's count 0 (``make 1ghz-route-check-tms_top``)
   * - slice IR, VSS
     - 0.383% against 0.35%, 2.68 mV at two SRAM clock buffers stacked on
       one rail at a row end
     - Each SRAM clock buffer gets a rail segment of its own between two
       M5 straps (runs, slice IR drop at 1 GHz): 0.311%. The grade's 19
       slice supply pins a rail then took it to 0.273%. Release 1.3 puts
       each buffer back at its SRAM's clock pins, over a short strap pair
       that gives its rails a return path at both ends (runs, SRAM clock
       buffers of the 1 GHz slice).
     - VDD 0.244%, VSS 0.273%
   * - top IR
     - projected 2.13% against 2.05% from release 1.1's 1.814%
     - Denser M7 pairs (1.874 um) with each slice's middle between the
       rails, and 19 slice supply pins a rail. On release 1.1's database at
       850 MHz power the drop fell from 12.70 to 10.61 mV.
     - see the release run
   * - clock skew at the slice edges
     - 30.3 ps at SS against 30 ps, once the slice's views moved with its
       SRAM clock buffers and the top's tree was built again
     - The tree placed each slice's leaf buffer at the slice pin, and the
       routed wires to the outer slices' leaves made those slices 13 to
       22 ps late, which the tree's estimate did not show. A leaf more than
       70 um from its branch is moved midway and sized up (runs, slice
       clock leaves of the 1 GHz top).
     - 24.0 ps at SS, 19.7 ps at FF
   * - setup at the fetch inputs
     - -9.2 ps at SS from ``fetch_rsp_data[11]`` to the fetch steering
       register once the grid changed, 36 endpoints, TNS -0.20 ns
     - The layout flow padded the core inputs' hold by 40 ps more than
       sign-off asks, for a gap between the slices' and the top's mean
       clock arrival that the grade's flat timing did not show (within 2
       ps). Seven hold buffers stood on each fetch input, with 71 ps of
       hold left at FF. The grade's constraints pad 15 ps, and the repair
       then left +10.4 ps of setup and +10.4 ps of hold.
     - setup +10.4 ps, hold +10.4 ps, flat +9.8 ps
   * - bench run ``test=swap``
     - the locked testbench stops at its own window for the frame-end
       writes, position 1019 against 1017
     - Not a fault of the design (runs, 1 GHz grade, first
       implementation). Listed in the pending list with the gate-level,
       coverage and mutant runs that need it until release 1.3, whose
       bench derives the window from the bus period in core cycles (runs,
       frame-end window of the swap run at both clock ratios).
     - passes at both periods

No violation was left for a scripted ECO stage on the routed database. In
release 1.2 the last class that touched the layout, the fetch inputs'
setup, was fixed at its cause in the constraints and the top was routed
again from its floorplan in seven minutes. In release 1.3 the slice clock
skew was fixed in the top's clock stage, since a leaf buffer's position
changes the wires that the router draws, and the top was routed again from
that stage in about two minutes.

Timing at each step, sign-off's figures at SS (setup) and FF (hold):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - top
     - setup
     - hold
     - flat setup
   * - release 1.1 scripts, release 1.0 mesh
     - +33.1 ps
     - +10.7 ps
     - +30.5 ps
   * - grade's grid
     - -9.2 ps
     - +11.1 ps
     - -10.8 ps
   * - grade's grid, 15 ps input pad
     - +10.4 ps
     - +10.4 ps
     - +9.8 ps
   * - SRAM clock buffers at their pins (release 1.3)
     - +58.5 ps
     - +3.7 ps
     - +47.5 ps
   * - slice clock leaves midway (release 1.3)
     - +73.6 ps
     - +3.7 ps
     - +47.5 ps
