Slice through routing and GDS
=============================

The slice was carried from global placement through the clock tree, global
and detailed routing, fill and GDS on the RTL of commit 6ec627a. Timing repair
waits for the clock tree to be built and then reads the constraints again, so
that the port budgets count from the mean clock arrival. Each change below
was judged on a full run of the slice, which takes about four minutes on 8
threads.

Hold into the SRAMs
-------------------

The first tree put the six SRAM clock pins on the nearest leaf nets of the
register tree, 22 to 42 um from their buffers. At FF the SRAMs were then
clocked 154 ps after the flops, and hold repair gave up because its buffers
cost more setup than repair could win back::

   u_queue_state.g_bank[1].u_table.u_rf/raddr_in[1]   -121.8 (VIOLATED)
   clock network delay (propagated)   86.1 at the launching flop
                                      239.8 at the SRAM's rclk

Each SRAM now gets a buffer of its own beside its clock pins, a copy of the
nearest leaf buffer fed from that buffer's input, so that the SRAM is clocked
at the flops' depth. Hold after the tree went from −95.6 ps to +7.9 ps, and
the hook fails the run if an SRAM would land behind a clock gate.

Router violations at one SRAM
-----------------------------

Detailed routing stopped with 228 violations, all within 0.1 um of the pin
edge of the middle pair's right SRAM (u_flow_pipe.g_bank[1], at x = 53.62 um),
mostly M4 spacing and shorts against the macro's own supply straps::

   Violations left: 114 Metal Spacing on M4, 48 Short on M4, 30 Lef58EolKeepOut on M4, ...
     46 at ( 53.60 43.23 ) - ( 53.72 44.62 ): more nets than tracks
     17 at ( 53.65 28.85 ) - ( 53.72 30.17 ): pins or wires hemmed in by obstructions or supply wires

Three changes did not move the count much (183, 187 and 172 violations): a
third M5 supply pair down each SRAM channel was taken out, the strips between
the pairs' backs were blocked so that no cell reaches its SRAM over a macro,
and each SRAM input that shares its net with other pins of the same SRAM
(the write masks) got a buffer of its own. The cause was the M5 track that
runs over the pins, 6 nm inside the macro's edge. The router dropped a via on
each pin there, and the via's M4 pad reached the macro's supply strap 24 nm
further in. The other two right-hand SRAMs had a supply strap over that
track, which kept the router off it. A thin M5 obstruction along every SRAM
pin edge, added before global routing, left every pin to be reached on M4,
and the slice routed with no violations.

Static IR
---------

Sign-off's IR check, with the workload's activity and the SRAM power of the
statement of work, fed from the slice's M6 pins, gave 1.40% on VDD and
1.59% on VSS against the slice's 0.5% share. The drop sat at the SRAMs and in
the rows under the M6 bands, which carry no M6 strap. With the M5 pairs at
2.7 um in place of 5.4 um, 0.216 um wide in place of 0.12 um, and M6 straps
0.576 um wide in place of 0.288 um, the drop fell to 0.397% and 0.369% at the
same power (47.9 mW). Routing stayed clean. The figures rest on the SRAM
power of the statement of work, not on a characterized model, so they are
estimates.

.. list-table::
   :header-rows: 1

   * - run
     - hold after tree (ps)
     - router violations
     - IR VDD / VSS (%)
   * - SRAMs on leaf nets
     - −95.6
     - 228
     -
   * - SRAM clock buffers, channel pair out
     - +7.9
     - 183
     -
   * - strips blocked, mask buffers
     - −3.5
     - 172
     -
   * - M5 kept off the pin edges
     - −3.5
     - 0
     - 1.40 / 1.59
   * - 2.7 um M5 pitch, wider straps
     - −13.9
     - 0
     - 0.397 / 0.369

The hold figures are the repair's own after the tree, with placement
parasitics; the routed slice's hold is sign-off's. Sign-off's slack, clock
and electrical checks passed on the run before the grid change (setup
+181.2 ps, hold +12.9 ps, both modes, SS and FF). The full sign-off of the
final slice is in its own record.
