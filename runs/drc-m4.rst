M4 width at the SRAM supply pins
================================

The release run's full DRC of the top found 1,518 markers of rule M4.W.3
(an M4 shape's vertical width may not be an even multiple of the 0.024 um
minimum width), all inside the slices. The slice's own DRC had passed: its deck runs on a
sample of the die's windows (36 of 70), and it takes the SRAMs, which have
no layout, as their LEF pins, so there each pad merged with a pin shape.

Cause
-----

The slice's grid joins its M5 straps to the SRAMs' M4 supply pins, which are
0.096 um high, with vias of two rows of cuts. pdngen draws the via's M4
enclosure over the whole pin height::

   via4_5_216_96_2_1_250_58 + VIARULE M5_M4widePWR0p864 + CUTSIZE 216 24
     + LAYERS M4 V4 M5 + CUTSPACING 34 34 + ENCLOSURE 0 7 0 0 + ROWCOL 2 1

In a complete layout the pad merges with the SRAM's own pin shape, which is
just as high. In the top's GDS the SRAMs are empty cells, so each pad stands
alone at 0.096 um, four times the minimum width, and breaks the rule once
per crossing of an M5 strap and an SRAM supply pin.

Fix
---

The SRAM grid connects M4 to M5 with one row of cuts (add_pdn_connect
-max_rows 1), whose M4 pad is the cut's own 0.024 um height, an odd multiple
of the minimum width. Each crossing then has one 0.216 by 0.024 um cut
instead of two. The slice's IR, which takes the SRAMs' whole current through
these crossings, went from 0.397% to 0.28% on VDD and from 0.369% to 0.42%
on VSS against the slice's share of 0.5%, in the same run that added the
slice's M6 pins (runs, top IR).

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - slice DRC (36 windows)
     - M4.W.3 markers in the slice's windows
     - top DRC (full)
   * - release run
     - pass
     - none (pads merged with the SRAMs' LEF pins)
     - 1,518 M4.W.3 markers
   * - one row of cuts
     - pass
     - none
     - see the release record

The slice's own DRC cannot show this fault, so only the top's full DRC,
which runs in the release run, shows the fix.
