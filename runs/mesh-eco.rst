Supply mesh ECO
===============

The routed top of release 1.0 left 223 spacing faults in the router's own
check, all between the VDD and VSS straps of the supply mesh, 67 on M8 and
156 on M9, each the length of the die::

   [INFO DRT-0199]   Number of violations = 223.
   Violations left: 156 Metal Spacing on M9, 67 Metal Spacing on M8.

   violation type: Metal Spacing  srcs: net:VDD net:VSS
   bbox = (6.1640, 2.8400) - (396.1860, 3.3400) on Layer M8

Sign-off's deck marks the same edges: the release run of 1.0 listed 59
M8.S.8 and 152 M9.S.8 markers in the 144 windows that it checked, and set
them aside with the rule classes that stock blocks break. The spine routing
record said that the deck does not flag them, which was wrong, and is
corrected.

Cause
-----

The 1.0 mesh had 2 um straps in VDD and VSS pairs every 5 um, 0.5 um apart,
so that each layer was 80% metal. The technology LEF's spacing table for M8
and M9 asks 0.5 um between wires of 0.5 um width or more, but 1.0 um
between wires of 1 um width or more, over a parallel run of 1.8 um or more.
The kit's rules M8.S.8 and M9.S.8 ask 1.0 um wherever one of the two edges
is 1 um long or more, whatever the width, so no long strap of any width may
stand closer than 1 um to another. The 1.0 grid script took the 80% from the
first IR runs of the top, and the spacing table's wide class was missed.

Mesh within the rules
---------------------

With the widest strap (2 um, the layers' maximum) and the least spacing
(1 um), a layer is at most two thirds metal, and a pair of straps takes
6 um. The mesh must carry the block's whole current from the bumps to the
M7 straps, which stay as they are, and from them to the slices' M6 pins:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - quantity
     - value
   * - power at the power-virus activity
     - 391.8 mW, 560 mA on each rail at 0.7 V
   * - current of one bump
     - 35 mA, 16 bumps a rail
   * - sheet resistance in sign-off's IR analysis
     - 0.401 ohm/sq on M7, M8 and M9; 8.2 ohm a V7 cut, 6.3 ohm a V8 cut
   * - one rail's share of M8 or M9
     - 40% in 1.0 (1.00 ohm/sq), 33% now (1.20 ohm/sq)
   * - one M7 strap, 0.544 um wide
     - 0.74 ohm/um

M9 spreads a bump's current along the column and M8 across it. The drop
splits into two parts, which the IR runs show at the spine's cells and at
the slices' nodes. The spreading part grows with the sheet resistance of
one rail's straps, 20% up at the densest pitch that the rules allow, and
with the number of straps of the bump's rail under its pad. The local part
is spent between a slice's node and the mesh: sign-off feeds a slice's
current at the middle of each of its M6 pins, and from the M7 straps that
cross the pin the current climbs thin M7 to the nearest M8 strap of its
rail. Each layer was then set as follows:

- M9 takes pairs every 6 um. This pitch does not divide the 50 um bump
  pitch, so a 20 um pad covers three or four straps of its rail, 54 under
  the 16 pads of each rail. Of the offsets, in 10 nm steps, that put the
  most straps under the pads of the poorer rail, the ECO takes the one
  whose centre lines lie furthest inside the pads' edges (0.496 um or
  more). Eight pairs a bump pitch (6.25 um), which give every bump three
  straps of its rail, dropped up to 0.1% more.
- M8 takes pairs every 6 um. Its offset is the one, in 10 nm steps, that
  brings the slices' 224 M6 supply pins nearest to an M8 strap of their
  rail: 0.645 um of M7 between a pin and a strap edge on average, against
  0.454 um in 1.0 and 0.750 um with straps placed by the bump grid.
- M7 stays: its straps, 0.544 um wide, 0.706 um apart, meet every M7 rule,
  and a different M7 would move signal wires.
- The vias are the 1.0 mesh's arrays, one at each crossing of an M8 strap
  with an M7 or M9 strap of its rail (V7 26 by 7 cuts at 78 nm, V8 17 by 18
  at 114 nm), whose sizes the crossings keep.

The ECO
-------

``eco/mesh.tcl`` runs on the routed database of release 1.0. It removes the
M8 and M9 straps, their vias to M7 and M9 and the M9 pins, reads the M7
straps and the slices' pins from the database, draws the new straps, places
a via array at each crossing of its rail, makes each M9 strap a pin, and
fails if two M8 or M9 straps stand closer than 1 um. The flow's final stage
then writes the netlist, parasitics, DEF and GDS of the flow variant
``eco``, and the bump list is written from the new M9 straps.

.. list-table:: Mesh
   :header-rows: 1

   * - layer
     - release 1.0
     - release 1.1
   * - M9
     - 79 VDD and 78 VSS straps, pairs every 5 um, 0.5 um apart
     - 66 straps a rail, pairs every 6 um, 1 um apart
   * - M8
     - 34 straps a rail, pairs every 5 um, 0.5 um apart
     - 28 straps a rail, pairs every 6 um, 1 um apart
   * - V7 and V8 arrays
     - 10,676 and 5,338
     - 8,792 and 3,696
   * - source points of the bumps
     - 288 a rail
     - 243 a rail

Sign-off's frozen check compares the ECO's DEF with the DEF of release 1.0:
ports, netlist, clock tree, placement, cells and fill, signal pin shapes and
order, outline, and every wire and via of every net on M1 to V6 are
unchanged, and exactly two nets, VDD and VSS, are rerouted. M7 is left out
of the compared layers, because the new V7 arrays land on the M7 supply
straps, and a signal net changed on M7 would count as a third rerouted net.
A comparison of the two DEFs' special nets, made for this record and not
committed, found only M8 and M9 straps and V7 and V8 arrays changed::

   VDD  M8 straps 34 -> 28   M9 straps 79 -> 66   V7 arrays 5,338 -> 4,396   V8 arrays 2,686 -> 1,848
   VSS  M8 straps 34 -> 28   M9 straps 78 -> 66   V7 arrays 5,338 -> 4,396   V8 arrays 2,652 -> 1,848

Results
-------

IR drop from sign-off's IR check at the power-virus activity (391.78 mW),
each bump fed as source points on its rail's M9 straps under the pad. The
spine's cells and the slices' nodes are the largest drops in the check's
voltage table, VDD then VSS. The middle rows are IR runs (``--only
power,ir``) of trial databases, not committed. The last row is the run of
the ECO's database (``eco.ir2``), whose DEF make rebuilds byte for byte from
a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 14 20 12

   * - mesh
     - top VDD
     - top VSS
     - spine cells (mV)
     - slices' nodes (mV)
     - router's violations
   * - release 1.0, 2 um straps 0.5 um apart
     - 1.525%
     - 1.455%
     - 4.6, 4.5
     - 9.4 to 10.7, 8.7 to 10.2
     - 223
   * - eight pairs a bump pitch on both layers
     - 1.927%
     - 1.978%
     - 6.3, 6.6
     - 11.9 to 13.5, 12.1 to 13.8
     - 0
   * - M8 every 6 um over the slices' pins
     - 1.850%
     - 1.884%
     - 6.2, 6.2
     - 11.4 to 12.9, 11.0 to 13.2
     -
   * - M9 every 6 um as well, first offset with the most straps
     - 1.817%
     - 1.785%
     - 5.8, 5.8
     - 11.1 to 12.7, 10.6 to 12.5
     -
   * - release 1.1, M9 offset with its centre lines inside the pads
     - 1.814%
     - 1.814%
     - 5.9, 5.6
     - 11.1 to 12.7, 10.5 to 12.7
     - 0

The top meets its 1.9% share on both rails, with less margin than in 1.0,
which the rules cost. With the slice's own 0.237% and 0.265%, the two
levels at 1.25 times the power come to 2.56% on VDD and 2.60% on VSS,
against 3%. Flat timing on the ECO's parasitics gave the same slack as 1.0
within 0.1 ps (func SS setup +125.6 ps and hold +33.0 ps, FF hold +12.3 ps).

The router's count on the ECO's database (``make route-check-eco``)::

   [INFO DRT-0199]   Number of violations = 0.

Not run
-------

The ECO's full sign-off, with its DRC of the new mesh, runs in the release
run (runs, release 1.1). The sign-off DRC samples windows of the die; the
router's count above covers the whole top. Electromigration was not checked:
the kit's LEF gives no current limits, and the largest currents in the IR
run's current tables are 2.5 mA in one V7 array, 1.6 mA in one V8 array,
5.6 mA in one M8 segment and 6.4 mA in one M9 segment.
