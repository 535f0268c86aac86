First mutant runs
=================

Sign-off's mutant check ran once at each level on the RTL of commit 6ec627a
and the bench of commit 1e0b2d2, after all twelve bench runs passed. The bars
are 26 of 30 mutants over all modules and 14 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - time (8 cores)
   * - slice
     - 19 of 30 (one set aside)
     - passes
     - 427 s
   * - top
     - 22 of 30
     - 13 of 20 (one proved equivalent)
     - 808 s

Both levels miss, and the misses stand in the pending list. Lines from the
reports::

   survivor 11 (all): rtl/tms_slice_frame_reader.sv:218: 'waiting == 2'd2' stuck at 0,
     in the logic of u_frame_reader.g_waiting[0].shift
   survivor 1 (all): rtl/tms_slice_pick.sv:35: bit 3 of a constant inverted in
     '8'(i) > last_flow', in the logic of u_pick.after_last
   survivor 25 (all): rtl/tms_slice_flow_pipe.sv:114: 'limit_write_flow == slot_flow'
     stuck at 0, in the logic of u_flow_pipe.read_hit_limit
   survivor 96 (control): rtl/tms_slice.sv:115: 'walk_addr == 7'd127' stuck at 0,
     in the logic of u_enqueue_fifo.open_next
   survivor 109 (control): rtl/tms_slice_pick.sv:29: 'pick_flow == 8'(i)' stuck at 1,
     in the logic of u_slice0.u_pick.picked

The survivors fall into four groups, each a gap in the bench:

- the frame reader's two-entry queue of shadow writes that met the
  read-ahead, which the runs fill too rarely for a wrong entry to reach a
  slot;
- the pick's round-robin order, which the bench checks only as fairness over
  time, so a pick out of order within one sweep goes unseen;
- the forwarding of a burst-limit write to a slot of the same flow, where the
  runs seldom write a limit in the same cycle as that flow's slot;
- the end of the table walk and reset terms of power-saving enables (a clock
  gate or an SRAM read enable), whose only effect is an extra or a missing
  read that no output shows.

Each needs a directed case or a cycle-exact check in the bench; none is a
change to the design. Not run yet: a second draw (``--seed``) and the
coverage check.

Second round
------------

The bench then gained a pick-by-pick check of the round-robin order (eight
sweeps, each on a port held at the credit reserve and then released), a
burst-limit case whose second packet must commit exactly two slots after
the first, a bound on how long the enqueue stream of one bank may be held
while slots wait, and a drain at the end of the workload. Four planted
faults were added, and each fails its run (``make sim-faults``: 23 of 23
caught). The twelve runs take 22.0 s together.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - coverage (lines, branches)
   * - slice
     - 22 of 30 (one set aside)
     - passes
     - 99.0%, 99.5%
   * - top
     - 26 of 30
     - 15 of 20
     - 98.8%, 98.9%

The top meets both bars. The slice misses by four, and its survivors are
these:

- 11, 13, 14 and 15 sit in the frame reader's second waiting entry for
  shadow writes that meet the read-ahead. A copy of the RTL with messages
  where the queue changes ran all twelve runs, and the queue held one entry
  eight times and two never. A table is read at most once in four cycles,
  so a write waits one cycle at most. No input reaches the second entry, so
  the entry is logic that serves no function, and no test can kill these
  mutants. It stays in the RTL until a reviewed change takes it out.
- 26 changes a step counter's code 1 into 3, which decodes alike, and is
  equivalent. 29 reaches only a pop of an empty queue, which the pick never
  makes.
- 25 and 28 change a burst-limit write that meets its own flow's slot in the
  same cycle. The specification lets such a slot use the old limit, and the
  8 bytes that 28 adds show only as a commit one cycle early, which the
  latency rule, given as a bound, cannot see.

The control-logic survivors of the slice (93, 101, 105, 108, 96) are in the
same waiting queue, in a rewrite of unchanged table data, and in the end of
the walk, which the top's own walk counter hides from every port.

Third round
-----------

Two changes to the RTL after freeze moved the slice's draw: the frame
reader's waiting queue is one entry, proved sufficient (design review,
C11), and the tracker has 24 entries (runs, tracker size). The bench gained
a swap run that rewrites the words of the table about to go active across
the end of the frame and checks the next frame slot by slot, a latency run
that holds every slice to exactly 10 edges from tick to dequeue, a
burst-limit case whose write meets the flow's own slot (the interface
specification now states that a slot reading the flow two cycles after the
write or later uses the new limit for both cap and commit), and the core
reset cases of the registered reset. Five planted faults were added, and
all 28 fail their run (``make sim-faults``).

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - coverage (lines, branches)
   * - slice
     - 26 of 30
     - 17 of 20
     - 100%, 100%

The slice meets both bars. Its survivors, from the full sign-off of the
slice on the committed RTL (``build/signoff/tms_slice``)::

   survivor 4 (all): rtl/tms_slice_first_set.sv:18: u_pick.u_first_any.request[82] stuck at 1
   survivor 22 (all): rtl/tms_slice_flow_pipe.sv:114: 'limit_write_flow == slot_flow' stuck at 0
   survivor 23 (all): rtl/tms_slice_frame_reader.sv:126: bit 1 of 'fill_step + 2'd1' inverted
   survivor 26 (all): rtl/tms_slice_queue_state.sv:197: the case match for 'OP_ENQUEUE: begin' stuck at 1
   survivor 95, 102 (control): rtl/tms_slice.sv:115: 'walk_addr == 7'd127' stuck at 0, inverted
   survivor 104 (control): rtl/tms_slice_frame_reader.sv:190: u_frame_reader.waiting inverted

- 22 turns off the forwarding of a burst-limit write to a slot of the same
  flow. The slot then uses the new limit one cycle later, which looks
  exactly like a configuration path one cycle longer, and the cycle at
  which a write reaches a slice is not visible at the block's ports.
- 23 steps the fill counter 0, 3, 2 instead of 0, 1, 2. Every use of the
  counter treats 1 and 3 alike (bit 0, equal to 2, not equal to 2), so it
  is equivalent.
- 104 makes the frame reader rewrite the last shadow word every cycle with
  the data it already holds, which changes no table content and shows only
  as SRAM write activity.
- 95 and 102 sit in the end of the walk, which the top's own walk counter
  hides from every port. 4 and 26 were not analysed.

The top's mutants and coverage run in the release run.

The top's mutant check on the same RTL caught 25 of 30 (bar 26). Its
survivors were a queue-state read enable held on, a pick place of the
first-set tree, the frame reader's read-ahead target and its waiting bit
held, and the dequeue merge's round-robin preference left without reset
at the node of column 2 (``rtl/tms_top_merge_leaf.sv:64``). The last one
changes which of two requests that meet at a node leaves first after a core
reset, which the specification did not say. The interface specification
now states the merge tree and that every node first serves its
lower-numbered input after a core reset, and the ``core_reset`` run checks
it: slices 2 and 6 get identical tables and one packet each at the same
slot, so that their requests meet at the column-2 node, once before the
reset (with the node left preferring slice 6) and again after it, and the
order of departure at ``deq_desc`` is checked edge by edge. A planted fault
that resets the preference to the other input fails the run.

The planted fault ``merge_fixed`` (the preference never moves) now fails the
workload run on its throughput, 0.9892 dequeues a cycle, rather than on the
share of each slice, which stays within its 5% with 24 tracker entries; its
expected message follows.

Weakness seen in this round: in the rounds before the reset, a lone
request from slice 2 or 6 left 17 edges after the bench's slot-0 tick, not
10. Those rounds follow a reset in which the configuration was written
during the table walk, and the bench's latency run, which holds every slice
to exactly 10 edges, passes. The merge case measures each phase against its
own lone request, so its order checks do not depend on it. The delay is a
stop of the slot timer that the specification allows, and the bench now
accounts for it (runs, lone dequeue after a timer stop).

Fourth round
------------

Two survivors of the slice's draw on the release 1.0 RTL were left without
analysis, 4 and 26. The draw follows the RTL alone, so both runs below hold
the same 50 mutants.

.. list-table::
   :header-rows: 1

   * - bench
     - all modules
     - control logic
   * - release 1.0
     - 26 of 30
     - 17 of 20
   * - with the port-19 sweep
     - 27 of 30
     - 17 of 20

Survivor 4 holds the leaf of ``u_first_any`` for flows 82 and 83 on flow 82.
That search serves the pick only when no waiting flow lies after the last
pick, so the mutant shows only when the order wraps to flow 83 while flow 82
holds no packet. No sweep held port 19. The latency run gained a ninth
sweep on that port, in which slice 0 waits on flows 83 and 211 after a pick
of flow 100, and slice 5 on flows 83 and 147 after a pick of flow 200. The
mutant now fails at the first wrap::

   ERROR latency edge 20669: slice 5 picked local flow 82 after 200, round-robin order gives 83
   ERROR latency edge 20669: dequeue of flow 552 addr 00000d, but the flow holds no packet

The planted fault ``wrap_pair_even`` has the same effect and fails the same
run. All 30 planted faults fail their runs (``make sim-faults``). The sweep
adds 1,012 edges to the latency run, 0.5% of the twelve runs together, and
line and branch coverage stay at 100%.

Survivor 26 is equivalent on every state reachable from reset. In bank 1
the stuck match reaches only the head field of ``word_next``, which then
takes ``op_data_addr`` at a slot read, or at a pop that reads a count of 0.
A response's own match comes first, and an enqueue is unchanged. A slot
read writes nothing back, because ``write_back`` is low and neither
``back_word`` nor the forwarding takes the word. No pop reads a count of 0:

- a pick of a flow needs the flow's bitmap bit or its commit in the same
  cycle, and only a commit sets a bit;
- a commit needs a count other than 0 and a tag other than the flow's held
  tag, and it then holds that tag;
- the tag changes only at an enqueue to a count of 0 or at a fetch
  response, the count falls to 0 only at a pop, and the fetch tracker
  answers a flow only once for each entry that a pop of that flow pushed.

Commits and pops of one flow therefore alternate, and between a commit and
its pop the count only grows. After a core reset the walk clears both
tables before any pick, slot, enqueue or response is allowed. The argument
assumes that the read forwarding of both tables returns the latest word,
which the bench checks but no proof covers. Sign-off's own proof of the
mutant cuts the register files out, so that a pop can read any count there,
and it stopped undecided. A copy of the RTL that counted pops in both banks
of every slice over the twelve runs saw 47,848 pops, 8,949 of them at a
count of 1 and none at 0. That copy is not committed.

The survivors left are 22, 23 and 26 (all modules) and 95, 102 and 104
(control logic), each with its reason above.

Fifth round
-----------

This round answers the survivors of release 1.3's draws: 22, 23, 26, 95,
102 and 104 of the slice, and 1, 4, 6, 28, 93, 95 and 100 of the top. The
top's 28 and 93 (the waiting entry of slices 7 and 0) and the slice's 104
are answered by an extension of the swap run outside this round. The RTL is
unchanged. Each proof below compares the design with a copy of one RTL
file that carries the mutant, on the same inputs, and runs with
``make proof-mutants`` (part of ``make proof``) or, for the three that
gave no answer, ``make proof-mutants-open``, which fails on them (one
target per mutant). The mutant copies are made
by the make rules from the RTL, and each proof also runs on a visible
mutant of the same logic, or without the port rule it rests on, where it
must end on a counterexample.

.. list-table::
   :header-rows: 1

   * - survivor
     - answer
     - result
   * - slice 22
     - timed case tried, not kept
     - survives
   * - slice 23
     - equivalent, proof ``proof-mutant-fill-step``
     - proved, 296 s; sign-off's own proof runs out of time with 6 or 7
       jobs
   * - slice 26
     - bounded proof with the tables, ``proof-mutant-pops``
     - undecided, no counterexample in 19 steps
   * - slice 95, 102
     - hidden by the top's walk count, proof ``proof-mutant-walk-end``
     - undecided at 1,800 s
   * - top 1, 100
     - extra reads nobody takes, proof ``proof-mutant-read-held``
     - proved, 39 s
   * - top 4
     - tenth round-robin sweep in the latency run
     - caught
   * - top 6
     - hidden by the empty first frame, proof ``proof-mutant-load-current``
     - undecided at 1,800 s
   * - top 95
     - data behind reset valids, proof ``proof-mutant-station-data``
     - proved, 2 s

Top 4 names bit 113 of ``u_slice5.u_pick.u_first_any.g_level[1].place``,
which reads as the leaf of flows 226 and 227. A copy of the RTL with that
leaf held in every slice already fails the latency run at sweep 3::

   ERROR latency edge 14563: slice 5 picked local flow 226 after 240, round-robin order gives 227

The first-set tree holds its level-1 places as an unpacked array, which
the synthesis reader packs with element 0 at the top, so bit 113 is
element 14, the leaf of flows 28 and 29 (its driver in the mutant run's
netlist is ``!request[28]``). The mutant therefore picks flow 28 where the
order wraps to flow 29 while flow 28 holds no packet. Sweep 7 holds port
29 but gives slice 5 flow 221 alone. The latency run gained a tenth sweep,
again on port 29, in which slice 5 waits on flow 29 alone after a pick of
flow 100. A copy of the RTL with that leaf held at 0 in slice 5's
``u_first_any`` alone fails there::

   ERROR latency edge 21887: slice 5 picked local flow 28 after 100, round-robin order gives 29

The planted fault ``first_any_pair_14`` holds the leaf at 0 in both
first-set trees of every slice and fails the latency run. The copy is not
committed.

Top 1 and 100 hold the read enable of queue-table bank 0 on, in slices 5
and 7 (``pick_here[b] || early_read`` stuck at 1 through either term). The
register file's model returns an unknown word after a cycle without a
read, so the extra reads only replace unknown words with stored ones. The
read also loads ``op_valid``, ``op_kind`` and ``op_addr``, but with the kind
of a slot read, which writes nothing back. The bank's word is taken only
by a pop in the cycle after a pick and by the flow pipe in the cycle after
``slot_issue``, and both of those cycles follow a read that the design
makes too, at the same address. The proof cuts both banks' register files
out: a read of the design gives both copies the same word, and a read that
only the mutant makes gives it a free word. It compares every output, the
slot's fields after ``slot_issue`` and a pop's fields with ``pop_valid``,
and requires the mutant to read wherever the design reads and to write
alike. It passes in 39 s, and a mutant whose picks do not read fails in
3 s.

Top 95 leaves the fan-out's data stations without reset. Every slice
takes a column's data only under its own configuration valid (its input
register is clocked by ``cfg_valid || !rst_n`` and loads zero in reset),
and the slot timer and the credit counters take the tail data only with
their write strobes. Those valids and strobes are reset in the mutant
too. The proof compares the fan-out with its mutant, the column data where
a slice of that column takes it and the tail data with a strobe, and
passes in 2 s. A copy whose slice write strobes lose their reset fails in
2 s.

Top 6 holds ``load_current`` at 0, so the first read after a reset goes to
the next word, word 1 overwrites it, and ``current_word`` stays at its
reset value until the first tick of slot 3. Only the first four ticks after
a reset differ. The slot timer's first tick after a reset is position 0,
and a swap is taken only at position 1,008, so none of those ticks can meet
an exchange, the frame length is still 0 and no slot credits. The slot's
flow then differs with ``slot_valid`` low, and every user of it (the flow
pipe's read register, both tables' read addresses and the queue state's
bank choice) takes it only with ``slot_valid`` or with its read enable low.
The proof compares the frame reader with its mutant under the slice port
rules' order of ticks (proved at the top), with the slot's flow compared
only with ``slot_valid`` and outside a reset. Its PDR run gave no answer in
1,800 s (frame 38), nor in another 1,800 s with step assertions added
(before the first tick of slot 3 after a reset the frame length is 0, the
slot queues are empty and no exchange can be taken, and only then can the
current words differ). The proof is undecided, and the mutant rests on the
reading above. The visible mutant that holds ``load_current`` at 1 fails in
14 s, and the mutant itself fails in 7 s once the order of ticks is not
assumed, since a slice fed ticks in any order can take an exchange among
its first four ticks.

Slice 95 and 102 change ``open_next`` in the cycles of the table walk and
in the cycle after it, so the slice's ``enq_ready`` and ``fetch_rsp_ready``
rise early or one cycle late. The top counts the walk itself and sets its
own ``enq_ready`` and ``fetch_rsp_ready`` from that count, so the first
enqueue reaches a slice two edges after the slice's walk has ended, and the
top reads each slice's ready only with its own valid. The proof holds this
at the top: no slice is offered an enqueue or a fetch response while it
walks or in the cycle after. Its PDR run on the top, with every block
outside the walk's cone cut free, gave no answer in 1,800 s (frame 266).
Its damaged input, a top that ends its own walk count two edges early,
reached frame 263 in 480 s without a counterexample and was stopped, so the
depth reached does not cover the end of the walk and the harness was not
seen to fail. The proof is undecided, and the mutants rest on the reading
above.

Slice 23 steps the fill counter 0, 3, 2. The proof cuts both frame tables
out, gives both copies the words that the design reads, and requires both
to drive the tables' pins alike. It passes in 296 s, and the mutant that
inverts bit 0 instead fails in 5 s. Sign-off proves the mutant with ABC's
``dprove`` on the slice's miter, under a CPU limit of 20 s, and the log
shows a verdict only at the end. In the release run and in this round's run
the log stops after the bounded check (``Reached local conflict limit
(500).``), so the limit ended the proof. The same command on the same
miter, copied from this round's run, gives::

   Networks are equivalent.  Time =    13.55 sec

in 14.1 to 16.0 s of CPU, alone or four at a time, with the machine's
load at 8 to 10. The verdict therefore rests on about a quarter of the
limit. It ran out in the release run (both grades side by side, 7 jobs
each, with CI beside them) and in this round's run with 6 jobs, and held in
CI's run of 4b43bc1 with 4 jobs. The slice's sign-off now runs with 4 jobs,
in the release targets and in ``make function`` (``SIGNOFF_SLICE_CORES``),
which lengthens the run and moves no bar. That did not make the verdict
repeat. At 274b4c6, CI's slice run with 4 jobs and the release run's
1 GHz slice with 4 jobs (runs, release 1.4) left the mutant unproved, both
beside other runs that kept the machine's load at 9 to 15. A run of the
slice's mutants with ``patience = 2`` in a copy of its configuration (not
committed), with 3 jobs beside the release run, left it unproved too, and
its log shows the same ``prlimit --cpu=20``: the key does not scale this
limit. No setting of the project reaches the limit, so the verdict follows
the machine's load, and ``make proof-mutant-fill-step`` stands in for it.

Slice 26 changes the head field of bank 1's ``word_next`` at a slot read,
or at a pop whose word holds a count of 0 (fourth round). A slot read
writes nothing back, so the mutant shows only at a pop that reads a count
of 0, and the bounded proof asserts that no pop in either bank does. Its
slice keeps both queue-table banks and the flow table with their contents,
and the frame reader is cut free, so that slots name any flow in any cycle.
To spend its depth after the walk, the proof's copy of the slice walks
for one cycle and its tables start at zero, the state in which the walk
leaves them. The bounded check (ABC's ``bmc3``, two steps to a core
cycle) found no counterexample in 19 steps, about nine core cycles after
the walk, in 326 s, and had not finished step 20 some 600 s later, when it
was stopped. A run on the whole walk from reset had reached step 198 in
1,126 s, still inside the walk. The proof is undecided at a depth that
allows only a few enqueues and commits, and its damaged input (a commit
with an empty queue) was not run. The mutant rests on the fourth round's
argument.

Slice 22 turns off the forwarding of a burst-limit write to a slot of the
same flow, so a slot that reads the flow's state in the write's cycle uses
the old limit. The earlier reason, that this looks like a configuration
path one cycle longer, does not hold in simulation: the interface
specification gives the edge at which the write reaches the slice without
delays, and the write holds the slot it meets. A timed case was written:
slots alternated between a flow with one 16,383-byte packet under a limit
of 65,535 and, over 48 positions, 24 flows of one 64-byte packet each,
which commit at their own slots, so that the held slot showed as the first
short packet to leave late, and a write of limit 0 had to commit the large
packet at its next slot. It passed on the design, and also on a copy with
the forwarding off: after the hold, a pick of one short flow takes its
queue-table bank from the next slot of that bank, so the slots after the
hold move by a cycle that the specification does not give, and from the
ports the first slot that reads in the write's cycle could not be told from
the one after. The case was removed, and the mutant survives. Seeing it
needs the cycle in which a slot reads its flow's state, relative to its
tick edge, which the interface specification does not state.

The planted fault ``merge_fixed`` (fault 13, a merge node's preference
never moves) kept one dequeue a cycle at 1.0 ns, and each slice's share
of the workload's window stayed within its 5%:

.. list-table::
   :header-rows: 1

   * - period
     - dequeues a cycle
     - window per slice, slices 0 to 3 and 4 to 7
   * - 1.176 ns
     - 0.9892
     - 512 and 476 to 478
   * - 1.0 ns
     - 1.0000
     - 516 and 484

Without the fault each slice sends exactly 500 of the 4,000 dequeues at
both periods. Since every slice is backlogged, both inputs of every node
offer at nearly every load, and a node that serves the input it did not
serve last sends as many from each. The workload run now compares the two
inputs of each of the seven nodes over the window and allows 1% of the
node's dequeues for loads at which one input had no request. The fault
now fails at both periods on the node of slices 0 and 4::

   ERROR workload edge 16938: merge node of slices 0 and 4 sent 516 and 484 of the window's dequeues, turns give equal counts

and its expected message in the fault list follows.

The slice's mutant check ran once more with this round's bench (``signoff
run signoff/tms_slice.toml --only mutants -j 6``, 411 s) and drew the same
mutants:

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - survivors
   * - all modules
     - 27 of 30 (one set aside, one proved equivalent)
     - 22, 23, 26
   * - control logic
     - 17 of 20 (two set aside, one proved equivalent)
     - 95, 102, 104

The top's draw was not run in this round, so top 4's catch rests on the
copy of the RTL described above and the planted fault, and the top's count
is not measured. The twelve runs take 20.4 s together at 1.176 ns and 21.2
s at 1.0 ns (18.8 s and 17.0 s before this round, on a machine with other
work at both times), and the workload's figures did not move (850.3 and
1,000.0 Mpps, 10 cycles from slot to dequeue). All 33 planted faults fail
their runs at both periods (``make sim-faults``).
