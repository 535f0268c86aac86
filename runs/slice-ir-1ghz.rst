Slice IR drop at 1 GHz
======================

The first sign-off of the 1 GHz grade's routed slice (run
build/1ghz/signoff/tms_slice_1ghz) failed IR on VSS against the grade's
0.35% share (design plan, section 1 GHz speed grade)::

   drop/VDD  pass  0.29857 % (at most 0.35), 2.09 mV at _09656_ (80.757, 29.97)
   drop/VSS  fail  0.38329 % (at most 0.35), 2.68 mV at sram_clock_buffer_11666 (45.873, 62.1)

Both worst nodes lie at the clock buffers that each SRAM gets once the
register tree is built. The SRAMs draw far more current, but their worst
node dropped 2.18 mV.

Cause
-----

Each SRAM clock buffer was set at its SRAM's first clock pin, on the
macro's edge, and the detailed placer moved it to the nearest free site.
The two clock pins of a register file (wclk, rclk) lie 0.144 um apart, so
the choice of pin does not matter. The placement does. The channel between a
facing pair carries a 50% placement blockage, which the detailed placer
treats as a full one. In the routed DEF no cell stands between x = 45.9 and
51.1 um above the SRAMs' lower edge, and a test buffer set at x = 48.06 um in
that channel was moved to 45.684 um. So both buffers of the flow pipe pair
(BUFx4, 77 uA together) were legalized at x = 45.684 um, at the start of
rows 227 and 228, which share the VSS rail at y = 62.1 um. West of that
point the rail ends at the SRAM's halo, so the whole current went east. The
current table of that run::

   M2,46.6830,62.1000,M3,46.7400,62.1000,6.764e-05
   M5,46.7400,61.5600,M5,46.7400,62.1000,6.443e-05
   M5,49.4400,61.5600,M5,49.4400,62.1000,1.387e-05

68 uA climbed the single-cut via stack at the VSS strap at x = 46.74 um and
14 uA the one at 49.44 um. The queue state pair's BUFx12 buffers were
legalized below their SRAMs at the ends of a short row, each alone but again
with straps on one side only, and they set the worst VDD node (2.09 mV
beside sram_clock_buffer_11670) and a VSS node of 1.89 mV.

Fix
---

The 1 GHz grade's layout configuration sets SRAM_CLOCK_BUFFER_PLACE to
``spread``. The 850 MHz grade sets ``first_pin``, which is also the default
when the variable is unset, as in the top's flow, and keeps the buffer at
the first clock pin as before. In the spread mode the clock hook:

- takes the mean position of all the SRAM's clock pins
- forms, in every row, the rail segments between neighbouring VSS and VDD
  M5 straps that cross the whole row, so that the rail of each net reaches
  a strap at both ends
- refuses sites under a fixed cell or any placement blockage, and segments
  whose rails another SRAM clock buffer uses (a rail on a row edge is shared
  by two rows)
- fixes the buffer (FIRM) at the free site nearest the middle of the
  segment nearest the pins, so that later repairs leave it there
- feeds it from the input net of the leaf buffer nearest that site

Because the channels are closed to cells, the nearest such segments lie just
below the SRAMs' halos:

.. list-table::
   :header-rows: 1

   * - buffer
     - SRAM
     - before (um)
     - after (um)
     - clock pins (um)
   * - sram_clock_buffer_11666 (BUFx4)
     - u_flow_pipe.g_bank[0]
     - 45.684, 61.83
     - 42.66, 27.81
     - 43.556, 62.004
   * - sram_clock_buffer_11667 (BUFx4)
     - u_flow_pipe.g_bank[1]
     - 45.684, 62.10
     - 53.46, 27.81
     - 53.634, 62.004
   * - sram_clock_buffer_11668 (BUFx4)
     - u_frame_reader.g_table[0]
     - 11.016, 62.91
     - 7.56, 19.17
     - 8.888, 63.036
   * - sram_clock_buffer_11669 (BUFx4)
     - u_frame_reader.g_table[1]
     - 11.016, 63.18
     - 18.36, 19.17
     - 18.966, 63.036
   * - sram_clock_buffer_11670 (BUFx12)
     - u_queue_state.g_bank[0]
     - 80.352, 29.97
     - 77.49, 27.81
     - 78.224, 62.004
   * - sram_clock_buffer_11671 (BUFx12)
     - u_queue_state.g_bank[1]
     - 85.266, 29.97
     - 88.29, 27.81
     - 88.302, 62.004

Results
-------

Before is the first sign-off run named above. After is run
build/1ghz/signoff/trial1 (timing, power and IR only) on a slice rebuilt
from synthesis with the change, whose placed DEF is byte for byte the one
of the run before. Power and IR rest on the SRAM power that the grade's
configuration states, so they are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - VSS drop
     - 0.383%, 2.68 mV at sram_clock_buffer_11666 (45.873, 62.1)
     - 0.311%, 2.17 mV at u_flow_pipe.g_bank[0].u_table.u_rf (39.388, 46.8)
   * - VDD drop
     - 0.299%, 2.09 mV at _09656_ (80.757, 29.97)
     - 0.279%, 1.95 mV at u_flow_pipe.g_bank[0].u_table.u_rf (39.388, 47.184)
   * - SRAM clock buffers, worst VSS node
     - 2.68 mV
     - 0.88 mV (sram_clock_buffer_11667)
   * - setup slack, func SS
     - 59.1 ps
     - 58.4 ps
   * - hold slack, func FF
     - 12.3 ps
     - 10.9 ps
   * - clock skew, registers
     - 17.5 ps
     - 20.2 ps
   * - power, workload
     - 56.22 mW
     - 56.27 mW
   * - placed cells, cell area
     - 13,111, 1,803.4 um²
     - 13,569, 1,850.3 um²

Both rails now pass, VSS by 0.28 mV. Setup, hold, clocks and the other
timing checks pass at every corner. The placement check also passes on the
new layout (run build/1ghz/signoff/trial1-placement).

The new worst node
------------------

The worst node on both rails is now the register file
u_flow_pipe.g_bank[0], whose drop did not change (2.175 mV on VSS). The four
register files draw the same 10.24 mW each. Sign-off's solver puts each
SRAM's current on every M4 supply pin at the middle of the macro's width,
and from there it runs along the pin to the M5 straps that cross it::

   M4,38.6400,46.4160,M4,39.3880,46.4160,3.411e-04
   M4,39.3880,46.4160,M4,41.3400,46.4160,1.657e-04

Their drop follows the distance from that middle to the nearest VSS strap:

.. list-table::
   :header-rows: 1

   * - register file
     - middle x (um)
     - nearest VSS strap (um)
     - distance (um)
     - VSS drop (mV)
   * - u_flow_pipe.g_bank[0]
     - 39.388
     - 38.64
     - 0.748
     - 2.175
   * - u_queue_state.g_bank[0]
     - 74.056
     - 73.74
     - 0.316
     - 1.803
   * - u_flow_pipe.g_bank[1]
     - 57.802
     - 57.54
     - 0.262
     - 1.742
   * - u_queue_state.g_bank[1]
     - 92.470
     - 92.64
     - 0.170
     - 1.375

The remaining margin on VSS is therefore set by the M5 strap offset against
the SRAMs' x positions, which the power grid and the floorplan fix, and not
by the cells. Neither was changed here.

Costs and open points
---------------------

- The buffers now stand 34 to 44 um from their clock pins. A timing query on
  the run's SS parasitics gave SRAM clock arrivals 1.7 to 6.9 ps later than
  before, and a clock slew at the flow pipe register files of 160 and 162 ps
  against 122 and 127 ps. Sign-off's clock slew item counts register clock
  pins only, and the electrical limit (320 ps) holds.
- The feed nets clknet_2_0__f_core_clk and clknet_2_1__f_core_clk lost their
  branches up the channels, so the registers below them are clocked 4 to 6 ps
  earlier at SS. Hold repair after global routing then found 744 endpoints
  inside its margin against 262 and added 821 hold buffers against 441, and
  the worst hold slack fell by 1.4 ps. The slice has 458 more
  cells and 46.9 um² more cell area, at 60.6% utilization against 59.8%, in
  the same outline.
- Sites in the 0.5 um strips beside the halos, near the pins, were not tried.
  Their rails reach straps on one side only, and the before run's lone BUFx12
  buffers in such segments dropped 1.89 mV on VSS and 2.09 mV on VDD.
- The full sign-off of the rebuilt 1 GHz slice was not run. Routing, antenna,
  DRC, LVS and the function checks are open on this layout. The router
  finished with no violations.

The 850 MHz grade
-----------------

The 850 MHz slice was built twice to its final DEF, once with this change
and once from a copy of the tree with the clock hook and the layout
configuration as they were before. Every database (.odb), constraint file,
netlist and the final DEF are equal byte for byte. The final DEF and
database are also equal to those of the 850 MHz build made before the
change. The two GDS files differ only in the
date stamps of their library and structure records. The top's flow runs the
same hook with the variable unset. Its layout was not rebuilt.

Commands
--------

::

   make GRADE=1ghz build/1ghz/tms_slice/reports/final.def PNR_THREADS=4 SYNTH_THREADS=4
   signoff run signoff/tms_slice_1ghz.toml --only timing,power,ir -j 4 --out build/1ghz/signoff/trial1
   signoff run signoff/tms_slice_1ghz.toml --only placement -j 4 --out build/1ghz/signoff/trial1-placement
   make build/tms_slice/reports/final.def PNR_THREADS=4 SYNTH_THREADS=4
