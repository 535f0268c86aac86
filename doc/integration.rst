Rhodesite-TMS integration notes
===============================

Rhodesite-TMS (``tms_top``) is a hardened block of 397.9 by 159.8 um,
placed once in each of the chip's four egress pipelines. It schedules the
2,048 flows of one pipeline and works with four partners in the core clock
domain: the queue manager, the descriptor link memory, the packet-buffer read
controller and the 64 egress port FIFOs. Its ports, registers and
descriptor formats are given in the interface specification. The rules below
are what the chip must provide for the block to behave as specified there.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - clock
     - func mode
     - shift mode
     - notes
   * - ``core_clk``
     - 850 MHz (1.176 ns)
     - 100 MHz
     - every interface except the AHB-Lite slave
   * - ``bus_clk``
     - 400 MHz (2.5 ns)
     - 100 MHz
     - AHB-Lite slave only, asynchronous to ``core_clk``

The two clocks need no phase relation. They cross inside the block through
the configuration FIFO and the reset handshake alone. Both clock pins are at
the west end of the spine. The clock latency from each pin to the block's
registers is given in the Liberty views, and the chip's tree should balance
against it.

Port timing
-----------

Inputs are sampled and outputs are driven by registers inside the block, as
the interface specification, section Conventions, states. The chip may use
the following part of the period outside the block, before an input is
sampled or after an output changes.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 48

   * - interface
     - edge
     - outside the block
     - ports
   * - enqueue
     - west
     - 470 ps
     - ``enq_valid``, ``enq_ready``, ``enq_desc``
   * - dequeue
     - east
     - 530 ps
     - ``deq_valid``, ``deq_ready``, ``deq_desc``
   * - link fetch
     - east
     - 640 ps
     - ``fetch_req_*``, ``fetch_rsp_*``
   * - credits
     - east
     - 590 ps
     - ``credit_strobe``
   * - AHB-Lite
     - west
     - 1.0 ns
     - ``ahb_*``
   * - scan
     - west
     - 40% of the shift period
     - ``scan_en``, ``scan_in``, ``scan_out``

Resets
------

``core_rst_n`` and ``bus_rst_n`` are synchronous to their own clocks and are
used directly, with no synchronizer inside the block. The chip's reset
controller must therefore assert and release each one on an edge of its
clock, and the block's partners in that domain must leave reset on the same
edge. Each reset must stay low for at least 16 cycles of its own clock. Either
reset may be applied alone. The outcome of each, and of an access in the first
cycle after it, is given in the interface specification, section Resets.

A core reset must also reset the queue manager, the link memory's request
path, the packet-buffer read controller and the egress port FIFOs. The block
abandons its queues, its fetch tracker and its credit counts at a core reset,
and it restarts on the assumption that no fetch response is owed and every
port FIFO is empty (the design review, finding R9). A fetch response left over
from before the reset would be matched in order to a new request and would
install a descriptor of a dead list. Packets still in a port FIFO, or still
being read for it, would not be covered by the reloaded credit counter, and
credit strobes sent during the reset are lost.

After a core reset each slice clears its tables, so ``enq_ready`` and
``fetch_rsp_ready`` stay low during edges 0 to 127.

Queue manager
-------------

The queue manager owns the link memory. It must write each descriptor's link
entry before it presents the descriptor that follows it in the same flow on
``enq_desc``, and the write must be visible to any fetch that the block makes
after it accepts that descriptor. The block never drops an accepted enqueue,
because the list is already linked when the descriptor arrives. Bits [63:46]
of ``enq_desc`` are ignored.

``enq_ready`` is driven by a register. It falls while the enqueue FIFO of any
slice is nearly full, so the queue manager must hold a presented descriptor
until ``enq_ready`` is high.

Link memory
-----------

The link memory must answer every fetch within 48 core cycles, counted from
the edge at which the request is transferred on ``fetch_req`` to the edge at
which its response is presented on ``fetch_rsp``. The bound is derived in the
design plan, section Fetch round trip, and the block's full rate (one dequeue
request per cycle) holds up to it at every supported tracker size. To keep
that rate the link memory must also accept a request and return a response in
every cycle.

Responses must return in request order for each slice. Responses of
different slices may be interleaved in any order. The slice number in
``fetch_req_addr[23:21]`` must be returned in ``fetch_rsp_data[39:37]``,
because the block steers each response by those bits alone. A non-zero status
(``fetch_rsp_data[36:35]``) is applied as received and counted in
``LINK_ERROR_COUNT``. ``fetch_rsp_ready`` is low only during a core reset
and the table walk that follows it.

Descriptor reuse
----------------

Bit 46 of ``deq_desc`` (``fetch_follows``) is set when the flow holds further
packets, so a link fetch of that descriptor's address follows on
``fetch_req``. A descriptor sent with ``fetch_follows`` set, and its link
entry, must not be reused until the link memory has answered that fetch.
Otherwise the fetch could read the link of the descriptor's next use, and the
flow would continue with another flow's list. A descriptor sent with
``fetch_follows`` clear has no fetch and can be reused once its packet has
been read. The rule is stated in the interface specification, section Link
fetch.

Egress ports and credit
-----------------------

Each egress port p has a credit limit (``CREDIT_LIMIT``, reset 64 packets)
and returns one credit on ``credit_strobe[p]`` for every packet entry that
its FIFO frees. The block keeps the number of dequeue requests sent for a
port, less the strobes received for it, at or below the port's credit limit.
Two rules follow for the chip and its software:

- The port FIFO must hold at least as many packets as the port's credit
  limit.
- The credit limit must be above the reserve R = 40, or the port is never
  served. R is derived in the design plan, section Credit reserve.

A served port therefore needs a FIFO of at least 41 packets. The limits
return to 64 at every core reset, and a port FIFO shallower than 64 packets
needs its limit written before the first frame swap. No flow is credited
before that swap, because both frame lengths reset to 0.

Configuration bus
-----------------

The AHB-Lite slave follows the interface specification, section Configuration
registers. ``ahb_hreadyout`` is high during a bus reset and for IDLE
transfers, and wait states occur only in the data phase of an accepted
transfer. While the core domain is in reset, an access to a core register or
table ends with an ERROR response.

Physical integration
--------------------

The block routes M1 to M7. M8 and M9 carry its power mesh. The west end of
the spine carries the AHB-Lite, clock, reset, enqueue and scan pins, and the
east end the dequeue, fetch and credit pins.

A third of the M6 tracks over the block belong to the chip, for its buses to
the neighboring pipeline. They lie in horizontal bands that cross the full
width of the block at fixed heights. The block places no wire, strap or pin
in them, and the block's LEF leaves them out of its M6 obstructions, which is
where their positions are given.

The block is fed from bumps over its whole area:

- The bumps lie on a 50 um grid, VDD and VSS in a checkerboard, so the
  nearest bumps of one rail are 71 um apart (about 40 bumps, 20 a rail).
- Each bump lands on the block's M9 straps of its rail under its pad, and the
  IR analysis feeds it as source points on those straps.
- The pad width used in that analysis is at most 25 um (the design plan,
  section Power grid and IR drop), and the chip's pads must be at least that
  wide.

The block's IR limit, 3% of the supply on each rail at 1.25 times its
power-virus power, is analysed from the bumps to the cells with this bump
map. A chip bump map that differs from it needs a new IR run.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - bits of ``scan_in`` and ``scan_out``
     - clock
     - chain
   * - [31:0]
     - ``core_clk``
     - slice s, chain c at bit 4s+c
   * - [38:32]
     - ``core_clk``
     - the top's core chains
   * - [39]
     - ``bus_clk``
     - the top's bus chain

No chain is longer than 1,200 flip-flops, and no chain mixes the two clock
domains. ``scan_en`` selects shift and is also the test enable of every
clock gate. It must be high for the whole shift and low in functional
operation.

Hand-off views
--------------

The project's Makefile builds these views of the routed block.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - content
   * - GDS
     - the block's layout, with the eight slices and the SRAMs merged in
   * - LEF
     - the abstract, with the outline, pins, power pins, obstructions and
       the free M6 bands
   * - Liberty
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C)
   * - netlist
     - the routed, scan-stitched gate-level Verilog of the top and the slice
   * - SPEF
     - the extracted parasitics of the top and the slice
   * - SDC
     - the block's constraints, one file for each mode (func and shift)

The SRAMs have a typical timing view only and carry a 10% derate at every
corner. The figures in the Liberty views that pass through an SRAM are
therefore estimates.
