Tracker at 24 entries
=====================

The plan's sizing rule gives ``FETCH_ENTRIES`` = 24, which was set back to 16
because the equivalence proof of the slice found no answer at 24 (runs, first
synthesis). With the change below the slice proves equal to its RTL at 24
entries in under five seconds, on the synthesized and on the placed netlist.

Cause
-----

At 24 entries the tracker's three pointers are five bits wide and wrap at 23,
so the values 24 to 31 are never reached but still exist. Two reads used
them as an index into the 24-entry arrays: the response flow
(``entry_flow[read_pointer]``) and the stored request address
(``entry_addr[send_pointer]``). A read past the end of an array is x in the
RTL, and synthesis warned of both reads. The equivalence job lets an x of the
RTL take any value and asks the netlist to agree with every one, so the
proof holds only together with the invariant that no pointer passes 23 while
these reads are used. The prover has to find that invariant by induction.
The response flow addresses the queue state's tables, so the unknown reached
258 compare points across the slice (the SRAM read enables and addresses
among them), and the search found no relation between the registers. At 8
and 16 entries every pointer value names an entry, and the reference holds no
x.

Change
------

The entry arrays span every pointer value, and the entries past the last one
are tied to zero, so every read is defined. The pointers still wrap at
``ENTRIES - 1``, and at 8 and 16 entries the arrays and logic are as before.
An assertion beside the tracker's overflow check states that no pointer
passes the last entry. The equivalence proof no longer implies that range,
so the testbench carries it. On a copy whose read pointer wraps at 31 the
assertion fails in the fetch run.

``FETCH_ENTRIES`` in the slice is set to 24.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - entries
     - netlist
     - result
     - time
   * - first synthesis
     - 24
     - placed
     - no answer
     - 2,289 s
   * - first synthesis
     - 24
     - synthesized
     - still searching
     - stopped at 1,200 s
   * - before the change, the flow's job
     - 24
     - synthesized
     - no answer, no relation found
     - 696 s of a 900 s budget
   * - after the change
     - 24
     - synthesized
     - equal
     - 4.8 s
   * - after the change (``make equiv-tms_slice``)
     - 24
     - placed, scan held off
     - equal
     - 4.5 s

The proof after the change is the flow's own job, with the same claim as at
16 entries: registers free in replace mode after four reset cycles, scan_en
held at 0, scan_out left out of both sides, and the six SRAMs compared at
their pins. It compared 132 outputs and 670 SRAM pins.

.. list-table::
   :header-rows: 1

   * - slice
     - cells
     - registers
     - cell area (um2, macros included)
   * - 16 entries
     - 8,915
     - 2,029
     - 3,021.1
   * - 24 entries, before the change
     - 9,246
     - 2,264
     - 3,106.1
   * - 24 entries, after the change
     - 9,319
     - 2,264
     - 3,113.9

The change adds 73 cells at 24 entries. The floorplan sizes the die from
the synthesized area at 54%, and with 1.08 um around the core the 24-entry
slice needed the step of 98.82 by 65.88 um (6,510 um²), above the 6,500 um²
that the slice's outline may take. The die's margin holds no cells, so it
is now one row pair, 0.54 um. With the frame reader's second waiting entry
taken out as well (runs, mutants, third round), the slice synthesizes to
9,310 cells and its die is again 97.20 by 64.80 um (6,298.6 um²), with
1,470 um² of cells at scan-twin area and 1,826 um² of SRAMs filling 53.8%
of a 6,124.8 um² core. The first placement at 24 entries, before those two
changes, gave +70.9 ps setup and +13.0 ps hold at ideal clocks in func mode
(+111.1 ps and +17.4 ps at 16 entries).

Sign-off's lock, design and bench checks pass at 24 entries, with the bench's
15 items, 850.3 Mpps and 10 cycles from slot to dequeue.

Not run at 24 entries: clock tree, routing and the checks after them,
mutants, coverage, and ``make throughput`` at 8 and 16 entries after the
change.
