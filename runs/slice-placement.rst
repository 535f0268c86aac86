Slice through global placement
==============================

The slice was first floorplanned at 54% starting utilization in a 98.01 by
65.34 um outline (3:2), scan flops were swapped in after the floorplan, and
global placement ran with timing and routability driven. Four chains of 516
to 517 flops were stitched by location.

The first run, on RTL that still refused fetch responses once its two-entry
response queue filled, met with +65.9 ps. Its worst path ran from the queue
table's operation address through two fan-out buffers of 46 and 57 loads to
the tracker's unsent count (24 cells). The credit loop out of the flow table
had +173 ps, with the SRAM read at 239.8 ps (218 ps and the 10% derate).

After the response-path and walk fixes (commit 8c15294) the slice met with
+163.5 ps, TNS 0 and hold +18.3 ps at ideal clocks. Shift mode met with
+5,582 ps. The placed checks found no unconstrained endpoint, unmatched
constraint, illegal macro or unconnected supply in either mode.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - first placement
     - +65.9
     - 0
     - +18.3
   * - after 8c15294
     - +163.5
     - 0
     - +18.3
   * - 16 entries, 6ec627a
     - +111.1
     - 0
     - +17.4

With the tracker at 16 entries (runs, first synthesis) the slice
synthesizes to 8,915 cells, its die shrinks to 97.20 by 64.80 um at 55.2%,
and four chains of 507 to 508 flops hold its 2,029 flops. The placed
netlist proves equal to the RTL in about a minute, with scan held off.

Not run: clock tree, routing, parasitics extraction and the fast corner.
