Rhodesite-TMS design review
===========================

The plan was reviewed before design work began, by working concrete cases
through it step by step: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Each finding was shown with a failing case, and the
plan was fixed as the table states. Findings R1 to R14 come from that review.
R15 was found when the credit reserve was derived (the design plan, section
Credit reserve), and R16 in the first placed timing of the top. S1 to S6
come from a second review of the revised plan. C1 to C10 come from a review
of the changes made to close sign-off: the register on the core reset, the
spine's height, the slice's supply pins with the top's M7 straps, and the
insertion delay that the slice's views give the top's tree. C11 is the
removal of the frame reader's second waiting entry, with the proof that
covers it. C12 to C16 come from a review of release 1.1: the redrawn supply
mesh of the top, and the rule on shadow writes that C11 rests on.

A case is graded high when it loses, repeats or corrupts packets,
descriptors or the configuration stream, stops the bus or traffic beyond one
flow, or puts a sign-off limit out of reach. It is graded medium when it is
confined to one write, one flow or a few slots, or when it misstates or
costs rate or margin.

Bench runs are named as the testbench selects them on its command line. The
other checks are the throughput target at ``FETCH_ENTRIES`` of 8, 16 and 24,
the Murphi models (``make model``), placed timing of the enqueue port paths,
the IR runs of the slice and the top on the power-virus activity, and the
bump list of the floorplan check. The result column gives the outcome at
commit 1e0b2d2 (bench runs) and 6ec627a (layout runs) for R1 to R16 and S1
to S6, in the release 1.0 run for C1 to C11 and in the release 1.1 run for
C12 to C16, as the run records give
them.

.. list-table::
   :header-rows: 1
   :widths: 5 37 7 31 12 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - result
   * - R1
     - The queue word had no room for a head tag. Head 21, tail 21, count 8
       and length 14 bits fill 64 bits, so nothing marks a head as
       committed and a flow can commit the same head twice.
     - high
     - The count is cut to 7 bits and saturates. Bit 63 holds the head tag.
     - ``long_queue``
     - long_queue passes
   * - R2
     - A full count dropped a linked descriptor. The queue manager has
       already linked D256 behind D255 when the slice drops D256 at a count
       of 255. The count and the list then disagree, so a later pop sends
       the dropped D256 and D257 is lost.
     - high
     - The list is walked by head and tail addresses. The count saturates
       at 127 and reports occupancy only, and no enqueue is dropped.
     - ``long_queue``, Murphi models
     - long_queue passes; make model passes
   * - R3
     - Credit checked at the dequeue merge stalled every port. Port-ready
       lags the counter by 6 to 8 cycles, so up to 32 picks for one port
       pass the mask. The first one without credit waits at the head of the
       in-order merge and blocks the other 63 ports until a strobe arrives.
     - high
     - Credit is taken at the pick and reported to signed counters at the
       top. Port-ready is set above a reserve R, and the merge never checks
       credit.
     - ``credit``
     - credit passes
   * - R4
     - The frame swap raced the read-ahead and late shadow writes. A swap
       taken while slots 1,020 to 1,023 are read gives slots 0 to 3 of the
       new frame from the old table, and a shadow write sent just before the
       swap request can land after the swap.
     - medium
     - The swap request travels behind the shadow writes through the same
       crossing and broadcast and is taken at frame position 1,008. A later
       request waits a frame.
     - ``swap``
     - swap passes
   * - R5
     - The fetch bound left out the block's own path. A tracker entry lives
       for the link round trip plus about 10 cycles inside the block. With a
       62-cycle link memory and 8 entries a slice makes 8 pops in 72 cycles,
       and the block reaches 0.89 dequeues a cycle.
     - medium
     - The bound is 8·E ≥ round trip + 10, which allows 54 cycles at 8
       entries. The link memory must answer within 48 cycles.
     - throughput at 8, 16 and 24 entries
     - 850.3 Mpps at 8, 16 and 24 entries
   * - R6
     - A slot's write-back undid a burst-limit write. The slot reads the old
       limit, the limit write lands, and the slot writes the old limit back
       one cycle later.
     - medium
     - Slot write-backs mask out the burst limit, and limit writes update
       the copies in the forwarding registers.
     - ``shaping``
     - shaping passes
   * - R7
     - A burst-limit write could wait for ever. A frame that names only
       bank-0 flows, at one slot a cycle, keeps that bank's write port busy,
       so the write never lands and the crossing fills.
     - medium
     - A pending limit write stopped the slot timer for one tick, and the
       AHB slave inserts wait states while the crossing is full. S5
       replaced the first part.
     - ``shaping``
     - shaping passes
   * - R8
     - Reset synchronizers lost the first access after a reset. With
       ``bus_rst_n`` released at edge n, the master's NONSEQ in cycle n is
       missed because the synchronized reset releases at n+1. Readies also
       stayed high for two edges into a core reset.
     - high
     - Resets are synchronous inputs used directly, and no ready is high
       while its reset is asserted. S4 amends this for ``ahb_hreadyout``.
     - ``core_reset``, ``bus_reset``
     - core_reset and bus_reset pass
   * - R9
     - A core reset left stale fetch responses and lost credit strobes.
       With 16 fetches outstanding in a slice, a stale response is matched
       in order to a new entry and installs a descriptor of a dead list.
       Strobes sent during the reset are lost.
     - high
     - ``core_rst_n`` must also reset the queue manager, the link memory's
       request path, the packet-buffer read controller and the port FIFOs
       (the integration notes, section Resets). Responses that match no
       request are discarded and counted.
     - ``core_reset``
     - core_reset passes
   * - R10
     - A reset of one domain corrupted the configuration crossing. A bus
       reset clears the write pointer from Gray 0111 to 0000 while the read
       pointer stays at 5, so the core side applies 11 stale words. A core
       reset strands a waiting AHB read.
     - high
     - A reset handshake across the crossing stops the reader first, a
       waiting read ends with ERROR, and each reset lasts at least 16 cycles
       of its clock.
     - ``bus_reset``
     - bus_reset passes
   * - R11
     - A burst limit below the head length stalled the flow for good. With a
       limit of 1,500 bytes and a 9,000-byte head the deficit stops at 1,500
       and the flow never commits.
     - medium
     - A flow whose deficit has reached its limit may commit a longer head,
       and its deficit goes negative, as SDRR allows.
     - ``shaping``
     - shaping passes
   * - R12
     - The IR split did not fit the block's power density. The SRAMs alone
       draw about 176 mW over 0.099 mm² (1.8 W/mm², an estimate), so a top
       share of 1.6% left almost nothing for the logic, and one source point
       per bump overstated the drop.
     - high
     - The split is 0.5% in the slice and 1.9% in the top at the workload's
       power, 2.4% in all. Bumps are fed as source points under their pads,
       the mesh is sized from a floorplan-stage IR run, and the split is
       revisited once at RTL freeze.
     - IR runs of the slice and the top
     - slice 0.40% and 0.37%, met; top 2.68% and 2.83%, missed (runs,
       release)
   * - R13
     - The bump map was twice as dense as the stated pitch. Each rail on a
       50 um grid of its own, offset from the other, gives about 40 bumps a
       rail over 520 by 190 um, where one 50 um array of both rails gives
       about 20.
     - medium
     - One 50 um array with the rails in a checkerboard, 71 um between
       bumps of one rail.
     - bump list of the floorplan check
     - bump list of the top floorplan: 12 a rail; not yet held by the floorplan check
   * - R14
     - ``enq_ready`` was a port-to-port path of about 200 ps. It came from a
       decode of the slice bits of ``enq_desc`` and an 8:1 select of FIFO
       flags, with 470 ps taken outside the block on each side of the
       1,176 ps period.
     - medium
     - ``enq_ready`` is a register, low while any slice FIFO is nearly
       full, and the slice FIFOs sit beside their slices.
     - placed timing of the enqueue port paths
     - enqueue port paths +485.9 ps at global placement
   * - R15
     - The reserve bound of 32 assumed one picked packet per flow within the
       loop window. A pick that empties a flow, an enqueue into it and a slot
       that credits it let the same flow be picked again four cycles later,
       so more picks for one port can pass the mask and the port FIFO
       overflows.
     - high
     - R = 8·L = 40, from each slice's pick rate of one a cycle and the
       loop latency L = 5.
     - ``credit``, ``enq_flood``, ``random``
     - credit, enq_flood and random pass
   * - R16
     - The plan's rule that no ready output is high in a cycle in which its
       reset is asserted needs a combinational path from ``core_rst_n`` to
       each ready. ``fetch_rsp_ready`` sits at the east end of the spine,
       about 400 um from the reset pin, and the budgets (470 ps in, 640 ps
       out) leave 31 ps for that path. Placed timing of the first top
       floorplan missed it by 325 ps.
     - high
     - The core-domain readies are registers, low from the first edge at
       which the reset is sampled low. A transfer at that edge is abandoned
       by both sides, because the partners are reset on the same edge.
     - ``core_reset``, placed timing of the top
     - core_reset passes; top +132.9 ps at global placement
   * - S1
     - A stream of enqueues to one slice took every read of a queue-table
       bank. Slots for that bank wait, the slot queue fills, and the common
       slot timer stops, so no slice credits any flow.
     - high
     - Enqueues take at most one read of a bank in four while a slot for
       that bank waits. Each such read holds the slice's slots for a cycle,
       so at a slot interval of 1, with a frame that credits at nearly every
       tick, the timer can still stop for up to one cycle in four for each
       bank.
     - ``enq_flood``
     - enq_flood passes
   * - S2
     - Idle slots cost a flow. To leave a slot empty the frame had to name a
       flow that is never enqueued, so each slice gave up one of its 256
       flows.
     - medium
     - Each frame table has a frame length, and a slot credits only when
       the bit reversal of its position is below it.
     - ``idle_slots``
     - idle_slots passes
   * - S3
     - A descriptor could be reused before its link was fetched. Once its
       packet is read the descriptor is freed and linked into another flow,
       and the slice's fetch of its address returns the new link.
     - high
     - ``deq_desc[46]`` (``fetch_follows``) marks a descriptor whose fetch
       follows, and such a descriptor is not reused until the fetch is
       answered.
     - ``fetch``, Murphi models
     - fetch passes; make model passes
   * - S4
     - The reset rule broke AHB-Lite. Holding ``ahb_hreadyout`` low in a bus
       reset, as the rule for readies asked, stalls the bus, since AHB-Lite
       needs HREADYOUT high in reset and for IDLE transfers.
     - high
     - ``ahb_hreadyout`` is high in a bus reset and for IDLE transfers, and
       wait states occur only in the data phase of an accepted transfer.
     - ``bus_reset``, ``core_reset``
     - bus_reset and core_reset pass
   * - S5
     - A burst-limit write could still wait for ever. Stopping the timer for
       one tick leaves the slots already queued in the slice, and they can
       keep the bank's write port busy back to back.
     - medium
     - A pending limit write holds the slice's slot queue for one cycle,
       which frees the write port.
     - ``shaping``
     - shaping passes
   * - S6
     - Shadow writes after a swap request had no defined table. Software
       could not tell when the swap was taken, and a write that met the
       read-ahead on the single-port table could be lost.
     - medium
     - A readable swap-pending bit. Writes while it is set change the table
       about to go active, and a write that meets the read-ahead waits one
       cycle.
     - ``swap``
     - swap passes
   * - C1
     - A burst-limit write accepted on the bus right after a core reset
       could be cleared by the slices' table walk, which writes every flow
       word in the 128 cycles after the reset, since nothing in the plan
       held configuration writes during the walk.
     - high
     - No change to the design: writes that reach the core side during the
       walk are held in the crossing until it ends (interface
       specification, section Configuration). The plan now says so.
     - ``core_reset``
     - core_reset passes
   * - C2
     - An AHB write accepted with OKAY in the few bus cycles before the bus
       side learns of a core reset is dropped with the crossing, and the
       register on the reset adds a core cycle to that window.
     - low
     - The interface specification states the window in bus cycles and that
       such writes are dropped.
     - ``core_reset``
     - core_reset passes
   * - C3
     - The plan gave the reset's 470 ps input delay as its budget inside the
       block. The block has 1,176 − 470 − 35 = 671 ps for the direct path.
     - low
     - The reason now rests on the routed top, which missed the direct path
       by 150.8 ps at 21 endpoints.
     - sign-off slack of the top
     - release 1.0: setup and hold met at both corners in both modes
   * - C4
     - More M6 pins and denser M7 straps leave the M7 run from each
       crossing to the M8 mesh, and its vias, with the same current, so
       the top's 1.9% share is not shown to be met.
     - medium
     - The top's IR run on the power-virus activity measures the drop at
       the slices' nodes (runs, top IR).
     - top IR run
     - release 1.0: the top meets 1.9% on both rails (runs, top IR)
   * - C5
     - Fourteen pins a rail give each pin 8/14 of the first grid's current,
       not half.
     - low
     - The plan states 8/14.
     - none needed
     - corrected
   * - C6
     - The M7 straps repeat every 1.25 um, which is off the 0.064 um track
       grid, so a strap can block one track more than its width needs.
     - low
     - No change: the straps followed the bumps' 5 um mesh of release 1.0,
       and the top's M7 carries under 1% of its signal tracks.
     - global routing of the top
     - M7 carries under 1% of its tracks (runs, spine routing)
   * - C7
     - The top's registers are balanced to the slices and sit about 400 ps
       into the tree at SS, which the block's output budgets do not count.
     - medium
     - No change: sign-off counts port budgets from the mean clock arrival
       at the registers of each clock, so the tree's insertion is not
       charged to a port.
     - sign-off slack of the top, port budgets
     - release 1.0: port budgets met
   * - C8
     - With a 25 ps tree and port registers spread over ±13 ps about their
       mean, a top register and a slice port register can be 38 ps apart,
       beyond the 30 ps that the slice port budgets assume.
     - low
     - The views give both bounds of the insertion delay at the port
       registers' mean, and the tree is held to 15 ps.
     - flat timing, skew at the slice edges
     - release 1.0: 23.1 ps at SS, 18.4 ps at FF
   * - C9
     - The bit count at the busiest cut left out the slice bits of the
       merged buses, the status read-back and column 3's control and scan
       wires.
     - low
     - The table is corrected. The height rests on the routed wire count,
       which does not change.
     - none needed
     - corrected
   * - C10
     - The power section used the old block height of 160 um.
     - low
     - The SRAM density and the bump count are recomputed for 171 um.
     - none needed
     - corrected
   * - C11
     - The frame reader's queue of shadow writes that meet the read-ahead
       had two entries, and no input fills the second: after the first
       swap a slice never sees shadow writes on consecutive cycles, and the
       read-ahead takes a table for one cycle in four, so a write waits at
       most one cycle. Four mutants survived in logic without a function.
     - low
     - The queue is one entry. The rule on consecutive writes rests on the
       bus clock staying below half the core clock (2.5 ns against
       2 × 1.176 ns), which the interface specification fixes.
     - ``make proof-slice-waiting`` (unbounded, with two inputs that must
       fail); ``make proof-top-rules`` for the rule at the top
     - the slice proof passes; the proof at the top gave no answer in
       25 minutes at release 1.0, and closes in three parts in release 1.1
       (runs, rule behind the waiting entry)
   * - C12
     - The M9 offset was the first that put 27 straps of each rail under
       the pads of a bump row, and there the fourth VDD strap of three pads
       had its centre line 4 nm inside the pad's edge. The IR run fed it
       like a strap wholly under the pad, and the count rested on 4 nm.
     - medium
     - Of the offsets with the most straps under the pads, the ECO takes the
       one whose centre lines lie furthest inside the pads' edges: 2.44 um,
       every counted strap at least 0.496 um inside.
     - sign-off's IR check of the ECO's database
     - release 1.1: the top drops 1.814% on each rail (share 1.9%)
   * - C13
     - The frozen table excepted VDD and VSS on M1 to M7, so any change of
       the supply grid below V7 would pass, and the bound of two rerouted
       nets repeated the exception.
     - medium
     - The table compares every net on M1 to V6 with no exception and
       requires exactly two rerouted nets. M7 is left out, since the new V7
       arrays land on its supply straps, and a comparison of the two DEFs'
       special nets finds only M8 and M9 straps and V7 and V8 arrays changed.
     - sign-off's frozen and goals checks of the ECO
     - frozen passes with 0 changes on every layer, 2 nets rerouted
   * - C14
     - The check that the 1.0 database fails the router's count passed on a
       crash of the router, with an old report left in place.
     - low
     - The reports are deleted first, and a count above zero must be read.
     - ``make route-check-base``
     - 223 violations, fails as it should
   * - C15
     - The documents mixed the releases: the integration notes' IR table and
       the README's targets gave 1.0 figures beside the 1.1 mesh, the plan
       said the mesh was sized at the floorplan, row C6 named the 5 um mesh,
       and the ECO's record joined the rails' ranges unevenly and cited the
       plan for the 80% of the old mesh.
     - low
     - Corrected.
     - none needed
     - corrected
   * - C16
     - The rule that C11 rests on holds only while the bits of the crossing's
       write pointer reach the core side within 148 ps of each other. The
       constraints allow each bit a whole core period, so two pointer steps
       2.5 ns apart can arrive 1.324 ns apart, and after the first swap a
       slice can see two shadow writes on consecutive cycles. Three cannot
       come: three steps span at least 3.824 ns, more than three core
       periods.
     - medium
     - No change to the design: the frame reader loses a write only at five
       shadow writes in a row to one slice. The slice's proof rests on the
       rule that holds with that skew, at most two in a row after the first
       swap (runs, rule behind the waiting entry).
     - ``make proof-slice-waiting``; the drain case of ``core_reset``
     - the entry is proved with runs of two and of three, and a
       counterexample is found with runs of four; core_reset passes

1 GHz speed grade
-----------------

The plan of the 1 GHz grade (the design plan, section 1 GHz speed grade) had
two reviews by reviewers who had no part in it. G1 to G6 come from the
review of the grade's draft plan and limits, before the work began. G7 to
G11 come from a second review of the plan as written, given only the
statement of work and the plan. The plan was fixed as the table states
before the grade's layout was judged. G12 was found by the grade's release
run, in which the bench's ``swap`` run failed at the new clock ratio (runs,
release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 5 37 7 31 12 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - G1
     - The 850 MHz slice starts at 53.8% (1,470 um² of cells, 1,826 um² of
       SRAMs, 6,124.8 um² of core), so the drop-in outline holds only 11 um²
       more cells. Synthesis at 1.0 ns that grows the cells by 1% starts
       above 54%, and two 3:2 steps (6,510 um²) break the slice's die-area
       limit.
     - high
     - A cell-area budget of about 1,481 um² for the drop-in outline, with
       speed from mapping and Vt. Above it one step (98.01 × 65.34 um),
       with the top following and the grade no longer a drop-in. Beyond
       about +4.6% a listed miss.
     - the floorplan's die sizing; the targets check (drop-in outline);
       runs, 1 GHz grade
     - 1,468 um² of cells at scan-flop area, 53.8%, drop-in outline kept
   * - G2
     - The top's 12.7 mV at the slices' nodes is 5.9 mV of mesh spreading and
       6.8 mV of local path. At 1 GHz a 2.0% share (14.0 mV) would need 12%
       off the local path, not 6%, while the slice left 0.09 points of a
       0.4% share unused.
     - high
     - The drop is stated by part. The split is 0.35% for the slice and
       2.05% for the top, still 2.4% in all, and the top's 0.6 mV comes
       from the slice pins and the M7 and V7 over them.
     - IR runs of both levels on the grade's power-virus activity, a table
       of each grid change, the IR sum in the targets check
     - top 1.764% and 1.776%, slice 0.244% and 0.273%, both levels at 1.25 times 2.51% and 2.56%
   * - G3
     - A link memory that meets the 850 MHz note (48 cycles, 56.5 ns) takes
       57 cycles at 1 GHz. At 8 entries 57 + 10 > 64 gives 955 Mpps.
     - low
     - The integration notes state 48 ns as a changed requirement that only
       the 8-entry setting needs. 24 entries allow 182 cycles.
     - ``make throughput`` at 8, 16 and 24 entries at 1.0 ns; integration
       notes
     - 1,000.0 Mpps at 8, 16 and 24 entries at 1.0 ns
   * - G4
     - A throughput bound of 999 Mpps at 1.0 ns accepts 3,996 dequeues in the
       4,000-cycle window, where 850 Mpps at 1.176 ns needs all 4,000.
     - low
     - The bound is 999.7 Mpps, which needs 3,999.
     - the bench's workload on the 1 GHz configuration
     - 1,000.0 Mpps, 4,000 dequeues
   * - G5
     - The released shift constraints bound the crossing at 1,176 ps, which
       fails a 1.0 ns longest delay in shift mode.
     - low
     - Both modes of the grade bound the crossing at 1,000 ps.
     - sign-off's constraint checks in both modes of the 1 GHz top
     - both modes bound at 1,000 ps; the sdc checks pass
   * - G6
     - The pending list's one row, ``*``, lets any item of any
       configuration be listed, the 850 MHz grade's included.
     - low
     - None. A speed push must be able to list any miss with its figure,
       the 850 MHz grade's too if an RTL change reopens it. The README and
       the closing record name every row.
     - the release run's pending list
     - the rows name the bench run test=swap and the runs that need it
   * - G7
     - Scaled by 1.176, the top drops 2.134% and the slice 0.312%, 2.446% in
       all, over 2.4% whatever the split. The plan's M7 straps and V7 stacks
       are already at their widest and densest, so only the slice's pins are
       left, and more of them changes the slice's abstract, which the plan
       listed as unchanged.
     - high
     - The plan states that the grid change must lower the drop, not move
       it, that new slice supply pins change the abstract but no signal
       pin, and that the IR runs take the power of the grade's own
       power-virus run rather than a flat scaling.
     - IR runs of both levels of the grade; the floorplan check of the M6
       bands; the slice's routing
     - drop lowered at both levels; sum 2.01% and 2.05% at the power-virus power
   * - G8
     - The plan forbade a register on the slot-to-dequeue path because the
       bench measures 10 cycles, while its own Latency table sums to 9, so a
       stage seemed free for the slice's -40 ps.
     - high
     - The plan states where the bench counts from and to. It counts from
       the edge that issues the tick to the edge at which it sees
       ``deq_valid``, one edge after the nine stages load it, so the figure
       is 10 and a register would make it 11.
     - the bench's latency run (``FIGURE slot_to_deq_cycles``); the slice's
       timing at 1.0 ns
     - 10 cycles at 1.0 ns; slice setup +70.9 ps with no register added
   * - G9
     - The top's side of a slice port was sized for 75 um of wire, but the
       pick reports of a west-column slice run about 300 um to the credit
       counters at the east end, as does the fetch steering register to
       the same slices, about 240 ps of the 450 ps with the skew.
     - medium
     - The plan names these paths and holds them by the top's own timing
       and by flat timing, not by the share alone.
     - sign-off timing of the 1 GHz top; flat timing at SS and FF
     - top setup +10.4 ps at the fetch inputs, flat +9.8 ps; the pick paths are not the worst
   * - G10
     - The port delays are held in picoseconds, but the link memory's round
       trip in cycles. At 8 entries a link memory that keeps 56.5 ns (57
       cycles) gives 955 Mpps, below 999.7 Mpps.
     - low
     - The plan and the integration notes give the bound as 8·E − 10
       cycles, and a 56.5 ns link memory needs at least 9 entries.
     - ``make throughput`` at 8 entries at 1.0 ns with the bench's 48-cycle
       link memory; integration notes
     - 1,000.0 Mpps at 8 entries with the bench's 48-cycle link memory
   * - G11
     - 3,999 dequeues in 4,000 cycles at 850 MHz give 849.8 Mpps, below the
       850 Mpps target, so the plan's row that asked for 3,999 at both
       grades misstated the 850 MHz bound.
     - low
     - The targets table asks for 4,000 dequeues at 850 MHz and 3,999 at
       1 GHz.
     - the bench's workload at both grades
     - 850.3 Mpps (4,000) at 1.176 ns, 1,000.0 Mpps at 1.0 ns
   * - G12
     - The bench's ``swap`` run starts its 15 frame-end writes at position
       977 and asks each to end by position 1017, a window sized for 2.125
       core cycles a bus cycle and resting on a write latency that the
       interface specification did not give. At 2.5 the last write ends at
       position 1019, and the run stops with the coverage, mutant and
       gate-level runs that need it. A window moved early enough for 2.5
       no longer meets the frame reader's read-ahead of the next table, so
       a waiting entry that drops its write goes unseen. The 40-cycle core
       reset of the ``core_reset`` run's handshake check ends at 1.0 ns
       before its last read during the reset is checked.
     - high
     - The interface specification gives a frame-table write's latency and
       the last position at which it lands in the table that becomes active
       (section Frame swap). The bench derives the start of the writes and
       the reset's length from the bus period in core cycles (position 974
       and 47 cycles at 1.176 ns, 967 and 55 at 1.0 ns), times one more write to
       meet the read-ahead, and fails a read check made after the reset
       has ended.
     - ``swap`` and ``core_reset`` at 1.176 ns and 1.0 ns; sign-off's bench,
       coverage, mutant and gate-level runs of both grades
     - ``swap`` and ``core_reset`` pass at both periods; in release 1.3's
       release run mutants 27 of 30 and 17 of 20 (slice), 26 and 17 (top)
       at both grades, coverage 100% and 99.3% of lines (runs, frame-end
       window of the swap run at both clock ratios; runs, release 1.3)

The result of each row is given by the runs of the grade (runs, 1 GHz
grade), which name the run that decided it.

Frame swap of release 1.4
-------------------------

The interface specification's section Frame swap was given the frame
reader's read-ahead of the next table and the outcome of each write by the
edge at which the slice takes it. That section, with the statement of work
and the design plan, was then given to one reviewer who had no part in the
rule, who worked writes ending at each position from 1,000 to 1,023 in each
column at both clock ratios, writes meeting the read-ahead, a second SWAP
while one is pending and resets inside the window. W1 to W13 come from that
review, and the reviewer found the section's window table right for every
column at both ratios. W14 was found by the bench's latency runs. The
specification was fixed as the table states, with no change to the design.

.. list-table::
   :header-rows: 1
   :widths: 5 37 7 31 12 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - W1
     - The section said that FRAME_WORD and FRAME_LENGTH writes made while
       the swap-pending bit is set still change the table that becomes
       active. At a slot interval of 1 a write to word 0 of slice 3 whose
       data phase ends at position 1,012 misses the new frame, and a write
       to slice 0 that ends at 1,021 lands in the new shadow table, both
       with the bit still set. Software cannot see the position, so a
       driver that follows the sentence gets stale slots.
     - high
     - Software writes the whole frame before SWAP. Writes issued while the
       bit is set can land in either table, and words 0 and 1 can miss the
       new frame, as the section's tables give.
     - ``swap``, with a word-0 write taken at the read of position 1,019
       and one taken an edge before it in every slice
     - passes at both periods
   * - W2
     - Nothing ordered a read of SWAP behind an earlier SWAP write. A read
       that sampled the bit first would return 0, and software would then
       write the next frame into the table about to become active.
     - medium
     - The specification states that every read is answered after every
       earlier write has taken effect, so a read behind a SWAP write
       returns 1 until the bit clears. The design already held reads six
       cycles behind the fan-out.
     - ``idle_slots`` (read in the write's data phase) and ``bus_reset``
       (read in the next bus cycle)
     - passes at both periods
   * - W3
     - A SWAP that reaches the timer after position 1,008 while a taken
       swap is pending was said both to wait for the next frame and to
       have no effect, which gives two swaps or one.
     - medium
     - A SWAP that reaches the timer while the bit is set has no effect, up
       to and including the edge at which the bit clears, and two SWAP
       writes before the exchange give one swap.
     - ``idle_slots``, a second SWAP at position 1,006 or 1,007
     - passes at both periods
   * - W4
     - The section gave no latency from a SWAP write to the timer and no
       edge at which a request is still taken in the same frame, so a
       verifier could not place the frame of a swap.
     - medium
     - The timer takes the bit 8 to 10 core edges after the bus edge, and
       takes the swap at position 1,008 if the bit is set before the tick
       edge of that position (at a slot interval of 1 with the timer
       running, by the tick edge of position 1,007). At a slot interval of
       1 a SWAP that ends before the tick edge of position 998 is taken in
       that frame, and one at or after that of 1,000 waits.
     - ``idle_slots``, three SWAPs timed against positions 998 and 1,000
     - passes at both periods
   * - W5
     - The rule that a write ending at or after the tick edge of position
       1,021 lands in the new shadow table was stated without its
       condition. At a slot interval of 2, a write to slice 0 ending
       half a cycle after that edge is taken before the exchange and used
       by the new frame.
     - medium
     - The windows are given in core edges counted back from the read
       edges R0 and R1 and the exchange edge X, which hold for any slot
       interval and timer stop, and in positions only for an interval of 1.
     - none: the bench's frame-end writes run at an interval of 1; the
       edge form follows from the stated latencies
     - not run
   * - W6
     - The outcome given for a word-0 or word-1 write taken after its read
       mixed a write that stays in the table that becomes active with one
       that goes to the new shadow table, and named the wrong frame when
       the table is swapped out and back.
     - medium
     - A write that arrives at or after the read and at or before X stays
       in the table and is used at the next read of that word from it.
       One that arrives after X goes to the new shadow table.
     - ``swap``, a word-0 write taken at the read of position 1,019 in
       every slice, position 0 keeping its old flow
     - passes at both periods; the write's effect at the word's next read
       is not seen, because the run rewrites the table first
   * - W7
     - A write that reaches the frame reader while an earlier write waits
       for the port is taken one edge later, which the section did not
       give. At an interval of 1, a write behind one that met the read of
       position 1,023 would be taken after X, and its table was unstated.
     - medium
     - The specification states that such a write waits one cycle and is
       written into the table that was the shadow when it arrived. The
       design does this, and the waiting entry drains and refills at the
       same edge.
     - ``make proof-slice-waiting`` (no write lost with runs of three)
     - no bench run times two writes on consecutive edges against a read
   * - W8
     - The core reset's outcome did not name the swap-pending bit. If it
       survived, a swap would be taken at position 1,008 of the first frame
       after the reset, while software is still writing the shadow table.
     - medium
     - A core reset clears the bit, and a swap not yet exchanged is
       abandoned.
     - ``core_reset``, a reset at position 1,010 with a swap taken; planted
       fault ``swap_reset_kept``
     - passes at both periods; the fault fails the run
   * - W9
     - A bus reset was said to drop writes that the core side has not
       taken, without an edge, so whether a SWAP in the crossing is applied
       was unstated.
     - medium
     - A write whose data phase ends at least two bus cycles before the
       first bus edge at which ``bus_rst_n`` is sampled low is applied, one
       a bus cycle before can be applied or dropped, and one at that edge
       is dropped.
     - ``bus_reset``, a SWAP two bus cycles ahead of the reset
     - passes at both periods; the write one cycle ahead was applied in
       every run, so the dropped case was not seen
   * - W10
     - After a bus reset only core registers were said to get ERROR, so a
       FRAME_WORD write in the first bus cycle could get OKAY and be lost.
     - medium
     - Core registers and tables get ERROR until the handshake has
       finished, as the design does.
     - ``bus_reset``, a FRAME_WORD and a BURST_LIMIT write in the first
       bus cycle; planted fault ``table_write_unmapped``
     - passes at both periods; the fault fails the run
   * - W11
     - The sentence that a write ending before the tick edge of position
       1,016 lands in the table that becomes active was true of the table
       but not of the frame for words 0 and 1.
     - low
     - Words 0 and 1 need the data phase to end before the tick edges of
       positions 1,010 and 1,014.
     - text
     - none
   * - W12
     - The outcomes row said slots 0 to 7 where a write to word 0 or word 1
       leaves only slots 0 to 3 or 4 to 7.
     - low
     - Corrected.
     - text
     - none
   * - W13
     - The edge at which a write "reaches" the slice was that of its table
       register, one edge after the slice's input register.
     - low
     - The section speaks of the edge at which the write arrives at the
       frame reader, which is the edge at which the table would take it.
     - text
     - none
   * - W14
     - C16 counts the pointer bits' skew but not a first stage that settles
       an edge late. At 850 MHz, with a pointer step taken at the third core
       edge after its bus edge, which the specification allows, three
       shadow writes reach a slice on consecutive cycles after the first
       swap.
     - medium
     - No change to the design: the slice's proof of its waiting entry
       holds for runs of three, and four cannot come (four steps span
       6.324 ns). The bench's check at the slices' ports allows two in a
       row with its latency view, which is at most one edge late.
     - ``make proof-slice-waiting``; ``make sim-late-two-edges``
     - runs of three proved; three in a row seen in 5 of 12 runs at
       1.176 ns, none lost
   * - W15
     - The late-input proof of the crossing lets the bus clock start after
       the core reset has ended. The bus side's registers then hold their
       power-up values (``bus_ack`` high, a write pointer not zero) while
       the core side takes ``bus_ack`` as its answer. At the first bus edge
       the bus reset raises ``bus_request`` and drops ``bus_ack``, and a
       first stage that misses the rise while the other takes the fall lets
       the core side run for one edge and pop a slot that no write set.
     - high
     - No change to the design. The interface specification and the
       integration notes require the bus clock to run, with ``bus_rst_n``
       low, before ``core_rst_n`` is released, so that the core reset is
       still sampled low at the second core edge after the first bus edge.
       A handshake that tolerates a late bus clock would need an RTL
       change.
     - ``make proof-late``, the power-up run at both ratios
     - the run without the rule ends on the stray pop at step 39, as it
       must; the proofs with the rule assume it
