Slice clock leaves of the 1 GHz top
===================================

With the SRAM clock buffers of the 1 GHz slice at their pins (runs, SRAM
clock buffers of the 1 GHz slice), the slice's views moved by about 3 ps,
and the top's tree builder, given those views, built a different tree. The
targets check on the rebuilt top then failed one target of the plan (slice
port budgets, 30 ps between registers across a slice edge)::

   FAIL  clock skew at the slice edges, func SS: worst 30.3 ps at u_slice3 (u_slice3/u_frame_reader.slot_hold$_SDFF_PP0_/CLK to u_slot_timer.hold$_SDFF_PP0_/CLK), over 13632 paths between registers; at most 30 ps

Sign-off's clock checks of the top passed on that database (record run of
commit 2f3410a), because they time the slices by their views.

Cause
-----

The new tree gives each slice's clock pin a leaf buffer of its own, placed
at the pin, where release 1.2's tree shared a leaf in the spine between a
north and a south slice. The leaves of the four outer slices stood 80 um or
more from their branch buffers, the others 65 um or less. At the routed
slow corner the leaves of slices 3 and 7, fed by a 176 um net of which
52 um ran on M4, saw 77 to 79 ps of input slew against 54 to 59 ps at the
others, and the slice pins arrived at 243 to 266 ps, slices 3 and 7 last.
The tree's placement estimate had put slice 3 at 240 ps, among the others,
so the tree builder had nothing to balance.

Fix
---

The top's clock hook of the 1 GHz grade (``cts_slice_leaves.tcl``) moves
a slice's leaf that stands more than 70 um from its branch to the middle of
that wire and gives it the tree's largest buffer (BUFx12). The repair that
follows legalizes it. This moved the leaves of slices 0, 3, 4 and 7. The
850 MHz top keeps its hook, and its DEF and the ECO's stay byte for byte
those of release 1.1.

Results
-------

Routed top at SS with its extracted parasitics (slice pins), and the
project's flat timing and targets check.

.. list-table::
   :header-rows: 1

   * - figure
     - before (2f3410a)
     - after (46d9c11)
   * - arrival at the slices' clock pins, SS
     - 243.3 to 265.5 ps
     - 235.1 to 246.3 ps
   * - clock skew at the slice edges, SS / FF
     - 30.3 ps / 25.8 ps
     - 24.0 ps / 19.7 ps
   * - slice registers against the top's mean, SS
     - +16.5 ps at u_slice3
     - -8.4 ps at u_slice6
   * - flat setup, func SS
     - +47.5 ps
     - +47.5 ps
   * - flat hold, func FF / shift FF
     - +11.5 ps / +7.0 ps
     - +11.2 ps / +7.4 ps
   * - router's count
     - 0
     - 0

Sign-off of the top, record runs of both databases:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - before (2f3410a)
     - after (46d9c11)
   * - setup, func SS
     - +10.4 ps
     - +58.5 ps
     - +73.6 ps
   * - hold, worst of both modes at SS, TT and FF
     - +10.4 ps
     - +3.7 ps
     - +3.7 ps
   * - mean clock arrival at the port registers, SS
     - not recorded
     - 405.9 ps
     - 400.9 ps
   * - cell area
     - 5,111.8 um²
     - 5,037.2 um²
     - 5,036.6 um²
   * - static IR, VDD / VSS
     - 1.764% / 1.776%
     - 1.764% / 1.776%
     - 1.764% / 1.776%

Both trees of release 1.3 clock the top's registers 20 to 35 ps later than
release 1.2's did (the top's views, section 1 GHz grade of the integration
notes). That gives the fetch inputs more setup margin, and takes it from
the inputs' hold: the worst hold is now in shift mode at FF, from
``scan_en`` to a scan flop of an enqueue FIFO, +3.7 ps beyond the 10 ps
uncertainty.

Commands
--------

::

   make GRADE=1ghz BUILD=build/1ghz layout PNR_THREADS=8
   make GRADE=1ghz BUILD=build/1ghz flat-timing check-targets (with the routed inputs that make signoff passes)
   make 1ghz-route-check-tms_top
