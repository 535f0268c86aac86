Supply grid of the 1 GHz grade
==============================

The 1 GHz grade draws its whole supply grid in the floorplan's grid script,
with no ECO. Its M8 and M9 straps are the mesh that the ECO of release 1.1
left, found by the same searches. The path from a slice's M6 pins to that
mesh is stronger than in the 850 MHz grade, since the top's M7 straps are
a third denser and each slice has nineteen M6 supply pins a rail instead of
fourteen. Both grid scripts read the make variable ``TMS_GRADE``, which the
flow hands to the layout for the grade. Drawn on release 1.1's floorplans,
the 850 MHz path of each script writes a DEF identical byte for byte to the
build's own floorplan DEF.

Every IR figure here comes from sign-off's IR check (``--only power,ir``)
on release 1.1's routed databases, with a trial grid put in place of VDD
and VSS, at the 850 MHz grade's power-virus power (391.8 mW at the top). A
trial's name is the label of its run. The 1 GHz figures are projections,
1.176 times the 850 MHz drop, until the grade's own IR run on its own
databases. The top's limit at 1 GHz is 2.05%, 14.35 mV, which is 12.2 mV at
850 MHz power. The SRAMs' power is the statement of work's figure and the
slices' power at the top is the slice's own sign-off figure, so every drop
here is an estimate.

Mesh drawn by the grid script
-----------------------------

M8 and M9 straps are 2 um wide, 1 um apart, in pairs every 6 um. The first
VDD M9 strap is searched in 10 nm steps over one pitch from the core's edge
for the most straps under the pads of the rail that gets fewer, and then for
the centre lines furthest inside the pads. The first VDD M8 strap is
searched the same way for the least M7 between the slices' M6 pins and the
nearest M8 strap edge of their rail. The slices' rows mirror about the
spine, so two M8 offsets tie exactly (first VDD strap at 2.08 um or at 7.10
um), and the search keeps the lower. On release 1.1's floorplan the script
prints::

   M9: first VDD strap at x = 2.44 um, 54 straps of each rail under its pads, centre lines 0.496 um or more inside
   M8: first VDD strap at y = 2.08 um, 0.645 um of M7 from a slice pin to its rail's strap on average, 224 pins

pdngen would add one more VDD M8 strap at y = 170.08 um, overhanging the
core, so the script gives it the number of pairs. With M7 and the slices'
pins as released (trial t0), the supply nets compare with the ECO's DEF as
follows. The comparison was made for this record and is not committed.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - layer
     - ECO's DEF
     - drawn by the grid script
   * - M1 to M6, V1 to V6
     - release 1.0's grid
     - identical
   * - M8
     - 28 straps a rail
     - identical
   * - M9
     - 66 straps a rail, y = 1.080 to 170.100 um
     - same centre lines, y = 1.071 to 170.109 um as in release 1.0
   * - M7
     - 157 straps a rail, VDD y = 0.84 to 167.84 um, VSS 3.34 to 170.34 um
     - same centre lines, each strap ending at its last via (VDD 1.08 to
       167.45 um, VSS 4.08 to 168.08 um)
   * - V7 and V8
     - 8,792 arrays of 26 by 7 cuts at 78 nm, 3,696 of 17 by 18 at 114 nm
     - identical in place and size

The IR run of t0 gave the ECO's own figures, 12.70 mV on each rail, and
every slice's node within 0.04 mV of the ECO's run. Its M9 straps give the
ECO's bump source points, 243 a rail.

The router's check (``detailed_route -check_only``) ran on the floorplan
with each grid drawn. It counts no violation on VDD or VSS for t0 or for
the chosen grid. The 540 that it counts are opens of signal pins, which are
not routed yet. Release 1.0's grid, drawn the same way, fails as it should::

   release 1.0 grid   Number of violations = 763   67 Metal Spacing on M8, 156 on M9, 540 Open
   t0                 Number of violations = 540   540 Open
   chosen grid (t3)   Number of violations = 540   540 Open

Where the drop is spent
-----------------------

Sign-off ties each slice to one node, which takes the slice's current from
the middle of every one of its M6 supply pins, and the current table models
each pin and each M7 strap as one line of resistors. Along those lines the
drop is the table's current times the segment's resistance (0.38 ohm/sq on
the 0.576 um pin, 0.401 ohm/sq on the 0.544 um strap). The V6 arrays are
taken at 8.2 ohm over their 49 cuts. Averaged over a slice's pins by their
current, release 1.1's run gives, at the worst slice of each rail:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - part
     - VDD, u_slice2 (mV)
     - VSS, u_slice4 (mV)
     - found from
   * - M6, from the pin's middle to the M7 crossings of its rail
     - 2.02
     - 2.09
     - current table
   * - V6 arrays at those crossings
     - 0.26
     - 0.30
     - current table, cut count
   * - M7, from the crossing to the nearest V7 array
     - 0.38
     - 0.36
     - current table
   * - pin to M8 strap, the three above
     - 2.66
     - 2.75
     -
   * - the rest: V7, the mesh to the bumps, and the tie from the slice's node
       to its pins, which the current table does not show
     - 10.04
     - 9.95
     - node less the above
   * - slice's node
     - 12.70
     - 12.70
     - voltage table
   * - spine's worst cell, fed through the mesh alone
     - 5.9
     - 5.6
     - voltage table

The spine's worst cell suggests 12.7 − 5.9 = 6.8 mV of local path, and the
tables resolve 2.7 mV of it. The rest would lie in parts that the tables do not
show, such as the tie from the slice's node to its pins. The trials bound
the local part from the other side. Nineteen pins instead of fourteen, with
M8 where release 1.1 has it (t2a), took 1.54 mV off VDD and 1.53 mV off VSS.
If everything that each pin carries falls as 14/19, that part was 5.8 mV on
each rail. This rests on that scaling, so it is an estimate. The split is
therefore about 5.8 mV from the slice's node to the M8 strap, of which the
M6 run along the pin is the largest resolved piece, and about 6.9 mV
spreading through M7, M8 and M9 to the bumps. That is a little more than the
spine's worst cell sees, because under a slice's middle the mesh also
carries that slice's current. At 1.176 times the power the 12.7 mV becomes
14.9 mV (2.13%).

Trials
------

Each trial changes the grid script of one level, draws the grid on that
level's floorplan of release 1.1, and puts its VDD and VSS nets and pins
into the level's routed DEF (the ECO's DEF for the top). A trial with new
slice pins also points the top's configuration at a slice LEF whose M6 pins
are the trial's straps. The table gives the worst drop of each rail and, at
that slice, the pin-to-strap part as above.

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 12 12

   * - trial
     - change from release 1.1
     - VDD (mV)
     - VSS (mV)
     - pin to strap, VDD (mV)
     - pin to strap, VSS (mV)
   * - t0
     - M8 and M9 drawn by the script, as the ECO left them
     - 12.70
     - 12.70
     - 2.66
     - 2.75
   * - t1b
     - M7 straps 0.288 um wide in pairs every 1.25 um
     - 12.10
     - 12.44
     - 1.57
     - 1.72
   * - t1d
     - M7 straps 0.544 um wide in pairs every 1.875 um
     - 11.27
     - 11.95
     - 1.90
     - 2.10
   * - t1e
     - as t1d at 1.874 um, with each slice's middle halfway between a VDD
       and a VSS strap
     - 11.88
     - 11.81
     - 1.97
     - 1.95
   * - t2a
     - 19 pins a rail (pairs every 2.1 um), M7 as released, and M8 held
       with its first VDD strap at 2.08 um
     - 11.16
     - 11.17
     - 1.96
     - 2.00
   * - t2
     - as t2a, with M8 where its search puts it for the new pins (first
       VDD strap at 2.84 um)
     - 11.15
     - 11.28
     - 1.87
     - 2.12
   * - t3
     - t1e and t2 together (chosen)
     - 10.53
     - 10.61
     - 1.37
     - 1.51

In t1b the narrow straps halve the run along the pin, and the M6 part fell
from 2.0 to 0.9 mV, but the straps of 0.288 um take pdngen's bar-via rule
unless it is barred (``-dont_use_vias M7_M6widePWR1p152``), their V6 arrays
hold 28 cuts, and the rest of the drop grew by 0.5 to 0.8 mV, so the node
gained only 0.3 to 0.6 mV. In t1d the same width at a third more straps
adds M7 metal (29% of the layer a rail instead of 22%), which carries
current beside M9 across the mesh. With its pattern the slices' middles lay
0.29 um from a VDD strap and 0.65 um from a VSS strap, so VSS gained less.
t1e puts each middle halfway between the two (0.47 um from each), which
evens the rails. The pins of t2a cut every part that each pin carries, and
the slice's own drop with them. The M8 offset that the search picks for the
new pins (t2) changes the node by 0.1 mV at most.

Chosen grid
-----------

The chosen grid is t3:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - 850 MHz grade (release 1.1)
     - 1 GHz grade
   * - M9
     - pairs every 6 um, first VDD strap at x = 2.44 um
     - the same, from the same search
   * - M8
     - pairs every 6 um, first VDD strap at y = 2.08 um
     - pairs every 6 um, first VDD strap at y = 2.84 um, which the search
       picks for the new pins (0.676 um of M7 to a strap on average)
   * - M7
     - 0.544 um straps in pairs every 2.5 um, 314 straps
     - 0.544 um straps in pairs every 1.874 um, 421 straps
   * - free M7 tracks of the top
     - 2,656 (43%)
     - 1,446 (23%), three or four in each gap
   * - slice's M6 pins
     - 14 a rail, pairs every 2.7 um
     - 19 a rail, pairs every 2.1 um in the two thirds that the bands leave
   * - free M6 tracks of the slice between its pins
     - 347
     - 234
   * - via arrays
     - V6 7 by 7 at 78 nm, V7 26 by 7 at 78 nm, V8 17 by 18 at 114 nm
     - the same sizes, with 17,609 full V6 arrays, 11,788 V7 and 3,696 V8

The top's own wires used 8.8 mm of M7 in release 1.1, all in the spine,
and the slice's 7.5 mm of M6, so both keep room. The largest current in one
V6 array fell from 7.6 mA to 4.1 mA.

.. list-table:: IR drop
   :header-rows: 1
   :widths: 34 22 22 22

   * - level and run
     - VDD
     - VSS
     - projection at 1 GHz
   * - top, release 1.1
     - 12.70 mV, 1.814%
     - 12.70 mV, 1.814%
     - 2.13%, limit 2.05%
   * - top, t3
     - 10.53 mV, 1.505%
     - 10.61 mV, 1.516%
     - 1.78%, limit 2.05%
   * - slice, release 1.0 (14 pins)
     - 1.66 mV, 0.237%
     - 1.85 mV, 0.265%
     - 0.31%, limit 0.35%
   * - slice, 19 pins (s_p21)
     - 1.59 mV, 0.227%
     - 1.66 mV, 0.237%
     - 0.28%, limit 0.35%

The slice's run (s_p21) is sign-off's IR check of the slice's routed
release 1.0 database with the trial's M6 straps and their vias in place of
its own, at 48.13 mW.

Not run
-------

- The grade's own IR runs. Every figure above is at the 850 MHz power on
  release 1.1's databases, and the 1 GHz figures are projections. The
  1 GHz grade's power may differ from 1.176 times, and its spine and slice
  are laid out anew.
- Layout with the new grid. The trial DEFs put the new straps over release
  1.1's routed wires, so the top's denser M7 straps cross some of its M7
  signal wires in the spine, and the slice's new M6 straps cross some of its
  M6 wires. The IR check reads only VDD and VSS, so these overlaps do not change
  its figures, but the slice's routing with nineteen pins a rail and the
  top's with the denser M7 are not yet shown.
- Sign-off's DRC of the new grid. The router's check above covers spacing
  and shorts on the whole floorplan. Where an M7 strap only partly covers
  the end of a slice pin, pdngen places narrow V6 arrays (one or two cuts
  across, from 38 nm of overlap up), which only the full DRC will judge.
- Electromigration, for the kit's LEF gives no current limits.
- The bump source points of the 1 GHz grade's configuration were written
  from the 850 MHz grid, 288 a rail. The new M9 straps give the ECO's 243 a
  rail, so those points must be written again from the grade's floorplan.
