Rhodesite-TMS integration notes
===============================

Rhodesite-TMS (``tms_top``) is a hardened ASAP7 block of 397.872 by
171.180 um, placed once in each of the chip's four egress pipelines. Eight
hardened slices (``tms_slice``) stand in two rows around a spine that holds
the shared logic and every pin of the block. The interface specification
gives its ports, registers and descriptor formats, and the hand-off views give
its shapes and timing arcs. These notes give the rest of what the chip needs.

Each figure names the run that made it. The release run is that of release
1.1, whose top is release 1.0's routed top with its supply mesh redrawn
(runs, supply mesh ECO); the slice, and every figure of the top that the
mesh does not move, are as in release 1.0. Figures that rest on the SRAMs'
typical-only timing view or on their stated power are marked as estimates. The
1 GHz grade's figures, in section 1 GHz grade, come from the sign-off runs
of release 1.3.

Floorplan
---------

The block routes signals on M1 to M7 and carries its power mesh on M8 and M9.
Each slice is 97.200 by 64.800 um and routes M1 to M6. The slices are placed
as fixed blocks with the pin edge of every slice facing the spine.

.. list-table:: Slice placement (release run)
   :header-rows: 1
   :widths: 22 18 16 16 28

   * - instances, west to east
     - row
     - orientation
     - origin y (um)
     - origin x (um)
   * - ``u_slice0`` to ``u_slice3``
     - upper
     - R0
     - 105.300
     - 1.296, 100.656, 200.016, 299.376
   * - ``u_slice4`` to ``u_slice7``
     - lower
     - MX
     - 1.080
     - 1.296, 100.656, 200.016, 299.376

The lower row is the slice mirrored about x, so that its pin edge faces north.
The slices stand at a pitch of 99.360 um, which leaves channels of 2.160 um
between them (12 um at most). Each slice keeps a halo of 2 um in which no
standard cell is placed, and the channels hold no cells, because the block's
rows lie in the spine alone. The x origin of every slice lies on the
0.432 um grid on which placement sites and M5 tracks meet, so every slice
pin, on M5, lies on a track of the block. The spine is 39.420 um high
between the two rows, and 35.100 um of it holds rows.

Pins
----

All 446 signal pins lie on M4 at the two ends of the spine, each 0.192 by
0.024 um, at a pitch of 0.144 um. The table lists each edge from south to
north, and every bus runs from bit 0 at its south end.

.. list-table:: Pin sides and order (release run)
   :header-rows: 1
   :widths: 10 10 20 60

   * - edge
     - pins
     - y (um)
     - order from south to north
   * - west
     - 216
     - 70.092 to 101.052
     - ``enq_desc``, ``enq_valid``, ``enq_ready``, ``core_rst_n``,
       ``scan_en``, ``scan_in[23:16]``, ``scan_in[7:0]``,
       ``scan_in[39:32]``, ``core_clk`` (83.340), ``scan_out[23:16]``,
       ``scan_out[7:0]``, ``scan_out[39:32]``, ``bus_clk`` (86.940),
       ``bus_rst_n``, ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``,
       ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``,
       ``ahb_hwdata``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``,
       ``ahb_hrdata``
   * - east
     - 230
     - 69.084 to 102.060
     - ``scan_in[31:24]``, ``scan_out[31:24]``, ``fetch_rsp_data``,
       ``fetch_rsp_valid``, ``fetch_rsp_ready``, ``fetch_req_addr``,
       ``fetch_req_valid``, ``fetch_req_ready``, ``credit_strobe``,
       ``deq_valid``, ``deq_ready``, ``deq_desc``, ``scan_in[15:8]``,
       ``scan_out[15:8]``

Each slice's scan chains end at the nearer end of the spine. Slices 0, 1, 4
and 5 and the top's own chains use the west edge, and slices 2, 3, 6 and 7
the east edge.

M6 bands
--------

A third of the M6 tracks over the block belong to the chip, for its buses to
the neighboring pipeline. They lie in ten horizontal bands that cross the
whole width of the block. The block has no wire, strap or pin in them, and
its abstract leaves them out of its M6 obstruction. Every band covers whole
M6 tracks (0.016 + n × 0.064 um).

.. list-table:: M6 bands of the block (release run)
   :header-rows: 1
   :widths: 24 40 16 20

   * - over
     - y (um)
     - tracks each
     - width (um)
   * - lower slice row
     - 6.448 to 11.952, 22.640 to 28.144, 38.832 to 44.336,
       55.024 to 60.528
     - 86
     - 5.504
   * - spine
     - 72.432 to 79.088, 92.144 to 98.800
     - 104
     - 6.656
   * - upper slice row
     - 110.640 to 116.144, 126.832 to 132.336, 143.024 to 148.528,
       159.216 to 164.720
     - 86
     - 5.504

The bands hold 896 of the block's 2,674 M6 tracks (33.5%). In the slice's
own frame (R0) its four bands lie at 5.360 to 10.800, 21.552 to 26.992,
37.744 to 43.184 and 53.936 to 59.376 um, 85 tracks each and 33.6% of its
tracks. The block widens each of them to whole tracks of its own grid.

Power
-----

The block is fed from bumps over its whole area. They stand on a 50 um grid
centred on the die, eight columns by four rows, with VDD and VSS in a
checkerboard and VDD at the south-west corner. The nearest bumps of one rail
are 70.7 um apart.

.. list-table:: Bump plan (release run)
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - bump centres, x
     - 23.936 + 50·i um, i = 0 to 7
   * - bump centres, y
     - 10.590, 60.590, 110.590 and 160.590 um
   * - bumps
     - 32, 16 a rail
   * - pad width taken by the IR analysis
     - 20 um, fed as source points every 5 um along each M9 strap of its
       rail under the pad (three or four straps a pad, 243 points a rail)
   * - block supply pins
     - M9 straps, 2 um wide and 1 um apart, in VDD and VSS pairs every
       6 um, the first VDD strap's centre at x = 2.44 um

Each bump must land on the M9 straps of its rail under its pad, and the
chip's pads must be at least 20 um wide. A bump map that differs from this
one needs a new IR run of the block.

.. list-table:: Supply figures (release run, estimates)
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - supply
     - 0.70 V, timed at 0.63 V (SS) and 0.77 V (FF)
   * - block power at the power-virus activity
     - 391.8 mW, of which the slices take 8 × 48.14 mW and the spine's own
       cells 6.7 mW
   * - SRAM power in each slice
     - 45.7 mW, from the stated 3 mW (256x32) and 4 mW (128x64) at one
       access a cycle, scaled by the accesses of the busiest instance
   * - current on each rail
     - 560 mA, and 700 mA at 1.25 times the power
   * - mean current of one bump
     - 35 mA, and 44 mA at 1.25 times the power

The block's IR limit is 3% of the supply on each rail at 1.25 times its
power-virus power, counted from the bumps to the cells (2.4% at the
power-virus power itself). The slice takes 0.5% of it and the top 1.9%, as
the design plan derives in section Power grid and IR drop. The chip's own
drop, up to the bumps, must leave the block that whole share.

.. list-table:: Static IR drop at the power-virus power (release run, estimates)
   :header-rows: 1
   :widths: 34 22 22 22

   * - level
     - VDD
     - VSS
     - share
   * - slice
     - 0.237%
     - 0.265%
     - 0.5%
   * - top
     - 1.814%
     - 1.814%
     - 1.9%
   * - both, at 1.25 times the power
     - 2.56%
     - 2.60%
     - 3%

Both levels keep their shares. Each slice takes its supply from 14 M6 pins a
rail, and the block's M7 straps, 0.544 um wide in VDD and VSS pairs every
2.5 um, cross them over the width of the slice. The top's drop is largest
at the slices' supply nodes, 11.1 to 12.7 mV on VDD and 10.5 to 12.7 mV on
VSS, and the spine's own cells see at most 0.84% on VDD and 0.80% on VSS.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 48

   * - clock
     - func mode
     - shift mode
     - serves
   * - ``core_clk``
     - 850 MHz (1.176 ns)
     - 100 MHz
     - every interface except the AHB-Lite slave, and the scan chains on
       bits 0 to 38
   * - ``bus_clk``
     - 400 MHz (2.5 ns)
     - 100 MHz
     - the AHB-Lite slave and the scan chain on bit 39

The two clocks need no phase relation in func mode. They cross inside the
block only through the configuration FIFO and the reset handshake. Once both
resets have ended, the bus clock may stop while the bus is idle and neither
reset is asserted. Scheduling goes on with the configuration already applied.

The port budgets below count from the mean arrival of each clock at the
spine's registers, so the chip's tree must balance the block's clock pins
against the insertion delay in the table. The Liberty views carry the
insertion delay as their minimum and maximum clock tree paths.

.. list-table:: Mean clock insertion delay to the spine's registers (release run)
   :header-rows: 1
   :widths: 28 24 24 24

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 415.3 ps
     - 307.1 ps
     - 245.4 ps
   * - ``bus_clk``
     - 144.4 ps
     - 104.1 ps
     - 81.7 ps

Every register on a port path lies within 22.9 ps of its clock's mean
arrival (30 ps at most), and the clock skew is 39.2 ps. These are
sign-off's figures, which time each slice by its view. A slice's views give
the top's tree the mean clock arrival at the slice's port registers as the
slice's insertion delay, 182.2 ps at SS, 132.6 ps at TT and 104.2 ps at FF,
so the top's registers are balanced against the slice registers that they
exchange data with. Timed flat in release 1.0, the top's core registers saw
428.7 to 469.1 ps at SS and the slices' registers 383.8 to 493.2 ps. In the
release run, registers on the two sides of a slice edge are at most 23.1 ps
apart at SS and 18.5 ps at FF (flat timing).

Resets
------

``core_rst_n`` and ``bus_rst_n`` are synchronous and active low. The chip's
reset controller must assert and release each one on an edge of its own
clock, and hold it low for at least 16 cycles of that clock. Either reset may
be applied alone, with the outcomes that the interface specification gives in
section Resets.

At power-up the bus clock must run, with ``bus_rst_n`` low, before
``core_rst_n`` is released: the block must still sample ``core_rst_n`` low
at the second core edge after the first bus edge. The bus side's registers
take their reset only at bus edges. If the core side
left reset first, the reset handshake could read the power-up value of the
bus side's acknowledgement as the answer to the core's request, and the
core side would apply a configuration word that no write had set (runs,
proof of the reset handshake with late synchronizer inputs).

Like the other inputs, ``core_rst_n`` passes one register beside its pin at
the west end, and it takes the input budget of the west end's core ports
(section Port budgets). Edge A is the first edge at which the block samples
``core_rst_n`` low, and edge 0 the first at which it samples it high again.

.. list-table:: Reset latency
   :header-rows: 1
   :widths: 40 60

   * - path
     - latency
   * - ``core_rst_n`` to the spine's registers
     - one edge, through the register beside the pin. The core domain is in
       reset at edges A+1 to 0 and runs from edge 1
   * - ``core_rst_n`` to the slices' registers
     - two edges, since each slice registers the reset again at its edge.
       The slices are in reset at edges A+2 to 1 and run from edge 2
   * - ``bus_rst_n`` to the bus domain's registers
     - used directly, no register

A core reset must also reset the queue manager, the link memory's request
path, the packet-buffer read controller and the egress port FIFOs, at
edge A. A transfer at edge A is therefore abandoned by both sides. A partner
in reset must hold its valid outputs low from edge A+1. At that edge the
block's ready outputs still show their value from edge A, but an enqueue or
fetch response presented then is dropped and changes no queue, count or
counter.

The block abandons its queues, its fetch tracker and its credit counts at a
core reset and restarts on the assumption that no fetch response is owed
and every port FIFO is empty (the design review, finding R9). A fetch
response left over from before the reset would be matched to a new request
and would install a descriptor of a dead list. After a core reset each
slice walks its tables. ``enq_ready`` and ``fetch_rsp_ready`` are low from
edge A+2 and are set at edge 129, so the first enqueue or fetch response
after the reset is taken at edge 130 at the earliest.

Port budgets
------------

Every input is sampled and every output is driven by a register inside the
block. The chip may use the following part of each clock's period outside the
block, before an input is sampled or after an output changes, counted from
the mean clock arrival at the spine's registers (section Clocks). The minimum delay
outside the block is 0 on every port. The block's constraints take each
input as driven by a BUFx4_ASAP7_75t_R and each output as loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 16 38 14 16 16

   * - interface
     - ports
     - clock
     - func mode
     - shift mode
   * - enqueue
     - ``enq_valid``, ``enq_ready``, ``enq_desc``
     - ``core_clk``
     - 470 ps
     - 470 ps
   * - dequeue
     - ``deq_valid``, ``deq_ready``, ``deq_desc``
     - ``core_clk``
     - 530 ps
     - 530 ps
   * - link fetch
     - ``fetch_req_*``, ``fetch_rsp_*``
     - ``core_clk``
     - 640 ps
     - 640 ps
   * - credits
     - ``credit_strobe``
     - ``core_clk``
     - 590 ps
     - 590 ps
   * - core reset
     - ``core_rst_n``
     - ``core_clk``
     - 470 ps
     - 470 ps
   * - AHB-Lite
     - ``ahb_*``
     - ``bus_clk``
     - 1.0 ns
     - 1.0 ns
   * - bus reset
     - ``bus_rst_n``
     - ``bus_clk``
     - 1.0 ns
     - 1.0 ns
   * - core scan chains
     - ``scan_in[38:0]``, ``scan_out[38:0]``
     - ``core_clk``
     - 470 ps
     - 4.0 ns
   * - bus scan chain
     - ``scan_in[39]``, ``scan_out[39]``
     - ``bus_clk``
     - 1.0 ns
     - 4.0 ns
   * - scan enable
     - ``scan_en``
     - ``core_clk``
     - held low
     - 4.0 ns

Scan
----

The block has 40 scan chains, none of which mixes the two clocks. To shift,
the chip holds ``scan_en`` high for the whole shift and runs both clocks at
the tester's one period of 10 ns. ``scan_en`` is also the test enable of
every clock gate, so every register shifts. The resets may stay asserted,
because they act on the functional data path alone. ``scan_en`` must be low
in functional operation.

ASAP7's scan flip-flop has an inverted output only, so a chain delivers the
bits shifted into it either as they were or inverted, as the table gives.

.. list-table:: Scan chains (release run, scan shift of the routed netlists)
   :header-rows: 1
   :widths: 24 14 40 10 12

   * - bits of ``scan_in`` and ``scan_out``
     - clock
     - chain
     - flops
     - output
   * - 4s, 4s+2 (s = 0 to 7)
     - ``core_clk``
     - slice s, chains 0 and 2
     - 555
     - inverted
   * - 4s+1, 4s+3 (s = 0 to 7)
     - ``core_clk``
     - slice s, chains 1 and 3
     - 556
     - true
   * - 32, 33, 35, 37
     - ``core_clk``
     - the top's core chains
     - 961
     - inverted
   * - 34, 36, 38
     - ``core_clk``
     - the top's core chains
     - 962
     - true
   * - 39
     - ``bus_clk``
     - the top's bus chain
     - 452
     - true

A full load therefore takes 962 shift cycles. The project constrains and
checks the shift alone, and it has no capture mode constraints or test
patterns.

Partners in the core clock domain
---------------------------------

The queue manager must write each descriptor's link entry before it
presents the descriptor that follows it in the same flow on ``enq_desc``, and
the write must be visible to every fetch that the block makes after it
accepts that descriptor. The block never drops an accepted enqueue.

The link memory must answer every fetch within 48 core cycles, from the edge
at which the request is transferred on ``fetch_req`` to the edge at which the
block samples its response on ``fetch_rsp``. It must be able to accept a
request and return a response in every cycle, which the throughput figure
assumes, but ``fetch_req_ready`` may still fall at any time. The bound is
derived in the design plan, section Fetch round trip. Responses must return
in request order for each slice, and the slice number in
``fetch_req_addr[23:21]`` must come back in ``fetch_rsp_data[39:37]``,
because the block steers each response by those bits alone. A descriptor sent
with ``fetch_follows`` set must not be reused until the link memory has
answered its fetch (the interface specification, section Link fetch).

Each egress port's FIFO must hold at least as many packets as the port's
credit limit, and a served port's limit must be above the reserve of 40, so
a served port needs a FIFO of at least 41 packets. The limits return to 64 at
every core reset, so a FIFO shallower than 64 packets needs its limit written
before the first frame swap.

1 GHz grade
-----------

The 1 GHz grade is the same block built for a core clock of 1.000 ns, 1,000
Mpps. It replaces the 850 MHz grade in place: the outline, the pins and
their order, the bump plan, the block's supply pins on M9 and the layers are
those of the sections above, and so are the resets, scan, the port budgets
and the hand-off. The grade's views and reports are written into
``build/1ghz/handoff`` (``make handoff``). This section gives what differs.

.. list-table:: What differs at 1 GHz (release run of release 1.3)
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - 850 MHz grade
     - 1 GHz grade
   * - ``core_clk`` in func mode
     - 850 MHz (1.176 ns)
     - 1 GHz (1.000 ns)
   * - core to bus clock ratio
     - 2.125
     - 2.5
   * - bound of the configuration crossing's paths, both modes
     - 1,176 ps
     - 1,000 ps
   * - core scan chains in func mode, 40% of the period
     - 470 ps
     - 400 ps
   * - clock insertion delay in the top's views, ``core_clk``, SS / TT / FF
     - see section Clocks
     - 347 to 386 ps / 261 to 288 ps / 210 to 233 ps
   * - clock insertion delay in the top's views, ``bus_clk``, SS / TT / FF
     - see section Clocks
     - 110 to 121 ps / 82 to 90 ps / 66 to 72 ps
   * - link memory's round trip
     - 48 core cycles (56.5 ns)
     - 48 core cycles (48 ns)
   * - power at the power-virus activity (estimate)
     - 391.8 mW
     - 459.1 mW, of which the slices take 8 × 56.37 mW
   * - current on each rail (estimate)
     - 560 mA, 700 mA at 1.25 times
     - 656 mA, 820 mA at 1.25 times
   * - mean current of one bump (estimate)
     - 35 mA, 44 mA at 1.25 times
     - 41 mA, 51 mA at 1.25 times
   * - static IR drop, slice (estimate)
     - 0.237% VDD, 0.265% VSS, share 0.5%
     - 0.244% VDD, 0.273% VSS, share 0.35%
   * - static IR drop, top (estimate)
     - 1.814% on each rail, share 1.9%
     - 1.764% VDD, 1.776% VSS, share 2.05%
   * - both levels at 1.25 times the power (estimate)
     - 2.56% VDD, 2.60% VSS
     - 2.51% VDD, 2.56% VSS

The outline did not move: the slice synthesized to 1,468 um² of cells at
scan-flop area, inside the 1,481 um² that its outline holds at 54%, so the
grade is a drop-in. Inside the block the grid differs, which the chip does
not see. Each slice has 19 M6 supply pins a rail, every 2.1 um, and the
top's M7 straps stand in VDD and VSS pairs every 1.874 um. The M9 straps
that the bumps land on are those of section Power, the first VDD strap's
centre at x = 2.44 um.

The link memory's bound of 48 core cycles stays as section Partners in the
core clock domain gives it, and at 1 GHz it is 48 ns, where the 850 MHz
grade allowed 56.5 ns. Only a block built with 8 tracker entries needs it.
The bound is 8·E − 10 cycles for E entries (the design plan, section Fetch
round trip), so the block as built, with 24, allows 182 cycles, and a link
memory that keeps its 56.5 ns (57 cycles) needs 9 entries or more.

Hand-off
--------

``make handoff`` writes these files of both levels from the routed layout
into ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``LEVEL.gds``
     - layout, the top's with the slices merged in
   * - ``LEVEL.lef``
     - abstract with the M6 bands left open
   * - ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C)
   * - ``LEVEL.v``, ``LEVEL.spef``, ``LEVEL.def``
     - routed, scan-stitched netlist, its extracted parasitics and the
       routed design
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode
   * - ``timing/LEVEL_MODE_CORNER.rpt``
     - setup and hold at SS and FF in both modes, with the worst paths of
       each path group

The constraints count their port budgets from the mean clock arrival
through sign-off's own SDC helper, which must be at hand wherever they are
read.

Each Liberty corner is written in a session of its own, because with
several corners loaded every view takes the slow clock-to-output. The
constraints of a view have no ``set_driving_cell``, which would add the
port driver to every arc, and the views keep the scan arcs for shift mode.
The top's views are written from its routed database and parasitics with
the slice's view of the same corner in place of each slice. A timing model
cannot hold the path exceptions of the configuration crossing, so the top's
views leave them out. Those paths lie between registers inside the block.

The timing reports read the layout's own extraction, and sign-off's figures
govern where the two differ.

The SRAMs' cells in the GDS are empty, so their layout must be merged at
the chip.

The SRAMs have a typical timing view only and carry a 10% derate at every
corner. Every arc of the Liberty views and every path of the timing reports
that passes through an SRAM is therefore an estimate, and so are the power,
current and IR figures above, which rest on the SRAM power that the
statement of work gives.
