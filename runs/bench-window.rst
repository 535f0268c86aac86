Frame-end window of the swap run at both clock ratios
=====================================================

Release 1.2's 1 GHz grade failed only the bench run ``test=swap`` and the
coverage, mutant and gate-level runs that need it (runs, release 1.2). The
run rewrites the credited words of a slice's next table across the end of
the frame, one write a bus cycle, while a swap is pending. It started the 15
writes at position 977 and failed with its own error when a write ended
after position 1017, a window that fits 2.125 core cycles a bus cycle. At
1.0 ns a bus cycle is 2.5 core cycles, and the bench stopped with
``testbench: frame-end write to word 224 ended at position 1019``.

The window's end also rested on a number that the interface specification
did not give: how late a write may end and still reach the slice before the
tables exchange. Position 1017 is that limit for the farthest column with a
synchronizer that takes the write at the first core edge, as a simulation
without delays does, and leaves nothing for a first stage that settles a
cycle late.

Fix
---

The interface specification, section Frame swap, now gives a frame-table
write's latency, 6 + (s mod 4) to 8 + (s mod 4) core edges from the bus edge
that ends its data phase to slice s, and the rule that follows: a write that
ends before the tick edge of position 1,016 lands in the table that becomes
active, one that ends at or after the tick edge of position 1,021 in the new
shadow table, and one in between in either. The row for shadow writes near
the swap in section Outcomes where requests meet now says the same. It said
that a write accepted before the swap-pending bit clears lands in the table
that becomes active, which a write accepted in the last cycles of the frame
does not.

The bench takes 1,016 as ``TABLE_WRITE_DEADLINE`` and asks each write to be
seen by position 1015 (``ROTATE_LAST``), since it sees an end at the bus edge
of the end or one later. The start follows from the bus period in core
cycles r = 2.5 / period and the number of writes n. The derivation stands in
the comment above ``ROTATE_LAST`` in ``tb/tms_tb.sv``: the writes are queued at
most a core edge after the start, behind at most one write of the filler,
and the last is seen within 1 + (n + 4)·r core cycles, so the start is
ROTATE_LAST − 1 − floor((n + 4)·r). The bound uses no figure of either
grade, so it holds at any ratio.

.. list-table::
   :header-rows: 1

   * - core period
     - r
     - start (15 writes)
     - last seen by
   * - 1.176 ns
     - 2.126
     - 974
     - 1015
   * - 1.0 ns
     - 2.5
     - 967
     - 1015

The writes now end some positions earlier than at position 977, and the
first sign-off run of the 1 GHz slice on this window (23 minutes, at ``-j
2``) showed that they no longer met the frame reader's read of the next
table's word 0 at position 1,019: mutant 18, the waiting entry's register
cleared in every cycle (``rst_n`` inverted in ``waiting <= 1'b0``), survived,
and the slice caught 26 of 30 mutants against its 27. The swap run
therefore has one more case, in the round that rotates no slice (round 4).
With the filler held, the bench pushes one frame-word write at the core
edge whose third bus edge falls in the core cycle before the tick edge of
position 1,016 − (s mod 4) for one of the columns 1 to 3, so that the write
reaches slice s (5, 2 or 3) in the cycle of that read and must wait for the
port. It checks that the write ended at the predicted bus edge and, like
the other writes, by position 1015, and the next frame checks the slot
that it changed. The columns' windows span three core cycles, so a bus edge
falls in one of them for any ratio up to 3. At 1.176 ns the write went to
slice 2 (column 2) and at 1.0 ns to slice 3 (column 3), both seen at
position 1012 or 1013.

The earlier, uncommitted start of this work had ``ROTATE_LAST`` at 1015, a
start of ROTATE_LAST − 1 − floor((n + 3)·r) and a handshake reset of
3 + floor(19·r) cycles. The start left out the filler's write, which can
stand in the queue ahead of the 15, the reset left out the waits that can
resume a bus edge late, and its comment cited the specification for a
limit that the specification did not give. All three are corrected.

Other ratio-bound constants
---------------------------

The whole testbench (``tb/*.sv``, ``tb/tb.mk``) was read for counts and
positions that assume 2.125 core cycles a bus cycle. The 40-cycle core
reset of the ``core_reset`` run's handshake check was the only other one
that failed at 2.5. The checks made during that reset count only while
``core_rst_n`` is still low, and at 1.0 ns the reset ended before the read
made during it was checked, so that check passed without being made. The
reset is now 3 + floor(21·r) cycles (derived in the comment at its call),
47 at 1.176 ns and 55 at 1.0 ns, and the bench fails with ``testbench: the
core reset ended before the read during it was checked`` when the pin has
risen before the read.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - constant (file)
     - derivation, or why it holds at 2.5
   * - ``ROTATE_START`` 977, ``ROTATE_LAST`` 1017 (``tms_tb.sv``)
     - replaced, as above: start ROTATE_LAST − 1 − floor((n + 4)·r), last
       position TABLE_WRITE_DEADLINE − 1 = 1015
   * - core reset of 40 cycles in the handshake check (``tms_tb.sv``)
     - replaced by 3 + floor(21·r): the bus side sees the reset within 3
       bus edges of edge A+1, and the last check follows within 18 more
       bus edges, counting one edge for each wait that can resume late
   * - timed write: scan from position 1000 (``READ_AHEAD_START``), the
       filler held from 990
     - the first predicted end, at most 1 + 3·r cycles after position
       1000, comes before column 3's window (position 1012) while r is
       below 3.6, and the three one-cycle windows of columns 1 to 3 hold a
       bus edge while r is at most 3; the bench fails with its own error
       when no bus edge meets a window
   * - bus clock half period 1.25 ns (``tms_tb.sv``)
     - now ``BUS_PERIOD_NS`` / 2, the same value, so that the derivations
       use the one constant
   * - ``CROSSING_MARGIN`` 300, in the swap request's guard (+ 40) and the
       credit limit's settling (``tms_ref_model.sv``)
     - a posted write ends its data phase within 4 bus cycles and reaches
       the timer or the counters 11 core edges later, 21 cycles at 2.5;
       holds for r below about 70
   * - drain case: the handshake must leave 60 cycles of the walk, the
       ninth write held at edge 128 (``DRAIN_HELD``)
     - the core registers answer within about 20 bus cycles of edge 3 (the
       handshake, a read that gets ERROR and one of 8 to 12 bus cycles),
       edge 53 at 2.5, and the nine writes need 11 bus cycles of the 60
       cycles left; the drain record saw about edge 20 at 1.176 ns. Beyond
       r of about 3.3 the bench fails with its own error
   * - drain case: writes must end 300 cycles before position 1,008
     - about 125 writes after the walk at one a bus cycle end near position
       320 at 2.5; the bench fails with its own error beyond r of about 5.6
   * - swap run: writes while pending by position 600
     - about 170 bus cycles after position 0 (two reads, 136 writes and the
       SWAP read), near position 420 at 2.5; the bench fails with its own
       error beyond r of about 3.6
   * - core reset run: handshake must end inside the walk
     - the core registers answer within about 20 bus cycles of edge 3, edge
       53 at 2.5; the bench fails with its own error beyond r of about 6
   * - handshake check: ERROR up to 2 bus cycles after edge 3, OKAY from 5
       (``tms_tb.sv``); ``BUS_HANDSHAKE_CYCLES`` 8 (``tms_ref_model.sv``)
     - bus cycles of the interface specification, section Resets; a faster
       core only shortens the handshake
   * - read and swap polls: 400 tries in ``wait_configurable``, 600 in
       ``wait_swap_done``
     - a read that gets OKAY takes at least 4 bus cycles, and a swap is
       done within two frames and the crossing margin (2,348 core cycles),
       at most 235 reads at 2.5; a read during a core reset gets ERROR in 3
       bus cycles, and the longest reset with its handshake lasts about 27
       bus cycles
   * - ``STALL_LIMIT`` 4,000 bus cycles (``tms_tb_ahb_master.sv``)
     - the longest wait is the table walk, 129 core cycles, 52 bus cycles at
       2.5
   * - bus reset run: the read still waiting 2 bus cycles after it is taken
     - the answer needs at least 3 bus and 9 core cycles, the reset acts
       within 4 bus cycles; holds for r below 9, and no check rests on it
   * - limit meeting case: the limit write moved a core cycle in each of 4
       trials
     - stimulus; that a trial still meets a slot at 2.5 is shown by the
       fault ``forwarded_limit_high``, caught at both periods
   * - workload: a pass of the shadow writer takes "about four frames"
     - a comment: 4.3 frames at 2.125, 5.0 at 2.5. The run still sees at
       least 4 swaps, since it counts core cycles
   * - watchdogs, in microseconds (``start_run``)
     - a run at 1.0 ns takes less simulated time than at 1.176 ns (swap
       10.5 against 12.2 us, core reset 32.2 against 37.7 us)
   * - core-cycle counts: warm-up and window, drain waits, merge rounds,
       ``SETTLE_EDGES``, ``FETCH_ROUND_TRIP``, ``SEQUENCE_TIMEOUT``,
       ``LINK_LATENCY`` 48, the 10-cycle latency bound
     - counted in the core domain alone; the link memory's 48 cycles are
       the integration notes' figure in core cycles
   * - resets of 16 and 20 cycles, and the bus resets of 16 and 20
     - each counted in its own clock, as the specification's minimum is
   * - back-to-back shadow writes after the first swap
       (``tms_tb_slice_rules.sv``)
     - writes at one a bus cycle reach a slice at least two core cycles
       apart while r is above 2
   * - ``tb_period_ns``, ``tb_least_mpps_*``, ``TB_MOST_SLOT_CYCLES``
       (``tb.mk``)
     - the grades' targets, not ratios

The margins marked "about" are estimates from the crossing's structure and
the specification's read time of 8 to 12 bus cycles; they were not measured.
Each of those guards ends the run with a ``testbench:`` error when it does
not hold.

Checks seen to fail
-------------------

A copy of the bench in ``build/bad/tb``, not committed and taken before the
timed write was added, starts the writes ten positions past the derived
start (``start = rotate_start(positions.size()) + 10``, 977 at 1.0 ns as in
release 1.2) and keeps the 40-cycle reset. It was built with the sign-off
flags into ``build/bad/verilator``::

   $ build/bad/verilator/Vtms_tb +test=swap +period_ns=1.0
   ERROR swap edge 2169: testbench: frame-end write to word 208 ended at position 1016
   ERROR swap edge 2172: testbench: frame-end write to word 224 ended at position 1019
   ERROR swap edge 2174: testbench: frame-end write to word 240 ended at position 1021
   ...
   ERROR swap edge 4172: slice 2: dequeue of flow 2cb that no slot credit explains
   ERROR swap edge 4225: slice 2: flow 269 committed at tick 4032 was not dequeued within 64 cycles
   ...
   SUMMARY swap core edges 8983, simulated 9.0 us, errors 18
   BENCH FAIL

   $ build/bad/verilator/Vtms_tb +test=core_reset +period_ns=1.0
   ERROR core_reset edge 3: testbench: the core reset ended before the read during it was checked
   BENCH FAIL

At 1.176 ns the same copy (start 984) reported 24 errors in the swap run,
and its core reset run passed: 40 cycles still cover the read at 2.125.
The late writes were also caught by the slot-by-slot check (slices 2 and 6
at 1.0 ns, slices 1 and 2 at 1.176 ns), which shows that a write ending
after position 1,016 can miss the new table, as the specification now
states.

Results
-------

The bench's own runs used the binaries of the change (``make sim``,
``make throughput``, ``make sim-four-state``, ``make sim-faults``), one
build for both periods, with ``core_period_ns=1.0`` for 1.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - run
     - 1.176 ns
     - 1.0 ns
   * - ``make sim``
     - 12 of 12 pass; 850.3 Mpps, 10 cycles
     - 12 of 12 pass; 1000.0 Mpps, 10 cycles
   * - swap run
     - 1,176 slot credits checked, 1,175 matched, none lost, 8 swaps;
       read-ahead write to slice 2 seen at position 1013
     - 1,184 checked, 1,184 matched, none lost, 8 swaps; read-ahead
       write to slice 3 seen at position 1012
   * - ``make throughput``, 8, 16 and 24 entries
     - pass, 850.3 Mpps, 10 cycles
     - pass, 1000.0 Mpps, 10 cycles
   * - ``make sim-four-state``
     - pass
     - pass
   * - ``make sim-faults``
     - 32 of 32 caught as listed
     - 31 of 32: fault 13 not caught as listed

Before the change, at 1.0 ns, the swap run failed with 14 errors (runs,
throughput and bench runs at 1.0 ns). Fault 13 (``merge_fixed``, the
merge leaf's preference held at its reset value) is listed for the
workload run, whose throughput check found it at 1.176 ns (0.9892
dequeues a cycle). At 1.0 ns the workload kept 4,000 dequeues in 4,000
cycles with the fault in, and the run passed::

   fault 13, workload: NOT CAUGHT as listed (dequeues a cycle)
   1 faults not caught

The same fault fails the core reset run at both periods, by the merge
order check (run by hand with ``+test=core_reset +fault=13``)::

   ERROR core_reset edge 6291: merge order with slice 6 preferred: left slice 2 at +17 slice 6 at +18 after the slot 0 tick edge, expected slice 6 at +17 slice 2 at +18

The fault list was not changed. The faults that need a write to meet the
read-ahead (17, ``frame_write_conflict``, and 26, ``waiting_table_fixed``)
were caught by the swap run at both periods, in the frame after the timed
write.

Sign-off's runs, ``signoff run CONFIG --only bench,coverage,mutants,gatesim
-j N --out build/signoff/NAME``, NAME as in the table's head, on layouts
built from the same RTL (``make layout`` and ``make 1ghz-layout``). The 1 GHz
runs started before two comments of the testbench were moved, with the
code unchanged since; ``make sim`` was repeated on the final sources at
both periods with the same results.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - check
     - ``tms_slice``
     - ``tms_top``
     - ``tms_slice_1ghz``
     - ``tms_top_1ghz``
   * - bench
     - 15 of 15 items pass
     - 16 of 16
     - 15 of 15, row aside
     - 16 of 16, row aside
   * - gatesim, both netlists, 4 starts
     - 24 of 24 pass
     - 24 of 24
     - 24 of 24, row aside
     - 24 of 24, row aside
   * - coverage, lines and branches
     - 100%, 100%
     - 99.26%, 99.16%
     - 100%, 100%
     - 99.26%, 99.16%
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - time, cores
     - 21 min, ``-j 2``
     - 30 min, ``-j 3``
     - 27 min, ``-j 2``
     - 34 min, ``-j 3``

The 1 GHz runs read the pending list at their start, which still held the
grade's four rows for the swap run. Each of their four steps therefore
failed on one item only, the row itself::

   fail pending/run/test=swap: nothing fails under the pending row tms_*_1ghz:bench:run/test=swap: remove the row
   fail pending/*/test=swap: nothing fails under the pending row tms_*_1ghz:gatesim:*/test=swap: remove the row
   fail pending/run: nothing fails under the pending row tms_*_1ghz:coverage:run: remove the row
   fail pending/run: nothing fails under the pending row tms_*_1ghz:mutants:run: remove the row

The four rows are removed from ``signoff/pending`` in this change. The
850 MHz runs had no such row and ended ``SIGNOFF PARTIAL`` with their four
steps passed. Every figure meets its target: the slice 27 of 30 and 17 of
20 at least, the top 26 of 30 and 17 of 20, and coverage 100% and 100% in
the slice and 99.3% and 99.2% (rounded) at the top, the same at both
grades. The bench's figures in sign-off were 850.3 and 1000.0 Mpps and 10
cycles.

The survivors of the slice are 22 and 26 (all modules) and 95, 102 and 104
(control) at both grades, with 23 as well at 1 GHz. Mutant 23 changes the
frame reader's fill step from 0, 1, 2 to 0, 3, 2, which reads the same
words; the 850 MHz run proved it equivalent and the 1 GHz run left the
proof undecided. Mutant 18 is caught by the swap run at both grades. The
top's survivors are 1, 4, 6 and 28 (all) and 93, 95 and 100 (control) at
both grades. Mutants 28 and 93 keep a waiting entry full in slices 7 and
0, whose columns the timed write did not meet.

Failed or not run
-----------------

- ``make sim-faults`` at 1.0 ns fails: fault 13 is not caught by the run
  that the list names, though the core reset run catches it. The workload's
  throughput check no longer sees a fixed merge preference at 1 GHz, and
  the list still names that run.
- The first sign-off runs of the 1 GHz slice and top on the derived window
  alone (before the timed write) were superseded. The slice's showed
  mutant 18 surviving (26 of 30); the top's was stopped during its mutant
  step.
- The margins of the guards marked "about" in the table of constants are
  estimates and were not measured. The timed write meets one column a
  frame, so the waiting entries of the other columns are met only by
  chance, which is why mutants 28 and 93 of the top survive.
- The gate-level runs are sign-off's (``gatesim``) alone; the own
  four-state check on the netlists (``reset-x-netlist``) and the rest of
  sign-off were not run, since neither RTL nor layout changed.
- The workload's comment that a pass of the shadow writer takes about four
  frames holds at 2.125 (4.3 frames) and was left as it is; at 2.5 a pass
  takes 5.0 frames.

Changes to the testbench since release 1.2
------------------------------------------

Output of ``git diff 127a95f -- tb/``::

   diff --git a/tb/tms_ref_model.sv b/tb/tms_ref_model.sv
   index f92f6c9..bf96a4f 100644
   --- a/tb/tms_ref_model.sv
   +++ b/tb/tms_ref_model.sv
   @@ -13,6 +13,7 @@ package tms_ref_model;
      localparam int RESERVE = 40;
      localparam int WALK_END_EDGE = 129;
      localparam int SWAP_POSITION = 1008;
   +  localparam int TABLE_WRITE_DEADLINE = 1016;
      localparam int MAX_LENGTH = 16383;
      localparam int RESET_CREDIT_LIMIT = 64;
      localparam int DEQ_LATENCY = 9;
   diff --git a/tb/tms_tb.sv b/tb/tms_tb.sv
   index 00b33a0..2e61d52 100644
   --- a/tb/tms_tb.sv
   +++ b/tb/tms_tb.sv
   @@ -14,6 +14,7 @@ module tms_tb;
      logic bus_rst_n;
      int core_reset_left = 0;
      real core_period;
   +  localparam real BUS_PERIOD_NS = 2.5;
      longint core_edge = 0;
      longint tick_edge = 0;
      real deadline_ns;
   @@ -166,7 +167,7 @@ module tms_tb;
        board = new(test_name);
        fork
          forever #(core_period / 2.0) core_clk = !core_clk;
   -      forever #1.25 bus_clk = !bus_clk;
   +      forever #(BUS_PERIOD_NS / 2.0) bus_clk = !bus_clk;
        join_none
      end

   @@ -184,13 +185,18 @@ module tms_tb;

      realtime edge0_time = 0;
      realtime edge3_time = 0;
   +  realtime core_edge_time = 0;
   +  realtime bus_edge_time = 0;

      always @(posedge core_clk) begin
        core_edge = core_rst_n ? core_edge + 1 : -1;
   +    core_edge_time = $realtime;
        if (core_edge == 0) edge0_time = $realtime;
        if (core_edge == 3) edge3_time = $realtime;
      end

   +  always @(posedge bus_clk) bus_edge_time = $realtime;
   +
      // slot ticks at their nominal edges
      always @(posedge core_clk) begin
        longint e;
   @@ -220,6 +226,11 @@ module tms_tb;
        repeat (n) @(posedge bus_clk);
      endtask

   +  // whole core cycles in n bus cycles
   +  function automatic int core_cycles_in(int n);
   +    return int'($floor(n * BUS_PERIOD_NS / core_period));
   +  endfunction
   +
      function automatic int position_now();
        if (core_edge < WALK_END_EDGE) return -1;
        return int'((core_edge - WALK_END_EDGE) % SLOTS);
   @@ -1181,13 +1192,14 @@ module tms_tb;
      endtask

      bit filler_on = 0;
   +  bit filler_hold = 0;

      // the filler takes only the bus cycles that no other access waits for
      task automatic filler_writes(int filler_local[SLICES]);
        while (filler_on) begin
          int s;
          s = random.below(SLICES);
   -      while (ahb.waiting.size() > 0) @(posedge bus_clk);
   +      while (ahb.waiting.size() > 0 || filler_hold) @(posedge bus_clk);
          write_reg(BURST_LIMIT_BASE + 4 * flow_id(s, filler_local[s]), int'(random.next() & 'hffff));
        end
      endtask
   @@ -1220,12 +1232,23 @@ module tms_tb;
        return 0;
      endfunction

   -  // while a swap is pending, the credited words of the table about to become active get new flows across the
   -  // end of the frame, one write a bus cycle, where the read-ahead takes the port of the same table. Word 0 is
   -  // read ahead before the writes and is left alone. Each write is entered in the model when its data phase
   -  // has ended, and it must end early enough to reach the slice by the exchange.
   -  localparam int ROTATE_START = 977;
   -  localparam int ROTATE_LAST = 1017;
   +  // while a swap is pending, the credited words of the table about to become active get new flows up to the
   +  // end of the frame, one write a bus cycle. Word 0 is read ahead before the writes and is left alone. Each
   +  // write is entered in the model when its data phase has ended, and it must end early enough to reach the
   +  // slice by the exchange.
   +  //
   +  // A write that ends before the tick edge of TABLE_WRITE_DEADLINE lands in the table that becomes active at
   +  // the next position 0 (interface specification, section Frame swap). The bench sees an end at the bus edge
   +  // of the end or one later, so a write seen by ROTATE_LAST has ended in time. With r core cycles a bus cycle,
   +  // the n writes are queued at most a core edge after the start, behind at most one write of the filler, and
   +  // the k-th write of that queue ends at the (k + 2)-th bus edge after queueing. The last is therefore seen
   +  // within 1 + (n + 4)·r core cycles of the start, which is before the tick edge of ROTATE_LAST + 1 when the
   +  // start is ROTATE_LAST - 1 - floor((n + 4)·r): 974 at 1.176 ns and 967 at 1.0 ns for 15 writes.
   +  localparam int ROTATE_LAST = TABLE_WRITE_DEADLINE - 1;
   +
   +  function automatic int rotate_start(int writes);
   +    return ROTATE_LAST - 1 - core_cycles_in(writes + 4);
   +  endfunction

      task automatic rotate_across_frame_end(int s, int length);
        int positions[$];
   @@ -1233,6 +1256,7 @@ module tms_tb;
        int ids[$];
        int words[$];
        int data[$];
   +    int start;
        for (int p = 4; p < SLOTS; p++) if (bit_reverse(p) < length) positions.push_back(p);
        foreach (positions[i]) flows.push_back(table_buffer[s][positions[i]]);
        foreach (positions[i]) table_buffer[s][positions[i]] = flows[(i + 1) % flows.size()];
   @@ -1245,7 +1269,8 @@ module tms_tb;
          words.push_back(w);
          data.push_back(value);
        end
   -    while (position_now() != ROTATE_START) @(posedge core_clk);
   +    start = rotate_start(positions.size());
   +    while (position_now() != start) @(posedge core_clk);
        if ((core_edge - WALK_END_EDGE) / SLOTS + 1 != board.swap_frame) board.fail("testbench: frame-end writes outside the frame of the swap");
        foreach (words[i]) ids.push_back(ahb.push(1, frame_word_address(s, words[i]), data[i], 2));
        foreach (ids[i]) begin
   @@ -1254,13 +1279,82 @@ module tms_tb;
          int unused;
          ahb.wait_done(ids[i], error, aborted, unused);
          if (error || aborted) board.fail($sformatf("frame-end write to word %0d of slice %0d failed", words[i], s));
   -      if (position_now() > ROTATE_LAST || position_now() < ROTATE_START) begin
   +      if (position_now() > ROTATE_LAST || position_now() < start) begin
            board.fail($sformatf("testbench: frame-end write to word %0d ended at position %0d", words[i], position_now()));
          end
          board.frame_word(s, words[i], data[i]);
        end
      endtask

   +  localparam int READ_AHEAD_START = 1000;
   +
   +  // One frame-word write timed to reach its slice in the cycle in which the frame reader reads word 0 of the
   +  // next table, at the tick of position 1,019, so that it must wait for the table's port. Without delays a write
   +  // reaches slice s 6 + (s mod 4) core edges after the bus edge that ends its data phase (interface
   +  // specification, section Frame swap), so it meets that read when it ends in the core cycle before the tick
   +  // edge of position TABLE_WRITE_DEADLINE - (s mod 4). With the filler held and the queue empty, a write pushed
   +  // between two bus edges ends at the third bus edge after the first. The windows of columns 1 to 3 span three
   +  // core cycles, so the first bus edge past the start of column 3's window meets one of them for r up to 3.
   +  task automatic meet_read_ahead(int half);
   +    int column;
   +    int s;
   +    int w;
   +    int data;
   +    int id;
   +    int named[$];
   +    realtime end_time;
   +    bit error;
   +    bit aborted;
   +    while (position_now() != READ_AHEAD_START - 10) @(posedge core_clk);
   +    filler_hold = 1;
   +    while (position_now() != READ_AHEAD_START) @(posedge core_clk);
   +    if ((core_edge - WALK_END_EDGE) / SLOTS + 1 != board.swap_frame) board.fail("testbench: read-ahead write outside the frame of the swap");
   +    column = 0;
   +    while (column == 0 && position_now() < ROTATE_LAST) begin
   +      realtime since;
   +      @(posedge core_clk);
   +      since = $realtime - bus_edge_time;
   +      if (ahb.waiting.size() == 0 && since > 0.001 && since < BUS_PERIOD_NS - 0.001) begin
   +        end_time = bus_edge_time + 3 * BUS_PERIOD_NS;
   +        for (int k = 1; k <= 3; k++) begin
   +          realtime window_end;
   +          window_end = core_edge_time + (TABLE_WRITE_DEADLINE - k - position_now()) * core_period;
   +          if (end_time >= window_end - core_period && end_time < window_end) column = k;
   +        end
   +      end
   +    end
   +    if (column == 0) begin
   +      board.fail("testbench: no bus edge met the read-ahead of the next table");
   +      filler_hold = 0;
   +      return;
   +    end
   +
   +    // a credited word of a slice in that column names a flow of the half that its table does not name
   +    s = column == 1 ? 5 : column;
   +    for (int p = 0; p < SLOTS; p++) if (bit_reverse(p) < 16) named.push_back(table_buffer[s][p]);
   +    for (int i = 0; i < 20; i++) begin
   +      if (!listed(named, pool[s][20 * half + i])) begin
   +        table_buffer[s][512] = pool[s][20 * half + i];
   +        break;
   +      end
   +    end
   +    w = 512 / 4;
   +    data = 0;
   +    for (int k = 0; k < 4; k++) data |= (table_buffer[s][4 * w + k] & 255) << (8 * k);
   +    id = ahb.push(1, frame_word_address(s, w), data, 2);
   +    while (ahb.completed_count <= id) @(posedge core_clk);
   +    error = ahb.result_error[id];
   +    aborted = ahb.result_aborted[id];
   +    if (error || aborted) board.fail($sformatf("read-ahead write to word %0d of slice %0d failed", w, s));
   +    if ($realtime < end_time || $realtime > end_time + core_period) begin
   +      board.fail($sformatf("testbench: the read-ahead write ended %0.3f ns from its bus edge", $realtime - end_time));
   +    end
   +    if (position_now() > ROTATE_LAST) board.fail($sformatf("testbench: read-ahead write ended at position %0d", position_now()));
   +    board.frame_word(s, w, data);
   +    $display("SUMMARY %s read-ahead write to slice %0d (column %0d) seen at position %0d", test_name, s, column, position_now());
   +    filler_hold = 0;
   +  endtask
   +
      task automatic test_swap();
        int filler_local[SLICES];
        int data;
   @@ -1322,6 +1416,7 @@ module tms_tb;
            write_single_word(1, 240);
          end else begin
            if (k != 4) rotate_across_frame_end(k, 16);
   +        else meet_read_ahead(k % 2);
            wait_swap_done();
          end
          expect_reg(ACTIVE_LENGTH_BASE, 16, "ACTIVE_LENGTH[0]");
   @@ -1345,7 +1440,6 @@ module tms_tb;
        wait_swap_done();
      endtask

   -  localparam real BUS_PERIOD_NS = 2.5;
      bit handshake_checked = 0;

      // reads in turn from the last cycles of a core reset: ERROR up to two bus cycles after edge 3, and OKAY
   @@ -1614,7 +1708,14 @@ module tms_tb;
          end
        join_none
        ahb.wait_accepted(ahb.issued_count - 1);
   -    core_reset(40);
   +    // The checks below count only while core_rst_n is still low. The bus side sees the reset by the third bus
   +    // edge after edge A + 1 (interface specification, section Resets). Counting a bus edge for each wait that
   +    // can resume one edge late, the waiting read has ended by the 3rd bus edge after that, the write is pushed
   +    // by the 7th and checked by the 12th, and the read is pushed by the 13th and checked by the 18th, so
   +    // within 21·r core cycles of edge A + 1 for r core cycles a bus cycle. A reset of C cycles holds the pin
   +    // low until C - 2 cycles after edge A + 1, so C = 3 + floor(21·r): 47 at 1.176 ns and 55 at 1.0 ns. The
   +    // handshake check queues its reads about 5 cycles before the pin rises, behind the read for any r above 1.
   +    core_reset(3 + core_cycles_in(21));
        handshake_checked = 0;
        fork
          handshake_end_check();
   @@ -1640,6 +1741,7 @@ module tms_tb;
          bus_cycles(1);
          ahb.read(SWAP_ADDRESS, data, error);
          if (!error && !core_rst_n) board.fail("a read during the core reset got OKAY");
   +      if (core_rst_n) board.fail("testbench: the core reset ended before the read during it was checked");
        end else begin
          board.fail("testbench: the core reset ended before the bus accesses");
        end
