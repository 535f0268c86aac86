Read-ahead of the next frame table in the swap run
==================================================

Each slice's frame reader reads its active table one word ahead of the
slots. Once the timer has taken a swap, the reads at the ticks of positions
1,019 and 1,023 fetch words 0 and 1 of the table that becomes active, and
these reads take the table's single port at the second edge after the tick
edge. The interface specification, section Frame swap, now states the
outcome of a FRAME_WORD write by the edge at which the slice takes it:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - write
     - slice takes it at or before
     - slice takes it later
   * - word 0
     - one edge before its read (position 1,019): slots 0 to 3 of the new
       frame come from it
     - the new frame keeps the old slots 0 to 3, and the word's next read
       brings the write in
   * - word 1
     - one edge before its read (position 1,023)
     - as for word 0, with slots 4 to 7
   * - words 2 to 255, FRAME_LENGTH
     - the exchange edge: the new frame uses it
     - it goes to the new shadow table

A write that the slice would take at the edge of a read of its table waits
one cycle in the frame reader's waiting entry and is taken at the next
edge. Slice s takes a write 6 + (s mod 4) core edges after the bus edge that
ends its data phase, counting the first core edge after the bus edge as the
first. The specification allows up to 8 + (s mod 4), and a simulation
without delays gives exactly 6 + (s mod 4).

Before this change the swap run met the read-ahead once, with one write to
word 128 of one slice at the read of position 1,019, and the reference model
wrote every FRAME_WORD write into the shadow table as soon as the bench
reported it. Slots 0 to 7 of a new frame therefore took whatever the table
held at the exchange. The top-level mutants 28 and 93 (the waiting entry of
slices 7 and 0 held set, ``tms_slice_frame_reader.sv`` line 194) and the
slice-level mutant 104 (the waiting bit inverted) survived it.

Reference model
---------------

The model now keeps the words that each read fetches. At the second edge
after the tick edge of positions 1,019 and 1,023 it copies word 0 or 1 of
the table that becomes active (or of the active table when no swap is
pending), and slots 0 to 7 of the next frame are credited from that copy.
A write that the bench enters with the first core edge after its bus edge
is held until the edge at which the slice takes it. At a read of the next
table, a word write due at that edge moves to the next edge and is counted
as a write that waited. Writes and lengths due at the exchange edge are
applied before the tables change roles. Writes entered without an edge are
applied at once, as before.

With ``+sync_late`` a slice may take a write one edge later than without
delays. A word write that may then be taken on either side of a read leaves
two possible flows for the slot, and the model releases both flows from the
slot-exact sequence (either outcome passes). A write that may be taken on
either side of the exchange edge fails the run as a bench error.

Frame-end writes
----------------

Every frame-end write of the swap run is now given its bus edge before the
first is pushed. The bench holds the filler from position 930, waits for an
empty bus, and pushes each write in the bus cycle that begins three bus
edges before its own. The write then ends exactly at that edge, and the run
fails as a bench error when it does not. A write that ends in the core cycle
before the tick edge of position q reaches slice s at the tick edge of
position q + 5 + (s mod 4), so

- it is taken at the read of position r when q = r - 3 - (s mod 4),
- and one edge before that read when q = r - 4 - (s mod 4).

Each slice must see three cases, on flows of the frame's half of its pool
that no credited slot of the new table names:

- a write to word 128 (position 512, credited) that meets either read. It
  waits and must appear at position 512 of the new frame. At the read of
  position 1,023 it waits to the exchange edge itself.
- a write to word 0 taken at the read of position 1,019. Position 0 of the
  new frame must keep the old flow.
- after the slice's waiting entry has been used in an earlier frame, a write
  to word 0 taken one edge before the read of position 1,019. Position 0 of
  the new frame must take the new flow. With the entry held set, this write
  is taken one edge late, meets the read and leaves the old flow.

Position 0 is credited at every length, and the slot-exact sequence checks
every credited slot of each new frame against the model, so a wrong flow
shows as a dequeue that no slot credit explains. The bus edges from
position 1,012 to 1,020 are given out in that order of preference. The
rotation of one slice's credited words in frames 1, 2, 5, 6 and 7 takes the
last free bus edges that end before the tick edge of position 1,016, and
that slice gets no other frame-end write in its frame. This replaces the
start derived from ``ROTATE_LAST`` (Frame-end window of the swap run at both
clock ratios, section Fix), because each end is now known to the
picosecond rather than seen up to a bus cycle late. The run adds up to
five frames after the seventh swap until every slice has had all three
cases, and fails as a bench error if one is still missing.

The bus edges fall differently at each clock ratio, so the cases land in
different frames. Frame k ends with swap k + 1 of the run. The table gives
the frame and q for each case (``make sim-one TEST=swap``, both periods).

.. list-table::
   :header-rows: 1

   * - slice
     - word 128, 1.176 ns
     - at the read, 1.176 ns
     - one edge before, 1.176 ns
     - word 128, 1.0 ns
     - at the read, 1.0 ns
     - one edge before, 1.0 ns
   * - 0
     - 6, q 1020
     - 3, q 1016
     - 5, q 1015
     - 1, q 1020
     - 2, q 1016
     - 4, q 1015
   * - 1
     - 4, q 1019
     - 2, q 1015
     - 3, q 1014
     - 3, q 1019
     - 9, q 1015
     - 5, q 1014
   * - 2
     - 9, q 1018
     - 6, q 1014
     - 8, q 1013
     - 4, q 1018
     - 8, q 1014
     - 7, q 1013
   * - 3
     - 1, q 1017
     - 2, q 1013
     - 3, q 1012
     - 1, q 1017
     - 2, q 1013
     - 3, q 1012
   * - 4
     - 3, q 1020
     - 6, q 1016
     - 8, q 1015
     - 4, q 1020
     - 5, q 1016
     - 6, q 1015
   * - 5
     - 2, q 1019
     - 1, q 1015
     - 4, q 1014
     - 8, q 1019
     - 1, q 1015
     - 3, q 1014
   * - 6
     - 3, q 1018
     - 7, q 1014
     - 5, q 1013
     - 2, q 1018
     - 10, q 1014
     - 4, q 1013
   * - 7
     - 2, q 1017
     - 9, q 1013
     - 4, q 1012
     - 3, q 1017
     - 9, q 1013
     - 6, q 1012

All eight words to position 512 meet the read of position 1,023, and every
slice's waiting entry was used twice (``writes that waited`` 2 in each
slice at both periods). The run needs nine frames after the first swap at
1.176 ns and ten at 1.0 ns.

Mutants
-------

A copy of ``rtl/`` under the build folder carries both mutants behind a
plusarg, in every slice or in one slice, chosen by the slice instance's name.
Mutant 1 replaces ``waiting && !write_go`` on line 194 by ``waiting &&
1'b1``. Mutant 2 renames the waiting register and inverts its output, so
that every reader of ``waiting``, the register's own next state included,
sees the inverse. The bench was built from the copy with the flags of the
bench build, and each swap run ran with assertions off, as the planned
faults do.

.. list-table::
   :header-rows: 1

   * - copy
     - bench before, 1.176 / 1.0 ns
     - bench after, 1.176 ns
     - bench after, 1.0 ns
   * - no mutant
     - pass / pass
     - pass
     - pass
   * - 1, every slice
     - pass / pass
     - slice 3: dequeue of flow 37c that no slot credit explains
     - slice 3: dequeue of flow 33d that no slot credit explains
   * - 1, slice 0 only
     - pass / pass
     - slice 0: dequeue of flow 0d5 that no slot credit explains
     - slice 0: dequeue of flow 05e that no slot credit explains
   * - 1, slice 7 only
     - pass / pass
     - slice 7: dequeue of flow 722 that no slot credit explains
     - slice 7: dequeue of flow 761 that no slot credit explains
   * - 2, every slice
     - pass / pass
     - as mutant 1, every slice
     - as mutant 1, every slice
   * - 2, slice 0 only
     - pass / pass
     - as mutant 1, slice 0
     - as mutant 1, slice 0
   * - 2, slice 7 only
     - pass / pass
     - as mutant 1, slice 7
     - as mutant 1, slice 7

Each failure comes at position 0 of the frame after the slice's write one
edge before the read, followed by the old flow's "was not dequeued within 64
cycles". Both mutants make that write meet the read.

The planned fault ``waiting_held`` in ``tests/cases/bench_faults.tsv``
holds the entry set in every slice and expects the swap run's "that no slot
credit explains". ``make sim-faults`` caught all 33 faults at 1.176 ns, and
the swap run caught ``waiting_held`` at 1.0 ns.

Run time
--------

The swap run simulates two more frames at 1.176 ns and three more at 1.0 ns.
Wall times are the median of five runs of the bench binary on a build
machine at a load of about 12 of its 15 cores.

.. list-table::
   :header-rows: 1

   * - core period
     - core edges before
     - core edges after
     - time before
     - time after
   * - 1.176 ns
     - 10,385
     - 12,432
     - 0.84 s
     - 1.01 s
   * - 1.0 ns
     - 10,482
     - 13,554
     - 0.74 s
     - 0.97 s

``make sim`` passed 12 of 12 runs in 18.6 s at 1.176 ns and 20.6 s at
1.0 ns (the swap run 0.67 s and 1.05 s of these), against 18.2 s and 17.2 s
before, within the sign-off limit of 40 s. Three earlier passes over the
same bench took 16.0 s to 21.2 s, so the load moves these totals by more
than the swap run adds.

Not checked
-----------

- Word 1 is never written near its read. With a frame length of 16, slots 4
  to 7 are not credited (position 4 needs a length above 128), so its
  outcome would not show at the ports.
- The word-0 write taken at the read leaves the new value in the table, but
  the next pass of the table writer rewrites word 0 before that table is
  read again, so "takes effect at the word's next read" is not observed.
- No FRAME_LENGTH write is timed against the exchange edge. The model's rule
  for it is in place but unexercised.
- ``+sync_late`` ran on the ideal RTL only, where it passed at both periods.
  The view with late first synchronizer stages is not in this bench yet.
  Under ``+sync_late`` the write one edge before the read may be taken at
  the read, so the run cannot tell a held waiting entry from a late
  synchronizer: mutant 1 in every slice passes the swap run with
  ``+sync_late`` at 1.176 ns.
- With ``+sync_late`` the 16 flows of the eight straddling slots leave the
  slot-exact sequence for the rest of the run (``lost 16``).
- The model's bench error for a write that may be taken on either side of
  the exchange edge has not been seen to fail. The bench errors for a
  missing case and for a write entered after the slice took it failed as
  intended on a copy of the bench with no added frames and with every end
  edge entered 10 edges late.
- At 1.0 ns ``make sim-faults`` does not catch the planned fault
  ``merge_fixed``, whose workload run passes at that period. A fault build
  of the bench before this change passes it too, so the miss is not new.
