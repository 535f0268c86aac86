Clock skew at the slice edges
=============================

The project's targets check found, on the release run's flat timing, clock
skew across the slice edges of 146.0 ps at SS and 89.5 ps at FF against
the 30 ps that the slice port budgets give it (design plan, section Slice
port budgets), the slices' registers 49.6 ps ahead of the top's on average,
and flat hold missed by 2.7 ps at SS and 3.5 ps at FF.

Cause
-----

The top's tree balances each slice clock pin against the insertion delay
that the slice's timing views give, and the views gave the span of every
register in the slice. In the routed slice at SS that was 117.3 to 199.2 ps,
while the port registers, on ungated branches near the spine edge, lay at
151.9 to 178.1 ps. The registers beside the SRAMs and behind clock gates
stretch the span at both ends.

The check also counted paths that end at a clock gate's enable as skew. The
worst path of every slice ran from a top register to the enable of a gate
in the slice's dequeue FIFO. A gate stands ahead of its registers in the
tree by design, and its enable is timed by its own check, so these paths
are now listed apart with their slack, and the 30 ps holds between
registers, as the plan's budget states.

Fix
---

- The slice's views move both bounds of the insertion delay to the mean
  arrival at the port registers, measured in the same session that writes
  each corner's view.
- Both levels' trees are held to 15 ps of skew (tool settings, tools/).
  That tightened the slice's port registers to 176.5 to 189.6 ps at SS.

Results
-------

Flat timing across the hierarchy, func mode; skew is between registers
across a slice edge, worst slice.

.. list-table::
   :header-rows: 1

   * - run
     - skew SS, FF (ps)
     - slice against top, SS (ps)
     - flat hold SS, FF (ps)
     - clock-gate paths, worst slack SS (ps)
   * - release run (gates counted as registers)
     - 146.0, 89.5
     - -49.6
     - -2.7, -3.5
     -
   * - views at the port registers' span, top tree 25 ps, 16 entries
     - 46.3, 25.2
     - -23.0
     - +27.7, +10.5
     - +171.4
   * - views at the port registers' mean, top tree 15 ps, 16 entries
     - 35.3, 20.3
     - -9.3
     - +33.5, +8.9
     -
   * - the same, slice tree 15 ps, 24 entries, one waiting entry
     - 25.6, 19.7
     - -11.2 to +4.3
     - +25.5, +11.0
     - see the release record

The last row is the committed flow.
