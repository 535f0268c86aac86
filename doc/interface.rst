Rhodesite-TMS interface
=======================

Rhodesite-TMS (``tms_top``) is the egress scheduler of one traffic-manager
pipeline. It shapes 2,048 flows with shaped deficit round-robin and hands one
dequeue request per core cycle to the packet-buffer read controller. This
document gives every port and register of the block, the descriptor formats,
and the outcome wherever two requests meet on one flow, port, table word or
register. Numbers that a testbench needs are stated here once.

Conventions
-----------

Every interface except the AHB-Lite slave is a valid/ready interface on
``core_clk``. A transfer takes place at a rising edge at which both valid and
ready are high. Once raised, a valid stays high with its data unchanged until
the transfer. A ready may rise and fall at any time. Every input is sampled by
a register and every output is driven by a register, except ``ahb_hreadyout``,
``ahb_hresp`` and ``ahb_hrdata``, which are registers inside the AHB slave.

Core cycles are counted from reset release. Edge 0 is the first rising edge of
``core_clk`` at which ``core_rst_n`` is sampled high. Bus cycles are counted
the same way on ``bus_clk`` and ``bus_rst_n``.

Flow numbers are 11 bits. Bits [10:8] name the slice and bits [7:0] the flow
inside it. A flow's egress port is bits [5:0] of its number, so every port has
four flows in each slice and 32 in the block.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 850 MHz
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - core reset, active low, synchronous
   * - ``bus_clk``
     - in
     - 1
     -
     - AHB fabric clock, 400 MHz, asynchronous to ``core_clk``
   * - ``bus_rst_n``
     - in
     - 1
     - bus_clk
     - bus reset, active low, synchronous
   * - ``enq_valid``
     - in
     - 1
     - core_clk
     - enqueue descriptor valid
   * - ``enq_ready``
     - out
     - 1
     - core_clk
     - enqueue accepted; driven by a register
   * - ``enq_desc``
     - in
     - 64
     - core_clk
     - enqueue descriptor (format below)
   * - ``deq_valid``
     - out
     - 1
     - core_clk
     - dequeue request valid
   * - ``deq_ready``
     - in
     - 1
     - core_clk
     - packet-buffer read controller accepts the request
   * - ``deq_desc``
     - out
     - 64
     - core_clk
     - dequeue request (format below)
   * - ``fetch_req_valid``
     - out
     - 1
     - core_clk
     - link fetch request valid
   * - ``fetch_req_ready``
     - in
     - 1
     - core_clk
     - link memory accepts the request
   * - ``fetch_req_addr``
     - out
     - 24
     - core_clk
     - slice number [23:21] and descriptor address [20:0]
   * - ``fetch_rsp_valid``
     - in
     - 1
     - core_clk
     - link fetch response valid
   * - ``fetch_rsp_ready``
     - out
     - 1
     - core_clk
     - response accepted
   * - ``fetch_rsp_data``
     - in
     - 40
     - core_clk
     - link fetch response (format below)
   * - ``credit_strobe``
     - in
     - 64
     - core_clk
     - bit p high in a cycle returns one packet credit for egress port p
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     -
     - bus_clk
     - AHB-Lite slave inputs: ``ahb_hsel``, ``ahb_haddr[15:0]``,
       ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - bus_clk
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - core_clk, bus_clk
     - scan shift enable; also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     - core_clk, bus_clk
     - scan chains: bits [31:0] are the slices' chains (slice s, chain c at
       bit 4s+c), bits [38:32] the top's core chains and bit 39 the top's
       bus chain. With scan_en low, each scan_out shows the last flop of its
       chain, so its value is not specified, even after a reset

Descriptor formats
------------------

Descriptor addresses are 21 bits and packet lengths are 14-bit byte counts.

.. list-table:: Enqueue descriptor ``enq_desc``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [10:0]
     - flow
     - flow number
   * - [31:11]
     - addr
     - descriptor address of the packet
   * - [45:32]
     - length
     - packet length in bytes, 0 to 16,383
   * - [63:46]
     - reserved
     - ignored; the queue table holds no room for them

.. list-table:: Dequeue request ``deq_desc``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [10:0]
     - flow
     - flow number, with the slice number in [10:8]
   * - [31:11]
     - addr
     - descriptor address of the packet to read
   * - [45:32]
     - length
     - packet length in bytes, as enqueued
   * - [46]
     - fetch_follows
     - 1 when the flow holds further packets, so a link fetch of this
       address follows on ``fetch_req``
   * - [63:47]
     - reserved
     - driven 0. The request format is 64 bits wide by the interface
       definition and the scheduler has no further field to carry

.. list-table:: Fetch request ``fetch_req_addr`` and response ``fetch_rsp_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - req [23:21]
     - slice
     - slice that asks
   * - req [20:0]
     - addr
     - descriptor address whose link entry is read
   * - rsp [20:0]
     - next_addr
     - address of the next descriptor in the flow
   * - rsp [34:21]
     - next_length
     - length of that packet in bytes
   * - rsp [36:35]
     - status
     - 0 for a good entry; any other value is a link-memory error
   * - rsp [39:37]
     - slice
     - copied from the request; the response is steered by it

Scheduling
----------

Slot frame
~~~~~~~~~~

Each slice has two frame tables of 1,024 slots, one active and one shadow.
A slot holds the 8-bit local number of the flow that it credits. Each table
also has a frame length, 0 to 1,024. The slot at frame position p credits its
flow only when the 10-bit bit reversal of p is below the active table's
frame length. Other slots credit nothing. A frame length of n therefore
grants exactly n slots a frame, spread evenly, and the flows are named by
the slots at the n positions whose bit reversal is below n.

The slot timer is common to the eight slices. Slot ticks are numbered from 0.
Tick n has frame position n mod 1,024. The tick register of the timer is first
set at edge 129 and then every I cycles, where I is the slot interval
(``SLOT_INTERVAL``, 1 to 255). The timer stops, and later ticks move back,
only when a slice cannot take a slot (its slot queue is nearly full) or a new
slot interval is written. A new slot interval applies from the tick after the
write reaches the timer.

Credit and commit
~~~~~~~~~~~~~~~~~

At a slot that credits flow f, the slice adds 64 bytes to f's deficit and caps
it at f's burst limit. The flow then commits its head packet when all of these
hold:

- its queue is not empty;
- its head packet is known and has not been committed already;
- the deficit is at least the head packet's length, or equals the burst
  limit.

A commit subtracts the head packet's length from the deficit and sets the
flow's bit in the slice's eligibility bitmap. The deficit is a signed value
between the burst limit less 16,383 and the burst limit. A flow whose burst
limit is below its head packet's length commits when its deficit reaches the
limit, and its deficit then goes negative. A flow commits at most once for
each slot, and at most one packet at a time: the next commit waits until the
next head is known.

The burst limit is 16 bits in bytes. Deficits and burst limits start at 0
after a core reset. A flow with a burst limit of 0 is therefore served one
packet at a time, at 64 bytes a slot.

Pick and dequeue
~~~~~~~~~~~~~~~~

Each slice picks at most one flow per cycle from its bitmap, in round-robin
order of local flow number, skipping flows whose port is not ready. The pick
clears the flow's bit, removes the head packet from the flow's queue, and
sends a dequeue request with ``fetch_follows`` set when the queue still holds
packets. In that case the slice then sends a link fetch of the picked
address, and the response's next address and length become the flow's new
head. Requests from the eight slices are merged in round-robin order by a
tree of two-input nodes. The first level pairs slice s with slice s + 4
(s = 0 to 3), the second pairs the results for s = 0 and 1 and for s = 2 and
3, and the third pairs those two. When both inputs of a node offer in the same
cycle, the node serves the input that it did not serve last. After a core
reset every node first serves its lower-numbered input (slice s at the first
level) and then alternates. Requests of one flow leave in the order in which
the flow's packets were enqueued.

Port credit
~~~~~~~~~~~

The top holds one signed credit counter for each egress port. After a core
reset it equals the port's credit limit. Each pick for the port subtracts one
and each ``credit_strobe`` bit adds one. A port is ready for picks while its
counter is above the reserve R = 40 (derived in the design plan). For every
port, the number of dequeue requests sent for it less the credit strobes
received for it never exceeds its credit limit, so a port FIFO of that many
packets never overflows. A credit limit must be above R for the port to be
served.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With every flow backlogged, every slot crediting and the link memory
answering within 48 cycles, the block sends one dequeue request per cycle
(850 Mpps). When nothing else is in flight, a packet committed at the slot of
tick n reaches ``deq_valid`` at the edge 129 + n·I + 9, so two such packets
leave exactly as many cycles apart as their slots.

Enqueue
-------

An enqueue appends the descriptor to its flow's queue. The block never drops
an accepted enqueue. ``enq_ready`` is a register. It is low after every edge
at which the core domain is in reset (edges A+1 to 0, section Resets), during
the table walk (it is first set again at edge 129 after a core reset), and
while the enqueue FIFO of any slice is nearly full. The
queue manager must write each descriptor's link entry before it presents the
descriptor that follows it in the same flow.
It writes no link entry for a descriptor that has been returned to it: once a
flow's last descriptor has left, the flow starts a new list, and its next
descriptor is presented without a link write.

Each slice may spend at most one read of a queue-table bank in four on
enqueues while a slot for that bank waits, so a stream of enqueues to one
slice slows that slice's enqueue rate. Each enqueue read that meets a waiting
slot holds that slice's slots for a cycle, so at a slot interval of 1, with a
frame that credits a slot at nearly every tick, an enqueue stream stops the
slot timer for up to one cycle in four for each bank.

Link fetch
----------

Responses return, for each slice, in the order of that slice's requests.
``fetch_rsp_ready`` is a register. It is low after every edge at which the
core domain is in reset (edges A+1 to 0, section Resets) and during the table
walk, and high otherwise. A response that matches no outstanding request
of its slice is discarded and counted in ``UNTRACKED_COUNT``. A response with
a non-zero status is applied as received and counted in ``LINK_ERROR_COUNT``.

A descriptor sent with ``fetch_follows`` set, and its link entry, must not be
reused until the link memory has answered the fetch of that address. A
descriptor sent with ``fetch_follows`` clear has no fetch and can be reused
once its packet is read.

Configuration registers
-----------------------

The AHB-Lite slave decodes ``ahb_haddr[15:0]``. Only word accesses
(``ahb_hsize`` = 2, aligned) are defined; others are taken as word accesses
to the aligned address. ``ahb_hburst`` and ``ahb_hprot`` are ignored, since
every transfer is handled alone. Writes to read-only registers and reads of
write-only registers complete with OKAY; such a read returns 0.

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 56

   * - address
     - name
     - access
     - function
   * - 0x0000 + 0x400·s + 4·w
     - FRAME_WORD
     - W
     - slots 4w to 4w+3 of slice s's shadow frame table; slot 4w+k in
       bits [8k+7:8k]
   * - 0x2000 + 4·f
     - BURST_LIMIT
     - W
     - burst limit of flow f in bytes, bits [15:0]
   * - 0x4000 + 4·p
     - CREDIT_LIMIT
     - RW
     - credit limit of egress port p in packets, bits [8:0], reset 64.
       A write moves the port's counter by the change in the limit
   * - 0x4100 + 4·p
     - CREDIT_COUNT
     - R
     - credit counter of port p, signed, bits [10:0] sign-extended
   * - 0x4200
     - SLOT_INTERVAL
     - RW
     - cycles between slot ticks, bits [7:0], 1 to 255, reset 1; 0 is
       taken as 1 and reads back as 0
   * - 0x4204
     - SWAP
     - RW
     - a write requests a frame swap in every slice; a read returns the
       swap-pending bit in bit 0
   * - 0x4220 + 4·s
     - FRAME_LENGTH
     - RW
     - frame length of slice s's shadow table, bits [10:0], 0 to 1,024
   * - 0x4240 + 4·s
     - ACTIVE_LENGTH
     - R
     - frame length of slice s's active table
   * - 0x4260 + 4·s
     - UNTRACKED_COUNT
     - R
     - fetch responses of slice s discarded because no fetch was
       outstanding, bits [15:0], saturating
   * - 0x4280 + 4·s
     - LINK_ERROR_COUNT
     - R
     - tracked fetch responses of slice s with non-zero status (an
       untracked response counts in ``UNTRACKED_COUNT`` alone), bits [15:0],
       saturating

Addresses not listed read 0 and ignore writes, with OKAY.

Writes to the core registers and tables are applied in the order of the
writes. Frame-word, burst-limit and frame-length writes that reach the
core side during the table walk after a core reset are held until the walk
ends, and every access behind them waits too; the bus then sees wait states
once the crossing is full. A write completes on the bus with no wait state while the
configuration crossing has room; otherwise the slave inserts wait states in
the data phase until it has room. A read of a core register waits in the data
phase until the core side returns the value, typically 8 to 12 bus cycles.

Frame swap
~~~~~~~~~~

A write to SWAP sets the swap-pending bit once the write's turn comes, behind
every write before it. The timer's register takes the bit 8 to 10 core edges
after the bus edge that ends the write's data phase: the synchronizer's first
stage at one of the first three core edges (see below), then its second stage,
the crossing's output register, the four registers of the fan-out and the
timer's register. The timer takes the swap at frame position 1,008 if the bit
is set before the tick edge of that position (at a slot interval of 1 with the
timer running, at or before the tick edge of position 1,007), and otherwise at
position 1,008 of the next frame. The active and shadow tables, with their
frame lengths, then exchange roles at the next position 0, in every slice at
once, and the bit clears at the tick edge of that position. A SWAP write that
reaches the timer while the bit is set has no effect, up to and including the
edge at which the bit clears, so two SWAP writes before the exchange give one
swap. A read of SWAP, like every read, is answered after every earlier write
has taken effect, so a read behind a SWAP write returns 1 until the bit
clears. A core reset clears the bit, and a swap that has not been exchanged is
abandoned.

Each slice reads its active table one word ahead of the slots. At the tick
of each position p with p mod 4 = 3, the frame reader reads word
(p + 5)/4 mod 256, which holds the slots of positions p + 5 to p + 8, and
the table's single port is taken at the second edge after the tick edge of
position p. Once the timer has taken a swap, the reads at the ticks of
positions 1,019 and 1,023 come from the table that becomes active. They fetch
its words 0 and 1, the slots of positions 0 to 3 and 4 to 7 of the new frame,
at the read edges R0 and R1, the second edges after the tick edges of those
positions. These are the only reads of that table before the exchange. The
tables and their lengths exchange roles at the exchange edge X, the second
edge after the tick edge of position 0. After a core reset the frame reader
reads words 0 and 1 of the active table in the first two cycles.

Software writes every FRAME_WORD and FRAME_LENGTH of the next frame before it
writes SWAP, and waits for the bit to clear before it writes the frame after.
A FRAME_WORD or FRAME_LENGTH write issued while the bit is set lands in the
table that becomes active or in the new shadow table, and a write to word 0 or
1 can miss the new frame, as given below. No register shows the frame
position, so software cannot tell which.

A frame-table or frame-length write arrives at the slice's frame reader at
the edge at which the table or length register would take it. Its table is
the one that is the shadow at that edge, which is the table that becomes
active if the write arrives at or before X, and the new shadow table if it
arrives later. A frame-table write that arrives at the edge of a read of its
table (R0 or R1), or while an earlier write waits for the port, waits one
cycle and is written at the next edge into the table chosen at its arrival.
It is never lost. The outcome of a write that arrives at or before X is:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - write
     - arrives before the read of its word
     - arrives at or after the read of its word
   * - FRAME_WORD, word 0
     - before R0: slots 0 to 3 of the new frame come from it
     - at or after R0: the new frame's slots 0 to 3 keep the word's old
       value. The write stays in the table and is used at the next read of
       word 0 from that table
   * - FRAME_WORD, word 1
     - before R1: slots 4 to 7 of the new frame come from it
     - at or after R1: as for word 0, with slots 4 to 7
   * - FRAME_WORD, words 2 to 255
     - the new frame uses it
     -
   * - FRAME_LENGTH
     - the new frame has this length from position 0
     -

A FRAME_WORD or FRAME_LENGTH write arrives at slice s from 6 + (s mod 4) to
8 + (s mod 4) core edges after the bus edge that ends its data phase. The
first stage of the crossing's synchronizer takes the write at one of the
first three core edges after that bus edge, because the crossing's paths are
bounded at one core period and the stage can settle a cycle late. Without
delays it is the first. The second stage, the crossing's output
register, one register of the fan-out for each column from 0 to the slice's
column s mod 4, the slice's input register and the frame table or length
register then take one edge each. Counted in core edges back from R0, R1 and
X, the outcome for slice s follows from the core edge before which the data
phase ends, whatever the slot interval and any stop of the timer:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - outcome for slice s, with c = s mod 4
     - when the data phase ends before edge
     - never when it ends at or after edge
   * - word 0 reaches slots 0 to 3 of the new frame
     - R0 - 8 - c
     - R0 - 6 - c
   * - word 1 reaches slots 4 to 7 of the new frame
     - R1 - 8 - c
     - R1 - 6 - c
   * - the write lands in the table that becomes active, and other words
       and the frame length reach the new frame
     - X - 7 - c
     - X - 5 - c

In between, either outcome can occur. While the slot interval is 1 and the
timer does not stop, tick edges follow on consecutive core edges, R0, R1 and
X are the tick edges of positions 1,021, 1,025 and 1,026 (counting on past
1,023), and the table reads in positions:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - outcome for slice s, with c = s mod 4, at a slot interval of 1
     - when the data phase ends before the tick edge of position
     - never when it ends at or after the tick edge of position
   * - word 0 reaches slots 0 to 3 of the new frame
     - 1,013 - c
     - 1,015 - c
   * - word 1 reaches slots 4 to 7 of the new frame
     - 1,017 - c
     - 1,019 - c
   * - the write lands in the table that becomes active, and other words
       and the frame length reach the new frame
     - 1,019 - c
     - 1,021 - c

At a slot interval of 1, a write whose data phase ends before the tick edge
of position 1,016 therefore lands in the table that becomes active in every
slice, and the new frame uses it, except that words 0 and 1 need the data
phase to end before the tick edges of positions 1,010 and 1,014. One that
ends at or after the tick edge of position 1,021 lands in the new shadow
table in every slice. A SWAP whose data phase ends before the tick edge of
position 998 is taken in the same frame, and one that ends at or after the
tick edge of position 1,000 waits for the next frame.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - one flow credited in consecutive slots
     - each slot adds 64 bytes to the deficit left by the one before,
       including its commit; the same as one slot after the other
   * - enqueue, pop and fetch response on one flow in one cycle
     - a pop and a fetch response never meet on one flow, because the flow
       cannot commit while its fetch is outstanding. An enqueue and a pop in
       one cycle are applied in a free order: either way every packet leaves
       once and in order, and ``fetch_follows`` reports whether the enqueue
       was applied first. An enqueue and a fetch response are both applied:
       the enqueue sets the tail and count, the response the head
   * - burst-limit write against a slot of the same flow
     - the write holds every slot of its slice for the cycle in which it
       reaches the slice, and is written to the flow's state two cycles
       later. A slot that reads the flow's state in the cycle of that
       write, or later, uses the new limit for both its cap and its commit.
       A slot that read it earlier uses the old limit, and no slot undoes
       the write
   * - shadow write near the swap
     - at a slot interval of 1 with the timer running, a write whose data
       phase ends before the tick edge of position 1,016 lands in the table
       that becomes active, and one that ends at or after the tick edge of
       position 1,021 in the new shadow table; in between it can land in
       either. Words 0 and 1 reach the new frame only by the earlier edges
       of section Frame swap, which also gives the rule for any interval
   * - FRAME_WORD write against the read-ahead of the next table
     - the write waits one cycle for the table's port and is not lost. A
       write to word 0 or 1 that arrives at or after that word's read at
       position 1,019 or 1,023 leaves slots 0 to 3 (word 0) or 4 to 7
       (word 1) of the new frame at their old value, and is used at the
       word's next read from its table (section Frame swap)
   * - frame-table write right behind one that waits
     - it waits one cycle too and is written into the table that was the
       shadow when it arrived, even when it is written after the exchange
   * - credit strobe and pick for one port in one cycle
     - both are applied: the counter moves by strobes less picks
   * - eight picks for one port in one cycle
     - all are subtracted in that cycle
   * - CREDIT_LIMIT write against strobes and picks
     - the counter moves by the change in limit and by the strobes and picks
       of that cycle
   * - two SWAP writes before the exchange
     - one swap
   * - burst-limit write to a flow with no traffic
     - applied at once

Resets
------

``core_rst_n`` and ``bus_rst_n`` are synchronous and active low. Each must
stay low for at least 16 cycles of its own clock. At power-up the bus clock
must run, with ``bus_rst_n`` low, before ``core_rst_n`` is released, since
the bus side's registers take their reset only at bus edges: the block must
still sample ``core_rst_n`` low at the second core edge after the first bus
edge. ``bus_rst_n`` is used
directly. ``core_rst_n`` passes one register inside the block, so the core
domain enters and leaves reset exactly one edge after the pin. A core reset
must also reset the queue manager, the link memory's request path, the
packet-buffer read controller and the egress port FIFOs (see the integration
notes).

Edge A is the first edge at which ``core_rst_n`` is sampled low, and edge 0
the first at which it is sampled high again. The core domain is in reset at
edges A+1 to 0 and runs from edge 1. The slices, which register the reset
once more, follow one edge later. Their table walk then ends at edge 129,
and the ready outputs are set at that edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - outcome
   * - core reset
     - queues, deficits, burst limits, bitmaps, fetch tracker, frame lengths
       (so no slot credits), credit counters (loaded from the credit limits,
       which return to 64), the slot interval (1), the swap-pending bit,
       ``UNTRACKED_COUNT`` and ``LINK_ERROR_COUNT`` are cleared. Outstanding
       requests and a swap not yet exchanged are abandoned. The frame tables
       keep their words, and the table that is active after power-up is
       active again. The slices then walk their tables for 128 cycles
   * - core reset, seen at the AHB slave
     - the bus side sees the core domain's reset through the handshake's
       synchronizers, two or three bus cycles after edge A+1. From then
       until the handshake after edge 0 has finished (three or four bus
       cycles after edge 3), an access to a core register or table gets the
       two-cycle ERROR response, and a write or read waiting in its data
       phase ends with ERROR. Writes in the crossing that the core side has
       not taken are dropped, and a frame-word write still on its way to a
       slice at edge A+1 can be lost
   * - bus reset alone
     - the AHB slave and the crossing are cleared. Writes in the crossing
       that the core side has not taken are dropped: a write whose data
       phase ends at least two bus cycles before the first bus edge at
       which ``bus_rst_n`` is sampled low is applied, one that ends a bus
       cycle before it can be applied or dropped, and one that ends at that
       edge is dropped. This holds for a SWAP write too. Scheduling goes on
       with the configuration already applied
   * - first bus cycle after a bus reset
     - ``ahb_hreadyout`` is high, and an access whose address phase is
       sampled at bus edge 0, the first bus edge at which ``bus_rst_n`` is
       sampled high, is taken. An access to a core register or table gets
       ERROR until the handshake with the core side has finished (at most
       8 bus cycles)

Every core-domain port is a register of the block behind the reset
register, so each port changes at edge A+1, one edge after the pin. The
outcome of a transfer at each core-domain port around a core reset:

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - port
     - at edge A
     - at edge A+1
     - edges A+2 to 129, and after
   * - enqueue
     - taken if ``enq_ready`` is high, then abandoned with the queues
     - ``enq_ready`` still shows its value from edge A; an enqueue is not
       taken into any queue
     - ``enq_ready`` is low; it is set at edge 129, so an enqueue presented
       from edge 0 is taken at edge 130 or later
   * - fetch response
     - taken if ``fetch_rsp_ready`` is high, then dropped
     - ``fetch_rsp_ready`` still shows its value from edge A; a response
       is dropped
     - ``fetch_rsp_ready`` is low; it is set at edge 129, so a response
       presented from edge 0 is taken at edge 130 or later
   * - dequeue
     - ``deq_valid`` still shows a request; if taken, it is abandoned by
       both sides
     - as at edge A
     - ``deq_valid`` is low until a packet committed after the reset
       reaches it
   * - fetch request
     - ``fetch_req_valid`` still shows a request; if taken, it is abandoned
       by both sides
     - as at edge A
     - ``fetch_req_valid`` is low until a pop after the reset asks for a
       fetch
   * - credit strobes
     - lost, because the counters are loaded from the limits at edges A+1
       to 0
     - lost
     - lost up to edge 0, and counted from edge 1

A transfer at edge A is abandoned by both sides, because every partner is
reset at that edge. A partner in reset must hold its valid outputs low from
edge A+1, so that no port takes a transfer while the logic behind it is in
reset. An enqueue or fetch response that is still presented at edge A+1 is
dropped and changes no queue, count or counter. A ready output cannot be
low already at edge A+1, because it would have to fall at edge A, and that
needs ``core_rst_n`` at the east end of the block within its input budget,
which is the path that the reset register removes.

``ahb_hreadyout`` is high during a bus reset and for IDLE transfers, as
AHB-Lite requires. It is low only in the data phase of an accepted transfer.
