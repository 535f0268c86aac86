Top through global placement
============================

The top was floorplanned as two rows of four slices around a 28.08 um spine,
the lower row mirrored about x, first in a 401.3 by 160.9 um outline with
the slices every 100.224 um (channels of 2.2 um), and at commit 6ec627a in
a 397.9 by 159.8 um outline with the slices every 99.360 um (channels of
2.16 um). The slices were placed
from trial views written from their placed database.

The first placement missed by 324.7 ps (TNS −1,077.7 ps). Every failing path
but one started at ``core_rst_n``::

   -324.7  core_rst_n -> fetch_rsp_ready        combinational, across the block
   -153.7  chain 38 last flop -> scan_out[38]   chain ended 350 um from its port
   -115.7  core_rst_n -> enq_ready              combinational, west end
   -103.0  core_rst_n -> u_slice3/core_rst_n    reset used directly in the slice

The RTL gated both core-domain readies with the reset input, to keep them low
in the cycle in which the reset is first asserted. The reset pin is at the
west end and ``fetch_rsp_ready`` at the east end, and the budgets leave 31 ps
between them, so no layout can meet that path (review finding R16). The
interface specification now makes these readies registers, low from the
first edge at which the reset is sampled low. The slices register
``core_rst_n`` at their boundary, and the top counts the walk itself so that
the readies and the first tick stay at edge 128. The chains at the top now
run along the spine and turn back to their west-end ports.

With those changes (commit 8c15294) the top met with +108.3 ps, TNS 0 and hold
+17.2 ps at ideal clocks; the worst path is the configuration crossing's
bounded read of a FIFO slot. Shift mode met with +652.8 ps.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - first placement
     - −324.7
     - −1,077.7
     - +30.6
   * - after 8c15294
     - +108.3
     - 0
     - +17.2
   * - slice at 16 entries, 6ec627a
     - +132.9
     - 0
     - +17.2

The last run also reported the worst setup slack through each interface's
ports at SS: enqueue +485.9 ps, dequeue +462.9 ps, fetch +336.6 ps, credit
+292.0 ps and AHB-Lite +979.1 ps, so the enqueue paths that review finding
R14 concerned have room at this stage.

Not run: clock tree, routing, IR drop and flat timing through the slices.
