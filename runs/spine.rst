Spine routing
=============

The first routed top (release run) ended global routing with an overflow
of 18,224 tracks, all on the horizontal layers M2, M4 and M6 of the spine,
and detailed routing absorbed it. Its final netlist held 23,601 repair
buffers beside 21,099 synthesized cells.

Cause
-----

The router's repair after global routing named the largest share itself::

   [INFO RSZ-9972] Found 8335 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 11961 buffers in 9930 nets.

These are its crosstalk cures for nets into and over hardened blocks, which
no limit of the project asks for. The rest are hold buffers: 5,729 after the
clock tree and 3,304 after global routing. Of the 5,465 hold buffers of a
later run, 4,630 drive a scan input, the same share as in the slice (2,246
for 2,035 flip-flops), because a scan flip-flop's SI hold exceeds its
neighbour's clock-to-output at FF.

The long vertical M7 wires of the routed picture over slices 1 to 3, 5 and 6
were the router's detours. With the spine full on M2, M4 and M6, nets left
it on M7, crossed the slice, and came back. With room in the spine the
top's M7 carries under 1% of its tracks.

The spine was 26.46 um, set by the west end's pins. The floorplan counted
its buses as a quarter of the slice nets spread over the whole spine. The
routed wires that cross a vertical line through the spine show that they
are not spread: they peak at 1,009 between x = 180 and 320 um, east of the
second slice column, and stay under 460 west of x = 70 um (design plan,
section Spine height, for the cut's bits).

Fix
---

- The crosstalk cures of nets into and over the slices are off at the top
  (tool settings, tools/).
- The spine is sized from the busiest cut: 1,009 wires at no more than 60%
  of the 42.7 horizontal tracks a micron, 39.42 um after snapping. The
  top's outline grows from 397.872 × 158.220 to 397.872 × 171.180 um
  (68,107 um², against the goal of 72,000).
- Global routing keeps a 15% reserve on M4 and M6, which carry no cell pins
  in the spine, and the platform's 25% elsewhere. Detailed routing of the
  first top filled 84% of M4's tracks at the busiest cut and closed.
- The placement density target falls from 0.60 to 0.50, since the spine's
  rows are a third full before the tree.
- Only the tree's root nets get double spacing. The tree builder gives
  every clock level the rule when blocks with insertion delays cover the
  core, and those wires took spine tracks.

Results
-------

Each step ran from the floorplan to global routing on the same RTL.

.. list-table::
   :header-rows: 1

   * - run
     - spine (um)
     - repair buffers at global routing
     - hold buffers (tree, routing)
     - overflow at the end of global routing (tracks)
   * - release run
     - 26.46
     - 11,961
     - 5,729, 3,304
     - 18,224 (33,908 in the build's last global route)
   * - crosstalk cures off, 36.7 um spine
     - 36.72
     - 18
     - 5,198, 2,789
     - 79
   * - 39.42 um spine
     - 39.42
     - 2
     - 5,198, 3,499
     - 47
   * - placement density 0.50
     - 39.42
     - 25
     - 3,850 at routing
     - 18
   * - root-only clock rule, reserve 15% on M4 and M6
     - 39.42
     - 14
     - 2,227 at routing
     - 2

The last row is the flow as committed, before the core reset register. With
that register the same flow ends global routing at 49 tracks on 49 gcell
edges, each one track over the reserve::

   [INFO GRT-9010] 49 gcell edges exceed the adjusted capacity by 49 tracks; all have free tracks.

The router stops its extra passes there, since every such edge still has
free tracks. In release 1.0 (24-entry slice, both trees at 15 ps) global
routing ends at 38 such edges, 38 tracks in all. The edges lie in the
spine, most near the lower slices' pin edges around x = 220 and 280 um. A
4 um halo between the slices and the spine's rows, tried to give the pin
escapes room, raised the overflow to 390 tracks, because the rows lost
their width. Detailed routing then leaves no signal violation. Its 223
reports are spacing faults between the VDD and VSS straps of the supply
mesh, 67 on M8 and 156 on M9, as in the first release run. The straps are
2 um wide and 0.5 um apart, where the technology LEF's spacing table and the
kit's rules M8.S.8 and M9.S.8 ask 1 um. This record first said that the
sign-off deck does not flag them, which was wrong: its violation list holds
M8.S.8 and M9.S.8 markers in the windows it checks, and sign-off sets them
aside with the rule classes that stock blocks break. Release 1.1 redraws the
mesh within the rules (runs, supply mesh ECO).

Not run: detailed routing of each intermediate step, and the sign-off DRC
of the new top (it runs in the release run).
