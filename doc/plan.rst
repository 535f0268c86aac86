Rhodesite-TMS design plan
=========================

Rhodesite-TMS is the egress scheduler of one traffic-manager pipeline on a
router line card. It shapes 2,048 flows with shaped deficit round-robin
(SDRR), as defined in the thesis "A Class of Shaped Deficit Round-Robin
(SDRR) Schedulers", chapters 2 and 3. The block is eight identical slices of
256 flows (``tms_slice``) and a top (``tms_top``) that holds the shared
logic. Each slice is one hardened partition, placed eight times. The kit is
ASAP7 and the core clock is 850 MHz (1.176 ns). Ports, registers and the
outcome of colliding requests are given in the interface specification; this
plan gives the structure, the sizes and the margins. A second grade of the
same block at 1 GHz is given in section 1 GHz speed grade.

Data flow
---------

Enqueue descriptors enter at the west end of the spine, pass one register,
and are routed to a FIFO beside the slice that the flow number names. The
slice appends them to the flow's queue in its queue table.

The slot timer ticks all eight slices together. At each tick a slice reads the
flow named by its active frame table, credits 64 bytes, and commits the
flow's head packet when the deficit allows. Committed flows wait in a
256-bit eligibility bitmap. A round-robin pick, masked by the port-ready
vector, pops the head from the queue table and sends a dequeue request.
When more packets follow, the descriptor-fetch tracker asks the link memory
for the next descriptor, whose response becomes the new head.

Dequeue and fetch requests of the eight slices meet in two registered 8:1
round-robin trees along the spine, whose roots sit at the east end beside
their ports. Fetch responses are steered back by their slice bits. Each pick
is reported to the top, which keeps one credit counter per egress port and
fans the port-ready vector back to the slices.

Configuration writes arrive over AHB-Lite on ``bus_clk``, cross into the core
domain through an asynchronous FIFO, and are broadcast along the spine.

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - unit
     - function
     - storage
   * - frame reader
     - reads the active frame table a word (four slots) ahead, delivers one
       slot per tick through a slot queue, applies the frame length mask,
       swaps tables at the frame boundary, writes shadow words
     - two fakeram7_256x32 (1RW): active and shadow
   * - flow-state pipeline
     - reads the flow word and the queue word of each slot, adds the credit,
       caps it, compares with the head length, commits and writes the flow
       word back
     - two fakeregfile_128x64 (1R1W), flows interleaved by bit 0
   * - queue-state update
     - enqueue, pop at a pick, head update from a fetch response
     - two fakeregfile_128x64 (1R1W), flows interleaved by bit 0
   * - eligibility bitmap and pick
     - 256 bits, round-robin pick masked by port-ready, dequeue output
       queue
     - flip-flops
   * - descriptor-fetch tracker
     - ``FETCH_ENTRIES`` in-flight fetches (flow and address), matched to
       responses in order
     - flip-flops

Memory words
~~~~~~~~~~~~

.. list-table:: Flow word (flow table)
   :header-rows: 1

   * - bits
     - field
   * - [17:0]
     - deficit, signed bytes
   * - [33:18]
     - burst limit, bytes
   * - [34]
     - hold tag: the head tag of the last committed packet
   * - [63:35]
     - unused, written 0

.. list-table:: Queue word (queue table)
   :header-rows: 1

   * - bits
     - field
   * - [20:0]
     - head address
   * - [41:21]
     - tail address
   * - [55:42]
     - head length
   * - [62:56]
     - packet count, saturating at 127
   * - [63]
     - head tag, inverted each time a new head is installed

A flow's head is committed when its hold tag equals its head tag. A commit
copies the head tag into the hold tag, and a new head (an enqueue into an
empty queue, or a fetch response) inverts the head tag, so the flow can commit
again only once its next head is known.

The list is walked by head and tail addresses: more packets follow the head
while they differ. The count is an occupancy figure. It saturates at 127 on
enqueue, falls by one on a pop that leaves packets (never below 1), and is 0
exactly when the queue is empty.

A read of a 1R1W register file at the same edge as a write to the same word
returns the old word, and the simulation models of the macros behave the
same way. A masked write replaces the masked bits and leaves the others. Each
pipeline writes its tables two edges after the read, so it forwards the words
of the two writes still in flight to every read of the same word.

Queue operations
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - operation
     - update
   * - enqueue, empty
     - head = tail = addr, head length = length, count = 1, head tag
       inverted
   * - enqueue, not empty
     - tail = addr, count = min(count + 1, 127)
   * - pop, head = tail
     - count = 0; no fetch
   * - pop, head ≠ tail
     - count = max(count − 1, 1); fetch of the head address
   * - fetch response
     - head = next address, head length = next length, head tag inverted

Queue operations take a bank's read port ahead of slot lookups, except that
enqueues take at most one read in four of a bank while a slot for that bank
waits. Writes in flight are forwarded to slot lookups and to queue
operations alike. Because a read at the edge of a write returns the old word,
the words in flight are both the write-back register and the word being
written at the read's edge, in the flow table and the queue table alike.

A pick is held while the tracker entries in use, counting pops already past
the pick, would fill the tracker, so two picks in consecutive cycles cannot
overflow it.

A tracked fetch response is applied in the cycle after it is taken, ahead of
pops and enqueues, and the slice's pick waits in that cycle. The slice can
therefore take a response in every cycle, which the top needs because its
response path has no room to buffer. An untracked response is dropped
without using the table and does not hold the pick.

Slot operation
~~~~~~~~~~~~~~

A slot reads the flow word and the queue word in the same cycle, from the
two separate macros. The next cycle adds 64 bytes, caps at the burst limit,
compares with the head length, subtracts on a commit, and writes the flow word
back with the burst-limit bits masked out. The same flow can be credited in
consecutive cycles, so forwarding mux, add, cap, compare and subtract form a
one-cycle loop that ends in the register feeding the next slot's forwarding
mux. The SRAM read data enters this loop directly.

A burst-limit write uses the write mask alone, so a slot's write-back cannot
undo it and it cannot undo a slot. A pending burst-limit write holds the
slice's slot queue for one cycle to open a gap on the write port, and it
updates any copy of the flow word in the forwarding registers.

Slice boundary
~~~~~~~~~~~~~~

Every port of ``tms_slice`` is registered inside the slice.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - port
     - dir
     - width
     - function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - core clock and synchronous reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan; the four chains are stitched in the layout
   * - ``tick_valid``, ``tick_pos``, ``tick_swap``
     - in
     - 1, 10, 1
     - slot tick, its frame position, and the swap taken at this tick
       (position 1,008); roles exchange at the next position 0
   * - ``slot_hold``
     - out
     - 1
     - slot queue nearly full; the timer stops while any slice holds
   * - ``cfg_valid``, ``cfg_kind``, ``cfg_index``, ``cfg_data``
     - in
     - 1, 2, 8, 32
     - configuration write for this slice: kind 0 frame word (index = word),
       1 burst limit (index = local flow), 2 shadow frame length
   * - ``enq_valid``, ``enq_ready``
     - in, out
     - 1, 1
     - enqueue handshake
   * - ``enq_flow``, ``enq_addr``, ``enq_length``
     - in
     - 8, 21, 14
     - enqueue descriptor
   * - ``deq_valid``, ``deq_ready``
     - out, in
     - 1, 1
     - dequeue handshake
   * - ``deq_flow``, ``deq_addr``, ``deq_length``, ``deq_fetch_follows``
     - out
     - 8, 21, 14, 1
     - dequeue request
   * - ``fetch_req_valid``, ``fetch_req_ready``, ``fetch_req_addr``
     - out, in, out
     - 1, 1, 21
     - link fetch request
   * - ``fetch_rsp_valid``, ``fetch_rsp_ready``, ``fetch_rsp_data``
     - in, out, in
     - 1, 1, 37
     - link fetch response: status [36:35], next length [34:21], next
       address [20:0]
   * - ``port_ready``
     - in
     - 64
     - ports with credit above the reserve
   * - ``pick_valid``, ``pick_port``
     - out
     - 1, 6
     - port of each pick, for the credit counters
   * - ``busy``
     - out
     - 1
     - table walk running
   * - ``active_length``, ``shadow_length``
     - out
     - 11, 11
     - frame lengths of the active and shadow tables
   * - ``untracked_count``, ``link_error_count``
     - out
     - 16, 16
     - status counters

Top
---

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - unit
     - function
   * - AHB-Lite slave
     - bus clock domain, zero-wait writes while the crossing has room and
       wait states when it has not, address decode, ERROR for core
       registers while the core domain is in reset
   * - configuration crossing
     - asynchronous FIFO of writes from bus to core, Gray-coded pointers
       behind the synchronizer wrapper, a read-return path, and the reset
       handshake
   * - configuration fan-out
     - registered broadcast of writes along the spine to the eight slices
   * - slot timer
     - slot interval, frame position, swap, one tick to every slice in the
       same cycle
   * - enqueue router
     - port register, then one FIFO per slice beside its slice; enq_ready is
       a register, low while any slice FIFO is nearly full
   * - dequeue merge
     - registered 8:1 round-robin tree in three levels; adds the slice
       number to the flow number
   * - fetch merge and steering
     - registered 8:1 round-robin tree for requests, steering of responses
       by their slice bits
   * - credit counters
     - 64 signed counters, strobe increment and pick decrement, port-ready
       vector fanned out to the slices

Latency
-------

From the slot timer's tick register to the block's dequeue port, with nothing
in contention:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - slot tick to the slice's input register
     - 1
   * - flow and queue table read, credit and commit
     - 2
   * - pick, bypassing an empty bitmap
     - 1
   * - queue table read of the head, slice output register
     - 1
   * - dequeue merge, three registered levels
     - 3
   * - block output register
     - 1
   * - total
     - 9

The pick drives the queue table's read address in its own cycle. The
requirement is 10 cycles.

Credit reserve
--------------

A pick in cycle c is registered at the slice edge (c+1), subtracted in the
counter (c+2), compared into the port-ready register (c+3), registered in
the spine fan-out (c+4) and in the slice's input register (c+5). Picks in
cycles c to c+4 therefore cannot see it, L = 5 cycles. Each slice picks at
most once a cycle, so up to 8·L = 40 picks for one port can pass the mask
after the counter last read above the reserve. The reserve is R = 40, and a
port's counter never falls below 0.

The plan first bounded R by 32, one picked packet per flow in the window.
That does not hold: a pick that empties a flow's queue, an enqueue into it
and a slot for it in the following cycles let the flow be picked again four
cycles later. The bound on the slices' pick rate holds in every case.

Fetch round trip
----------------

A tracker entry lives for the link memory's round trip plus the block's own
path: the fetch request through the slice register, the three merge levels
and the port register (5 cycles), and the response through the port
register, the steering register and the slice register into the queue table
(about 5 cycles). One pop every 8 cycles at ``FETCH_ENTRIES`` = E needs

   round trip + 10 ≤ 8·E

which at E = 8 gives 54 cycles. The integration notes ask for at most 48,
and the testbench's link memory answers in 48 cycles. At 1 GHz these 48
cycles are 48 ns (section 1 GHz speed grade).

Resets
------

Both resets are synchronous, and every register resets synchronously,
because ASAP7's scan flip-flops have no asynchronous reset. ``bus_rst_n`` is
used directly, because the bus domain stays at the west end beside its pin.

``core_rst_n`` is registered once beside its pin at the west end of the
spine. The top's core logic takes its reset from that register, and each
slice registers the top's copy again at its boundary, like its other inputs.
Taken directly, the reset has the period less its 470 ps input delay and
the setup uncertainty, 671 ps, to reach about 7,000 registers along a
400 um spine. The first routed top missed that by 150.8 ps at 21 endpoints
at SS, because the fan-out tree and the wire to the east end took more than
the estimate. From the register the path has the whole period, less the
setup uncertainty::

   budget       1,176 − 35 = 1,141 ps
   need         register 60 + 400 um of buffered wire 280
                + fan-out tree to the top's registers, five levels, 150
                + gate and setup 50 ≈ 540 ps

One register therefore leaves about half the period, and a second stage
would only add a cycle. The path from the register to the farthest slice
pin, about 350 um, needs about 340 ps with the skew to the slice's
registers, within the top's 500 ps share of a slice port (section Slice port
budgets). At 1 GHz the budget is 965 ps and the top's share 450 ps (section
1 GHz speed grade).

Edge A is the first edge at which the pin is sampled low, and edge 0 the
first at which it is sampled high again. The reset then reaches the logic
as follows:

.. list-table::
   :header-rows: 1

   * - logic
     - reset taken from
     - in reset at edges
     - first runs at edge
   * - top, core domain
     - the reset register beside the pin
     - A+1 to 0
     - 1
   * - slice
     - its own register of the top's copy
     - A+2 to 1
     - 2

After a core reset each slice walks its flow and queue tables for 128
cycles to clear them, and its ports stay not ready until the walk ends, at
edge 129. Configuration writes that reach the core side during the walk are
held in the crossing until it ends, so a burst-limit write accepted on the
bus right after the reset is not cleared by the walk, and the bus sees wait
states once the crossing is full. The top counts the same walk from its own reset, one edge ahead of
the slices, so that its ready registers are set at that edge. Every
core-domain port of the block is a register of the top, so each port reacts
to the reset at edge A+1, one edge after the pin. The block's partners are reset at edge A,
and the interface specification, section Resets, gives the outcome of a
transfer at either edge. The frame tables are not cleared, because both
frame lengths reset to 0 and no slot credits until software has written a
table and swapped it in.

A reset of one domain alone clears the configuration crossing by handshake.
Each domain's reset is carried into the other by the synchronizer wrapper and
held until the other side acknowledges it. The reading side stops before
either pointer is cleared, neither side resumes until both are clear, and a
read waiting for the core side ends with ERROR. A pulse of 16 cycles of its
own clock is the minimum for each reset.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - core_clk
     - bus_clk
     - scan_en
   * - func
     - 1.176 ns
     - 2.5 ns, asynchronous
     - 0
   * - shift
     - 10 ns
     - 10 ns
     - timed as an input

Uncertainty is 35 ps for setup and 10 ps for hold. Timing is signed off at SS
(0.63 V, 100 C) and FF, with 5% OCV, and the SRAMs, which have a typical view
only, carry a 10% derate. The two clocks cross only through the
configuration FIFO and the reset handshake, each bounded by set_max_delay of
one core period with its hold check removed. The clocks and bounds of the
1 GHz grade are given in section 1 GHz speed grade.

Scan and clock gating
---------------------

Full scan replaces every flip-flop after the floorplan and stitches chains by
location after the first global placement. Chains never mix clock domains. A
slice has four chains. The top has seven core chains and one bus chain, and
brings each slice chain to block ports. No chain is longer than 1,200
flip-flops. Clock gates sit behind a wrapper around ICGx1 with the test enable
on ``scan_en``.

Floorplan
---------

Slice
~~~~~

The slice outline is sized for 54% utilization of cells and macros at the
first placement. The floorplan script takes the cell area from synthesis,
with every flip-flop at the area of its scan twin, and grows a 3:2 die in
steps of two rows by fifteen sites until the core holds it, with one row
pair (0.54 um) around the core. With ``FETCH_ENTRIES`` at 24 and the frame
reader's one waiting entry (runs, tracker size)::

   cells     1,470 um² with scan twins (planned 3,400, an estimate)
   macros    2 × 8.36 × 42.0 + 4 × 8.36 × 33.6 = 702 + 1,124 = 1,826 um²
   core      (1,470 + 1,826) / 0.54 ≈ 6,100 um², 6,124.8 um² at 53.8%
   die       97.20 × 64.80 um with 0.54 um around the core (3:2)

The plan's 25,000 cells were an estimate. The slice holds every unit of the
plan at about 9,300 cells with ``FETCH_ENTRIES`` at 24, the top of its
range, so the outline follows the synthesized area instead. At the first
synthesis the die had 1.08 um around its core, which put the 24-entry slice
one step above the 6,500 um² that its outline may take.

The long edge faces the spine. All signal pins, about 350, sit on that
edge with ``core_clk`` in its middle. On M5 at every fourth track (0.192 um)
they take about 350 × 0.192 ≈ 67 um of the 97 um edge.

The six macros stand in one row along the opposite long edge. Their pins are
on one side, on M4, so they stand in facing pairs that share a pin channel:
the frame tables at one end, the flow tables in the middle and the queue
tables at the other end. The macros take 6 × 8.36 ≈ 50 um of the edge, which
leaves the rest of the row for the three pin channels and logic. The
flow-state pipeline sits between the flow tables and the bitmap, and the
interface registers line the spine edge.

The slice routes M1 to M6. A third of its M6 tracks stay free for the
chip's buses across the block, in horizontal bands at fixed heights that run
the full width of the slice. At the M6 pitch of 0.064 um that is
65.3 / 0.064 / 3 ≈ 340 of the 1,020 tracks, in four bands spread
evenly over the height. The bands hold no signal wire and
no power strap of the slice, and their positions are set in the floorplan
script.

Top
~~~

The top is two rows of four slices around a horizontal spine. The lower row
is the slice mirrored about x, so every slice's pins face the spine. Channels
between slices are at most 12 um. The slices need no cells in their
channels, so each channel is the 2 um halo, snapped to the 0.432 um grid on
which sites and M5 tracks meet::

   slice pitch  97.20 + 2 → 99.360 um, channel 2.160 um
   width        3 × 99.360 + 97.20 + margins = 397.872 um
   spine        39.42 um, set by the busiest cut (39.3 um needed)
   height       2 × 64.80 + 39.42 + margins = 171.180 um

The spine holds all of the top's logic, about 20,800 cells and 4,100 um² at
synthesis with scan twins. At 50% of its rows that needs 24.9 um of its
height. The west end of the spine carries the AHB-Lite, clock, reset,
enqueue and scan ports, and the east end the dequeue, fetch and credit
ports, which puts the merges' roots beside their ports. The longer end's
pins, at every other M4 track, need 26.1 um.

Spine height
~~~~~~~~~~~~

The spine's height is set by the wires that run along it, and these are
not spread evenly. The enqueue bus and the configuration broadcast start at
the west end, while the credit counters, the merge roots and the fetch
steering stand at the east end. The buses that run east from the slices and
west to them therefore meet in the eastern half::

   cut east of column 2, per column to the west (0, 1, 2)
     port-ready copy                64 bits each           192
     dequeue merge outputs          47 + 48 (slice bits)    95
     fetch request merge outputs    24 + 25                 49
     pick reports                   6 slices × 7            42
   shared buses
     enqueue 64, fetch response 40, slot tick 12           116
   column 3
     configuration 2 × 44, slot hold 2, FIFO flags 2,
     scan chains 8, reset 1                                101
     status read-back to the west end, 2 × 55       up to  110
                                                          ----
                                                 about 600 to 700 bits

Buffered and detoured, these took more tracks than bits. In the first
routed top (release run), with a 26.46 um spine, the routed wires on M2, M4
and M6 that cross a vertical line through the spine peaked at 1,009, flat
from x = 180 to 320 um and below 460 west of x = 70 um. Global routing of that top
overflowed by 18,224 tracks, all of it on the horizontal layers of the
spine's eastern half (runs, spine routing).

A micron of spine holds about 42.7 horizontal tracks that signals can use:
M4 at 20.8, half of M2's 27.8 beside the cells' pins, and the free two
thirds of M6, less its power straps, at 8.0. At most 60% of them may be
filled at the busiest cut::

   1,009 / (0.60 × 42.7) = 39.3 um

The snapped spine is 39.42 um, within the 45 um that the outline allows.
Global routing then assumes a 15% reserve on M4 and M6, which carry no cell
pins in the spine, and the platform's 25% on the other layers.

The top routes M1 to M7, with M8 and M9 for power. It keeps a third of its
own M6 tracks free in the same way, in the channels along the slices' bands
and in the spine.

Clock structure
---------------

``core_clk`` enters each slice at the middle of its spine edge and the top
at the west end of the spine. At both levels the layout's tree builder makes
a buffered tree, sized for wires on M5, whose resistance is a third of the
platform's default estimate for clock wires. The top's tree reaches the
eight slice clock pins and the top's own registers, and balances the slice
pins against the insertion delay that the routed slice's timing views carry,
so that a top register that exchanges data with a slice is clocked with the
slice's own registers. The views must be those of the routed slice, because
the slice's latency changes from clock tree to routing.

The registers that exchange data with the top are the slice's port
registers, on ungated branches near the spine edge. The rest of the slice
spans a wider range: clock gates sit ahead of their registers, and the
registers beside the SRAMs come later. In the routed slice at SS the port
registers are clocked 151.9 to 178.1 ps after the slice's clock pin, and all
registers 117.3 to 199.2 ps. The insertion delay that the views give the
top's tree is therefore moved to the span of the port registers, so that the
top balances its own registers against them. The top's tree is held to a
skew of 25 ps, of the 30 ps that the slice port budgets allow.

``bus_clk`` serves only the AHB-Lite slave and the bus side of the
configuration crossing, both near the west end, and its tree stays there.

The SRAM clock pins are taken off the clock net before the tree is built,
because the tree builder would otherwise put them on a tree of their own
that clocks them well ahead of the flip-flops. Once the tree stands, each
SRAM gets a buffer beside its clock pins, a copy of the nearest leaf buffer
that reaches the clock root through buffers alone, fed from that buffer's
input. The SRAM is then clocked at the depth of the flip-flops that drive
and capture it, which keeps hold repair at the macro pins small, and no SRAM
can land behind a clock gate. In shift mode both clocks use the same trees
at 100 MHz.

Power grid and IR drop
----------------------

The limit is 3% of the supply on each rail, VDD and VSS, at 1.25 times the
power-virus power. Static drop is linear in current, so the IR runs, which
use the workload's own activity, are held to::

   3% / 1.25 = 2.4%

A cell in a slice sees the top's drop at the slice's power pins plus the
slice's own, so the two levels share that figure::

   slice 0.5% + top 1.9% = 2.4%

The top takes the larger share because its mesh carries the whole block's
current to bumps that lie 71 um apart on each rail, while a slice's grid
carries only its own current from pins at its edge. The split is revisited
once, at RTL freeze, from the first IR runs of both levels. The sum stays
2.4%. The 1 GHz grade splits it as 0.35% and 2.05% and scales the SRAM
power below by 1,000/850 (section 1 GHz speed grade).

The SRAMs have no characterized power model. Each is given 3 mW (256x32) or
4 mW (128x64) at one access per cycle, times the reads and writes per cycle
of the busiest instance of its type in the power-virus run, and never less
than one access per cycle. The 48 SRAMs therefore draw at least::

   8 × (2 × 3 + 4 × 4) mW = 176 mW
   176 mW / (0.398 × 0.171) mm² ≈ 176 / 0.068 ≈ 2.6 W/mm²

These two figures are estimates, because the SRAM power is not
characterized. The outline that follows the synthesized area is about two
thirds of the plan's 0.099 mm², so the SRAMs' density is higher than the
plan's 1.8 W/mm² and the split is to be checked at the first IR runs.

The top's mesh is M9 and M8 straps, checked by IR runs with the SRAM
currents in place. M7 straps carry it down to the slices' M6 power pins.
The kit asks 1 um between any two long M8 or M9 edges (rules M8.S.8 and
M9.S.8, and the wide class of the technology LEF's spacing table), so with
2 um straps, the widest these layers take, a pair of straps needs 6 um and
a layer is at most two thirds metal. Both layers take that pitch. The M9
offset puts the most straps of each rail under the bumps' pads, three or
four a pad, and the M8 offset brings the slices' M6 pins nearest to an M8
strap of their rail, since a pin's current climbs thin M7 to reach it
(runs, supply mesh ECO).

Inside the slice, M5 and M6 straps feed the M1 and M2 rails. The M5 pairs,
0.216 um wide, stand 2.7 um apart, so that three cross each SRAM, whose
whole current enters where they cross its M4 supply pins, and so that every
row under an M6 band, where no M6 strap may run, has an M5 pair within 1.35
um. The M6 straps are 0.576 um wide and stay out of the chip's bands. At the
first IR run a 5.4 um pitch with 0.12 um M5 and 0.288 um M6 straps dropped
1.4% on VDD and 1.6% on VSS, three times the slice's share (runs, slice
through routing).

Slice supply pins
~~~~~~~~~~~~~~~~~

Sign-off's IR analysis takes a hardened slice as one current source, which
it connects to the middle of each of the slice's M6 supply pins, at half the
slice's width. From there each pin's share runs along the pin to the
nearest M7 strap of its rail, through the via stack under that crossing, and
along the M7 strap to the M8 mesh (runs, top IR). In the release run the
slice had eight pins a rail, its VSS pins lay 2.8 um from the nearest VSS
M7 strap, and up to 10.6 mA went through one M6 to M7 via stack. The drop at
the slices' nodes was 2.7 to 2.8%, while the spine's own cells saw at most
0.9%, so nearly all of the top's share was spent in these few microns.

The slice-to-top connection is therefore designed around those crossings:

- each rail of the slice has 14 M6 pins, pairs every 2.7 um in the two
  thirds of M6 that the chip's bands leave, so that each carries 8/14 of
  the current that a pin of the first grid carried;
- the top's M7 straps, 0.544 um wide (the widest M7 takes), alternate
  between the rails every 1.25 um over the whole block, so that a strap of
  each rail crosses every slice pin within 1.25 um of its middle, and the
  top's few vertical wires over the slices keep tracks between them;
- every crossing of a slice pin and an M7 strap of its rail has a via stack
  with the cut pitch that the rules allow.

The bumps sit on a 50 um grid over the whole block, with VDD and VSS in a
checkerboard::

   nearest bumps of one rail   50 × √2 ≈ 71 um
   bumps over 398 × 171 um     8 × 4 = 32, 16 a rail

The IR runs feed each bump as source points on the M9 straps of its rail
under its pad, and take the pad as 25 um wide at most. M9 is thin, so a
single source point a bump would draw the current through one strap and
overstate the drop.

Slice port budgets
------------------

Every port of the slice is registered inside the slice, and the top's
register at the other end of each port path stands in the spine beside the
slice. A path between the two therefore crosses the slice edge once, and the
two sides share one core period less the setup uncertainty::

   1,176 − 35 = 1,141 ps

The top's side holds its register's clock-to-output or setup time, the wire
from the spine to the slice pin, and the skew between the top's tree and the
slice's registers. The slice's side holds a port buffer, the wire from the pin
to the port register, and that register's setup time or clock-to-output.
At SS, with buffered wire at about 70 ps per 100 um:

.. list-table::
   :header-rows: 1
   :widths: 16 52 16 16

   * - side
     - contents
     - need
     - budget
   * - top
     - register (about 60 ps), up to 75 um of wire across the spine and
       along the slice edge (about 55 ps), skew to the slice's registers
       (30 ps)
     - about 150 ps
     - 500 ps
   * - slice
     - port buffer (about 25 ps), up to 80 um of wire from the pin to the
       register (about 60 ps), register (about 60 ps)
     - about 150 ps
     - 641 ps

Every functional port of the slice therefore has an input or output delay of
500 ps, with a minimum of 0, counted from the mean clock arrival at the
slice's registers. The slice keeps the larger share, so that its port
registers can stand back from the pins where the logic needs them, and each
side keeps about three times its need. In shift mode the scan ports take 40%
of the 10 ns period, as at the top, and the other ports keep 500 ps. Ports
are driven by BUFx4_ASAP7_75t_R and loaded with 5 fF, as the top's are.
The 1 GHz grade shares 965 ps as 450 ps for the top and 515 ps for the
slice (section 1 GHz speed grade).

1 GHz speed grade
-----------------

The 1 GHz grade is the same block timed at a core clock of 1.000 ns, one
dequeue request a cycle at 1,000 Mpps. It is planned as a drop-in for the
850 MHz grade, which stays as released. The constraints and the implementation
follow the faster clock, and the supply connection between the slices and
the top may change with them.

.. list-table:: Kept from the 850 MHz grade
   :header-rows: 1
   :widths: 30 70

   * - item
     - setting
   * - RTL
     - as released, with ``FETCH_ENTRIES`` at 24, unless a timing report
       shows a path that no implementation change closes (see Timing margin)
   * - testbench and reference model
     - unchanged
   * - signal ports, pin order and pin positions
     - unchanged at both levels; the slice's supply pins may change with
       the grid (see Power and IR drop), which changes its abstract but no
       signal pin
   * - outlines
     - slice 97.20 × 64.80 um, top 397.872 × 171.180 um, with the same
       spine and channels, as long as the outline rule allows (see Outline)
   * - layers
     - slice M1 to M6 with a third of its M6 tracks free, top M1 to M7 with
       M8 and M9 for power, the same bump pattern
   * - clocks and test
     - bus clock 400 MHz, shift clock 100 MHz, modes func and shift, full
       scan, clock gating
   * - corners
     - SS (0.63 V, 100 C) and FF, 5% OCV, 35 ps setup and 10 ps hold
       uncertainty
   * - block port delays
     - the statement of work's delays in picoseconds (see Clocks and port
       delays)

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - target
     - 850 MHz
     - 1 GHz
   * - core clock period
     - 1.176 ns
     - 1.000 ns
   * - bound of the crossing paths (set_max_delay), func and shift
     - 1.176 ns
     - 1.000 ns
   * - throughput in the bench's 4,000-cycle window
     - ≥ 850 Mpps, 4,000 dequeues
     - ≥ 999.7 Mpps, 3,999 dequeues
   * - slot to dequeue
     - ≤ 10 cycles
     - ≤ 10 cycles
   * - static IR at the power-virus power, slice
     - ≤ 0.5%
     - ≤ 0.35%
   * - static IR at the power-virus power, top
     - ≤ 1.9%
     - ≤ 2.05%
   * - static IR of both levels at 1.25 times the power
     - ≤ 3%
     - ≤ 3%
   * - SLVT share of the cells at each level
     - ≤ 32%
     - ≤ 32%
   * - die area
     - slice ≤ 6,500 um², top ≤ 72,000 um²
     - slice ≤ 6,500 um², top ≤ 72,000 um²
   * - planned size
     - slice 50,000 cells, top 32,000 cells
     - slice 50,000 cells, top 32,000 cells

The 850 MHz shift constraints bound the crossing paths at 1,176 ps, one
functional period. The grade's shift constraints set 1,000 ps as well,
because the 1.0 ns limit applies in both modes.

Clocks and port delays
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - core_clk
     - bus_clk
     - scan_en
   * - func
     - 1.000 ns
     - 2.5 ns, asynchronous
     - 0
   * - shift
     - 10 ns
     - 10 ns
     - timed as an input

The core clock now runs 2.5 times the bus clock, against 2.125 times at
850 MHz. The crossing's paths keep their set_max_delay of one core period,
now 1,000 ps, which also bounds the skew between the bits of a Gray pointer
to one core period. In release 1.1 the crossing had +703.4 ps of slack
against 1,176 ps (flat timing, shift mode at SS), about +527 ps against the
new bound. The crossing's proofs assume two core edges strictly inside each
bus period, which holds at 2.5 as at 2.125 for any phase, and they are run
again at the new ratio.

The block's port delays are those of the statement of work, in picoseconds,
for both grades. Keeping them absolute is the conservative reading, because
the partners' clock-to-output and wire delays do not shrink with the block's
clock. The time left inside the block is the period less the port delay and
the setup uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - interface
     - delay outside the block
     - left inside, 850 MHz
     - left inside, 1 GHz
   * - enqueue, core reset
     - 470 ps
     - 671 ps
     - 495 ps
   * - core scan chains in func mode, 40% of the core period
     - 470 ps, 400 ps
     - 671 ps
     - 565 ps
   * - dequeue
     - 530 ps
     - 611 ps
     - 435 ps
   * - link fetch
     - 640 ps
     - 501 ps
     - 325 ps
   * - credits
     - 590 ps
     - 551 ps
     - 375 ps
   * - AHB-Lite, bus reset
     - 1.0 ns
     - 1,465 ps
     - 1,465 ps

In shift mode the scan ports keep 40% of the 10 ns period.

Slice port budgets at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A path across a slice edge has one period less the setup uncertainty::

   1,000 − 35 = 965 ps

The needs of section Slice port budgets do not depend on the clock, about
150 ps on each side. The top's side loses 50 ps and the slice's side the
rest:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - side
     - need
     - budget, 850 MHz
     - budget, 1 GHz
   * - top
     - about 150 ps
     - 500 ps
     - 450 ps
   * - slice
     - about 150 ps
     - 641 ps
     - 515 ps

The longest paths on the top's side run along the spine: the pick reports
from a slice in the west column to the credit counters at the east end, and
the fetch steering register to the same slices, about 300 um of wire, or
about 240 ps with the skew, of the top's 450 ps. These are held by the
top's own timing and by flat timing, not by the share alone.

Every functional port of the slice has an input or output delay of 450 ps,
with a minimum of 0, counted from the mean clock arrival at the slice's
registers. Each side still keeps about three times its need. In shift mode
the scan ports take 40% of the 10 ns period and the other ports keep
450 ps. The core reset's path from its register to the farthest slice pin
needs about 340 ps, within the top's 450 ps, and its path to the top's own
registers needs about 540 ps of the 965 ps.

Timing margin
~~~~~~~~~~~~~

The period is 176 ps shorter. Taken off the released slack at SS, with the
implementation unchanged, that gives:

.. list-table::
   :header-rows: 1
   :widths: 36 28 18 18

   * - path
     - run
     - slack at 1.176 ns
     - at 1.000 ns, projected
   * - slice, worst setup
     - release 1.1, sign-off
     - +136.5 ps
     - about −40 ps
   * - top, fetch response input to the steering register
     - release 1.0, timing reports
     - +191.3 ps
     - about +15 ps
   * - flat, func mode setup
     - release 1.1, flat timing
     - +125.6 ps
     - about −50 ps

The top's path is the worst core path of release 1.0's timing reports, and
release 1.1 keeps that signal wiring. The slice's worst path in the same
reports runs from the queue word's address register into the deficit
register of the flow-state pipeline.

The grade is expected to close without an RTL change. SLVT cells go on the
deficit path and on the port paths, within the 32% share, and the
flow-state pipeline is placed against its register files. The deficit add,
the compare with the head length and the forwarding stay in one cycle,
because a flow can be credited in consecutive cycles (section Slot
operation). No register may be added between the slot and the dequeue.
The bench counts from the edge that issues the tick to the edge at which it
sees ``deq_valid``, one edge after the nine stages of section Latency load
it, and its figure of 10 cycles is the limit itself. An RTL change
needs a timing report showing that changes of placement, sizing, Vt and
floorplan were tried and did not close the path.

SLVT cells are also faster at FF, and hold repair grows with them. The top
already carries thousands of hold buffers, most of them on scan inputs. In
one routed top, 4,630 of its 5,465 hold buffers drove a scan input (runs,
spine routing).

Outline
~~~~~~~

The outline rule is unchanged. The die is 3:2, at the least step that
holds 54% utilization at the first placement. The 850 MHz slice starts at
53.8%, which leaves the drop-in outline a little room::

   cells     1,470 um² with scan twins
   macros    1,826 um²
   core      6,124.8 um², holding 0.54 × 6,124.8 − 1,826 ≈ 1,481 um² of cells

That is 11 um² (0.8%) more than release 1.1. Speed therefore has to come
from mapping and Vt. ASAP7's SLVT cells share the LVT footprints, and a Vt swap
costs no area. Above 1,481 um² the slice grows one step and the top
follows::

   slice        98.01 × 65.34 um, 6,404 um², about 1,537 um² of cells
   pitch        98.01 + 2 → 100.224 um
   top width    3 × 100.224 + 98.01 + 2.592 ≈ 401.3 um
   top height   2 × 65.34 + 39.42 + 2.16 ≈ 172.3 um, about 69,100 um²

Both stay within their die-area limits, but the grade is then no longer a
drop-in. The next step, 98.82 × 65.88 um (6,510 um²), breaks the slice's
6,500 um² limit. Cell area more than about 4.6% above release 1.1 is
therefore a miss, not a larger outline, and ``FETCH_ENTRIES`` stays 24.

Power and IR drop
~~~~~~~~~~~~~~~~~

At the same activity the power scales with the clock, by
1,000 / 850 ≈ 1.176::

   block     391.8 mW × 1.176 ≈ 461 mW, 659 mA on each rail at 0.7 V
   256x32    3 mW × 1.176 = 3.53 mW at one access per cycle
   128x64    4 mW × 1.176 = 4.71 mW at one access per cycle
   SRAMs     8 × (2 × 3.53 + 4 × 4.71) mW ≈ 207 mW at least
             207 mW / 0.068 mm² ≈ 3.0 W/mm²

The SRAM figures keep the statement of work's energy per access. They and
every figure derived from them are estimates, because the SRAMs have no
characterized power model. The leakage of the added SLVT cells comes on top
of these projections.

The IR limit is unchanged, and so is its 2.4% at the power-virus power.
The grade moves 0.15% of it from the slice to the top::

   3% / 1.25 = 2.4%
   slice 0.35% + top 2.05% = 2.4%

In release 1.1 the top dropped 12.7 mV (1.814%) at the slices' nodes, in
two parts (runs, supply mesh ECO). Both scale with the current:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - part of the top's drop at the slices' nodes
     - release 1.1
     - 1 GHz, projected
   * - spreading in the M9 and M8 mesh from the bumps
     - 5.9 mV
     - 6.9 mV
   * - local path from a slice's M6 pin up the M7 strap and V7 array to
       the nearest M8 strap of its rail
     - 6.8 mV
     - 8.0 mV
   * - total
     - 12.7 mV (1.814%)
     - 14.9 mV (2.13%)

The top's share is 2.05% × 700 mV = 14.35 mV. About 0.6 mV, 8% of the
local path, must therefore come off. Because the M8 and M9 straps already
stand at the densest pitch that the wide-metal rule allows (2 um straps
1 um apart, pairs every 6 um), the saving must come from the local path:

- the count and width of the slice's supply pins, which stay in the two
  thirds of M6 that the chip's bands leave
- the M7 straps over the slices
- the V7 arrays above the pins

Wider or more pins also lower the slice's own drop, which with release
1.1's grid scales from 0.265% (VSS, the larger rail) to about 0.31%, within
0.35%. Scaled alone, the two levels sum to 0.31% + 2.13% = 2.45%, over the
2.4% whatever the split, so the grid change must lower the drop and not only
move it between the levels. New or wider slice supply pins change the
slice's abstract and its M6 use, which the floorplan check of the M6 bands
and the slice's routing then judge.

The flat scaling overstates some parts and leaves out others. The bus
domain stays at 400 MHz and leakage does not follow the clock, while the
added SLVT cells leak more. The grade's IR runs therefore take the power of
its own power-virus run at 1.0 ns, and they decide the grid change.

Fetch round trip at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~

The bound of section Fetch round trip is counted in core cycles, and at
8 entries it still allows 54 cycles. The bench's link memory answers in
48 cycles, and throughput at 8 entries holds for a link memory that answers
within 48 core cycles. These are 48 ns at 1 GHz against 56.5 ns at
850 MHz. A link memory that keeps 56.5 ns takes 57 cycles. An entry then
lives 67 cycles, and with 8 entries the block reaches::

   8 slices × 8 / 67 ≈ 0.955 dequeues a cycle, 955 Mpps

The block as built, with 24 entries, allows 8 × 24 − 10 = 182 cycles. At
the bottom of the accepted range the bound is therefore a requirement on
the link memory in cycles, 8·E − 10, and a link memory that keeps 56.5 ns
needs at least 9 entries (8 × 9 = 72 ≥ 67).

Names and build
~~~~~~~~~~~~~~~

The modules keep their names ``tms_slice`` and ``tms_top``. The grade has
its own sign-off configurations and constraints, and builds into
``build/1ghz`` with ``make GRADE=1ghz <target>``.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - level
     - configuration
     - constraints
   * - slice
     - ``tms_slice_1ghz``
     - ``constraints/tms_slice_1ghz_func.sdc``,
       ``constraints/tms_slice_1ghz_shift.sdc``
   * - top
     - ``tms_top_1ghz``
     - ``constraints/tms_top_1ghz_func.sdc``,
       ``constraints/tms_top_1ghz_shift.sdc``

RTL freeze
----------

The RTL is frozen at commit 6ec627a, the RTL that both routed levels and
the release run were built from. From here on CI runs sign-off's coverage
check with its function checks, and a change to the RTL needs a reason from
a sign-off report, a review finding or a failing test.

One such reason stands at freeze. The frame reader queues up to two shadow
writes that meet the read-ahead, but a frame table is read at most once in
four cycles, so a write waits one cycle at most and the second entry is
never filled. A copy of the RTL with messages on the queue ran all twelve
bench runs and never filled it (runs, mutants). The entry is logic without
a function, and taking it out is the first change after freeze, with its
own review, equivalence proof and bench runs.
