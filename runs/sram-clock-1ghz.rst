SRAM clock buffers of the 1 GHz slice
=====================================

Release 1.2 fixed each SRAM clock buffer of the 1 GHz slice on a row
segment 34 to 44 um from its SRAM's clock pins, where the segment's rails
reach M5 straps at both ends (runs, slice IR drop at 1 GHz). The cause lay
in the grid: at the pins the buffer stands at the end of a channel row,
whose rails end at the SRAM's halo and reach a strap on one side only, so
the buffer's current climbed one single-cut via stack. This run puts each
buffer back at its pins and gives those rails a return path at both ends.

Change
------

The grid hook of the 1 GHz slice (``sram_clock_straps.tcl``, after the
vias onto the SRAM supply pins) finds, for each SRAM, the channel row that
holds the mean position of its clock pins and the row end beside them. Over
that row end it draws a short VSS strap, flush with the row end, and a
short VDD strap 0.288 um further in, the spacing of the grid's own pairs.
Each takes, from the nearest full strap of its net in the same row:

- the via stack (V2, V3, V4) at the row's rail of that net, with the M3
  patch that the grid draws between the stack's two M3 pads
- the via onto the nearest M6 pin of that net (V5)

and runs from the one to the other (0.7 to 1.6 um). The pair moves inward
where another strap would stand closer than 0.072 um, which happens once,
beside the second frame table.

The clock hook (``SRAM_CLOCK_BUFFER_PLACE=row_end``) fixes each buffer
(FIRM) at that row end, beside the row's end cap, checks that its rails
reach an M5 strap of each net on both sides, and cuts the channel's
placement blockage around it, since the placement check refuses a fixed
cell under a blockage. The 850 MHz grade keeps ``first_pin``.

Attempts
--------

All three were of this one design and were judged by the router's count
on the routed slice.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - strap pair
     - router's count
     - cause
   * - stacks at every rail within 2.2 um of the pins, whole via column
       copied
     - 202
     - 200 M3 Rect Only at the cells under the straps, whose pins the new
       stacks hemmed in; 2 on M5 where the new VSS strap abutted an
       existing one beside the second frame table
   * - stacks at the buffer row's rails only, pair moved clear of other
       straps
     - 24
     - M3 Rect Only at the new stacks: the copy lacked the grid's M3 patch
       between the pads of VIA23 and VIA34
   * - with the M3 patch copied
     - 0
     -

Before the blockage was cut, the clock tree stage stopped at the placement
check (DPL-0033, four fixed buffers under a placement blockage).

Results
-------

Before is the release run of release 1.2 (its slice, its sign-off's SS
parasitics). After is run build/1ghz/signoff/try3 (placement, grid, timing,
power and IR) on the routed slice at commit fdd63b8, whose DEF is that of
the record run of release 1.3. The 850 MHz figures are the release 1.2 run
of the 850 MHz slice, whose DEF is release 1.1's. Slew and arrival are the
slow corner's, from ``make sram-clock-pins`` on each database with
its sign-off SS parasitics and the grade's func constraints, with no
derate, so they compare with each other and not with sign-off's slacks.
Power and IR rest on the SRAM power that the configuration states, so
they are estimates.

.. list-table:: Drop at each SRAM clock buffer, VDD / VSS (mV)
   :header-rows: 1

   * - SRAM
     - buffer
     - release 1.2
     - after
   * - u_flow_pipe.g_bank[0]
     - sram_clock_buffer_11624
     - 0.957 / 0.968
     - 0.557 / 0.567
   * - u_flow_pipe.g_bank[1]
     - sram_clock_buffer_11625
     - 0.845 / 0.972
     - 0.499 / 0.734
   * - u_frame_reader.g_table[0]
     - sram_clock_buffer_11626
     - 0.619 / 0.563
     - 0.256 / 0.271
   * - u_frame_reader.g_table[1]
     - sram_clock_buffer_11627
     - 0.704 / 0.567
     - 0.264 / 0.454
   * - u_queue_state.g_bank[0]
     - sram_clock_buffer_11628
     - 0.920 / 0.854
     - 0.615 / 0.657
   * - u_queue_state.g_bank[1]
     - sram_clock_buffer_11629
     - 1.038 / 0.822
     - 0.470 / 0.691

The worst node of each rail did not move, because it is set by the register
file u_flow_pipe.g_bank[0] and its M5 straps (runs, slice IR drop at
1 GHz): VDD 1.707 mV (0.244%) at (39.388, 47.184) and VSS 1.909 mV
(0.273%) at (39.388, 46.800), before and after, against the grade's 0.35%
(2.45 mV).

.. list-table:: SRAM clock pins at SS: buffer distance, slew, arrival
   :header-rows: 1

   * - pin
     - 850 MHz grade
     - release 1.2
     - after
   * - u_flow_pipe.g_bank[0] wclk / rclk
     - 36.7 um, 99.2 / 100.2 ps, 244.8 ps
     - 34.7 um, 93.6 / 93.7 ps, 232.5 ps
     - 2.6 um, 49.3 / 49.6 ps, 225.9 ps
   * - u_flow_pipe.g_bank[1] wclk / rclk
     - 35.8 um, 96.5 / 96.6 ps, 239.3 ps
     - 34.0 um, 93.4 / 93.6 ps, 228.2 ps
     - 2.6 um, 48.8 / 49.0 ps, 227.0 ps
   * - u_frame_reader.g_table[0] clk
     - 55.7 um, 74.8 ps, 180.3 ps
     - 44.9 um, 60.5 ps, 154.6 ps
     - 2.6 um, 27.9 ps, 155.6 ps
   * - u_frame_reader.g_table[1] clk
     - 46.3 um, 68.0 ps, 238.6 ps
     - 44.2 um, 61.4 ps, 211.2 ps
     - 2.6 um, 27.6 ps, 218.4 ps
   * - u_queue_state.g_bank[0] wclk / rclk
     - 34.4 um, 93.6 / 94.6 ps, 148.3 ps
     - 34.3 um, 94.5 / 94.6 ps, 137.1 ps
     - 2.6 um, 49.9 / 50.2 ps, 131.0 ps
   * - u_queue_state.g_bank[1] wclk / rclk
     - 35.0 um, 93.4 / 94.3 ps, 148.1 ps
     - 34.4 um, 93.7 / 93.8 ps, 137.2 ps
     - 2.6 um, 49.3 / 49.6 ps, 130.8 ps

Arrivals are given at the first pin. Measured on the released databases,
the 850 MHz grade's buffers do not stand at their pins either: its
``first_pin`` placement leaves each buffer to the detailed placer, which
finds the strips beside the halos full and legalizes it below the SRAMs,
34 to 56 um away. The slews of 127 and 162 ps in the release 1.2 record
came from a trial layout with BUFx4 buffers, not from the released slice,
whose buffers are BUFx12. At the pins the slew is about half the 850 MHz
grade's at every SRAM, and the arrivals moved by 7 ps at most.

.. list-table:: Slice figures
   :header-rows: 1

   * - figure
     - release 1.2
     - after
   * - setup slack, func SS
     - +70.9 ps
     - +61.7 ps
   * - hold slack, func FF
     - +13.7 ps
     - +13.5 ps
   * - cell area
     - 1,855.6 um²
     - 1,804.9 um²
   * - power at the workload (estimate)
     - 56.43 mW
     - 56.37 mW
   * - router's count
     - 0
     - 0

The worst setup path now runs from the register file u_flow_pipe.g_bank[1]
to ``u_flow_pipe.back_deficit[14]``; release 1.2's ran into the queue state
register file. Placement, grid, timing, power and IR passed in run try3.
The full sign-off of this layout is the record run of release 1.3.

The 850 MHz grade
-----------------

The 850 MHz slice, top and ECO database were rebuilt with the changed
scripts. Their final DEFs are byte for byte those of release 1.1.

Commands
--------

::

   make GRADE=1ghz build/1ghz/tms_slice/reports/final.def PNR_THREADS=8 SYNTH_THREADS=4
   signoff run signoff/tms_slice_1ghz.toml --only timing,power,ir,placement,grid -j 6 --out build/1ghz/signoff/try3
   make 1ghz-sram-clock-pins QUERY_SPEF=build/1ghz/signoff/try3/parasitics/SS.spef
   make layout eco PNR_THREADS=4 SYNTH_THREADS=4
