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

The first try joined M4 to M5 with one row of cuts (add_pdn_connect
-max_rows 1). pdngen still drew the via's M4 enclosure over the whole pin
height (``via4_5_216_96_1_1_250_58``, ``ENCLOSURE 0 36 0 0``), and the
top's DRC found 1,649 M4.W.3 markers in the 144 of its 720 windows that it
ran. The slice's DRC could not show it, as above.

After pdngen, a hook of the slice's floorplan (POST_PDN_TCL) now replaces
each via onto an SRAM supply pin with one that keeps its cut and its M5
shape and draws a 0.072 um M4 pad, three widths high, inside the pin: 1,716
vias a slice. One row of cuts stays, so each crossing has one
0.216 by 0.024 um cut instead of the first grid's two. The slice's IR, which
takes the SRAMs' whole current through these crossings, went from 0.397% to
0.24% on VDD and from 0.369% to 0.26% on VSS against its share of 0.5%, in
the same runs that added the slice's M6 pins (runs, top IR).

Results
-------

Vertical M4 edges whose length is an even multiple of 24 nm, counted on the
top's merged GDS with KLayout (a check of this run, not committed), and
sign-off's DRC of the top:

.. list-table::
   :header-rows: 1

   * - run
     - even-multiple M4 edges in the top's GDS
     - sign-off DRC of the top
   * - release run
     - not counted
     - 1,518 M4.W.3 markers
   * - one row of cuts
     - 27,456 (two a pad, 1,716 pads a slice)
     - 1,649 M4.W.3 markers in 144 of 720 windows
   * - 0.072 um pads
     - 0
     - see the release record

Sign-off's windowed DRC also marks lone via pads and wire stubs where a
window's edge cuts a wire (M4.W.5, M2.A.1, M3.W.1 and others at the windows'
edges), in rules that stock blocks break too, which it does not judge. The
project's own check (``make m4-width-tms_top``) merges M4 over the whole
GDS and finds no shape narrower than 44 nm.
