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
