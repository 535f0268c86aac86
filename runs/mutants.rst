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
