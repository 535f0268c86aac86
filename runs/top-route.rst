Top through routing and GDS
===========================

The top was carried from global placement through the clock tree, routing,
fill and GDS with the eight slices as one hardened block, read through the
LEF abstract and the SS and FF timing views of the routed slice. The slice
GDS is merged into the top's.

Scan enable in the layout flow
------------------------------

The layout flow reads the functional constraints with ``scan_en`` free, so
that repair also meets hold on the shift paths. The first routed attempt
timed it as an input against both clocks, with a 470 ps budget on
``core_clk`` and 1.0 ns on ``bus_clk``. Its 23,000 scan-enable pins then
steered timing-driven placement, and after the tree the two clocks'
launches met each other's captures 148 ps apart::

   placed (ideal clocks)   core_rst_n -> u_regs.column_value[0]   -272.4 ps
   after the tree          scan_en -> u_slice3/scan_en            -882.2 ps
   hold after the tree     scan_en -> u_cfg_crossing.command_word[11]/SE   -135.6 ps

The run was stopped there. ``scan_en`` is static in functional mode, so the
layout flow now leaves its own paths untimed and keeps the shift paths
between registers timed. Placement then ended at −50.2 ps with ideal clocks,
and the tree at +63.7 ps setup and +13.5 ps hold.

Routing
-------

Global routing ended with an overflow of 18,224 tracks, all on the
horizontal layers M2, M4 and M6, and 6.4% of the die over capacity. The
spine is 28 um high, and it carries the eight slices' interfaces to the
merges and to the ports at its two ends. Detailed routing absorbed it, from
4,805 violations at the first pass to none. Repair after global routing
added 11,159 buffers on long wires and on nets over the slices, and
23,601 repair buffers stand in the final top, beside 21,099 synthesized
cells.

Flat timing
-----------

The project's flat timing reads both netlists with each slice's parasitics
under its instance path. On the first routed top it found setup met
everywhere (+20.2 ps at SS) and hold missed at the top's input registers::

   func SS    hold  -30.4 ps  enq_desc[39] -> u_enq_router.port_data[36]
   func FF    hold  -23.7 ps
   shift SS   hold  -98.7 ps  scan_en (bus_clk) -> u_slice4/cfg_data_q[30]/SE

The port budgets count from the mean clock arrival at every register of a
clock. Flat, that mean takes in the slices' registers, which the top's tree
clocked up to 35 ps ahead of the top's own, so the top's input registers sat
65 ps after it. The layout flow now pads the hold of the core inputs by a
further 40 ps. In shift mode ``scan_en`` had been timed against ``bus_clk``
as well, which held the bus clock's early arrival against the slices' late
core registers. Both clocks shift at the tester's one period, so the shift
constraints now time it against ``core_clk`` alone.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - hold (ps)
     - overflow
     - DRC
   * - scan enable on both clocks, after the tree
     - −857.8
     - −214.4
     - not routed
     -
   * - scan enable untimed, routed
     - +20.2 (flat, SS)
     - −30.4 (flat, SS)
     - 18,224
     - 0

A full sign-off of this first routed top was started and stopped once the
layout changed. Before it stopped, its structure check failed on 17 constant
outputs and 31 unread inputs, all reserved descriptor bits and AHB-Lite
signals that the interface specification leaves unused, which are now
listed under ``[[allow]]`` with their reasons. Its placement, size, grid,
rebuilt-view and design checks passed.

First sign-off from a clean checkout
------------------------------------

``make signoff`` then ran from a clean clone of commit 01180dd, with the
40 ps input hold margin in place. Both levels reached GDS. The slice passed
every check but its mutants (pending) and its sign-off record, which had no
row yet. The top failed these::

   slack      setup/func/SS -33.6 ps  core_rst_n -> u_regs.column_value[56]/D, 3 endpoints
   crossings  1381 crossings with no [[crossing]] entry (the configuration crossing)
   gatesim    tms_slice_flow_pipe.sv:219: Assertion failed in tms_tb.dut.u_u_slice1.u_flow_pipe
   ir         drop/VDD 6.005 % (at most 1.9), 42 mV at u_slice0
              drop/VSS 6.5374 % (at most 1.9), 45.8 mV at u_slice4
   drc        rule/M4.W.3: 1382 of 'M4 vertical width may not be an even integer multiple
              of its minimum width' at (194.23, 7.42) in tms_top ...

The setup miss came from the margin itself: padding the reset's hold put
buffers on paths that are long already, so the reset was taken out of the
margin, and a rebuilt top met setup (+6.6 ps) and hold (+11.0 ps). The
crossings are the configuration crossing's synchronisers and the two kinds
of held data that they qualify, now listed with their reasons. The
assertion fired in the first cycle of a random start, before the slice's
registered reset had taken hold; the top's netlist simulations now use the
routed slice netlist for each instance, and the slice's power is given to
the top from its own sign-off. The DRC markers lie inside the lower row's
slices, over the SRAMs, where the M4 landing pads of the vias to the SRAM
supply pins stand alone, because the SRAMs' GDS is empty.

The drop sat at the slices. The block draws 390 mW over 0.064 mm², about
6 W/mm², and the mesh had 1.6 um M8 and M9 straps every 10 um. The mesh now
has 2 um straps, the widest that M8 and M9 allow, every 5 um, with M7 at the
same pitch, and the spine's own grid is the slice's. The release run gives
the result.
