First synthesis and the tracker size
====================================

Both levels were synthesized at full size at SS with LVT and SLVT cells, the
slice with its six SRAMs and the top with the slice as a black box. The plan
sets ``FETCH_ENTRIES`` within 8 to 24 so that the slice lands nearest
25,000 cells.

.. list-table::
   :header-rows: 1

   * - level
     - FETCH_ENTRIES
     - cells
     - registers
     - cell area (um2)
   * - slice
     - 8
     - 7,970
     -
     -
   * - slice
     - 16
     - 8,378
     - 2,056
     - 1,086
   * - slice
     - 24
     - 8,793
     -
     -
   * - top
     -
     - 21,059
     - 7,173
     - 3,604

The slice counts come from the slice's own synthesis runs while its RTL was
written, before the response-path fix. The plan asks for the setting nearest
25,000 cells, which is 24. After the fixes of commit 8c15294 the slice
synthesizes to 9,246 cells at 24 entries (2,264 registers, 3,106 um2 with
macros) and the top to 21,099 cells.

The setting went back to 16 after the equivalence check of the placed slice.
At 24 entries the tracker's pointers wrap at 23, and the proof found no
relation between the designs within its budget: it stopped after 2,289 s
with no answer, on the placed netlist, and a run on the synthesized netlist
was still searching after 1,200 s. The same RTL at 16 entries proved equal in
under a minute, with and without the slice's reset register. The two
settings differ by about 400 cells (5% of the slice, under 2% of the plan's
25,000), while an unproved netlist would leave the flow without its
equivalence check. This departs from the plan's sizing rule and is listed as
an open item.

The plan's slice figure was an estimate that sized the outline. The RTL holds
every unit of the plan and was not padded. Flip-flops are 24% of the slice's
cells, and the tracker at 24 entries adds only about 400 cells over 16, so no
setting in range comes near the estimate. The slice outline was therefore sized
from the synthesized area, which makes it 98 by 65 um rather than 120 by 80.

The top is 32% over its 16,000-cell estimate and within the locked ceiling of
32,000. Most of it is the enqueue FIFOs beside the slices (2,752 storage bits)
and the 64 credit counters with their pending-pick terms (about 2,200
flip-flops).
