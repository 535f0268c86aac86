Top IR drop
===========

In the release run the top dropped 2.676% on VDD and 2.829% on VSS at
390.05 mW of power-virus power, against the top's share of 1.9% (design
plan, section Power grid and IR drop). The spine's own cells saw at most
0.82% and 0.94%.

How a slice's current enters the top
------------------------------------

Sign-off's voltage table has one row for each slice, at the slice's centre
line, and its current table shows where that current goes. For u_slice0 on
VDD in the release run::

   u_slice0,VDD,M1,49.8960,124.7600,0.687097               voltage table
   M6,49.8960,95.6080,M7,50.1860,95.5550,1.059e-02          current table
   M6,49.8960,95.6080,M6,55.1860,95.6080,1.625e-03
   M6,49.8960,4.2840,M7,50.1860,4.2840,4.999e-03

Each slice's 68 mA (47.86 mW at 0.7 V) enters at x = 49.896 um, the middle
of its width, on each of its M6 supply pins: eight a rail in that run, at
their own heights. From each such node the current takes two ways, through
the via stack where the nearest M7 strap of its rail crosses the pin, and
along the pin to the next crossing. The VDD straps crossed 0.29 um from the
node and took 3.5 to 10.6 mA a pin; the VSS straps crossed 2.79 um away, so
the VSS share ran 2.8 um along the 0.576 um pin first. From the via the
current climbs the M7 strap to the nearest M8 strap of its rail, up to
2.5 um away, and spreads in the mesh. The node of slice 7 sat at 0.6813 V,
18.7 mV below the supply, while no spine cell saw more than 5.7 mV, so
about 13 mV were spent in these few microns of M6, V6, M7 and V7.

The hardened slice is therefore modelled as one current source on a line
across its middle, not spread over its area as its cells and SRAMs draw
it. That makes the crossings on that line the hot spot of the block, and
the connection is designed for them.

Fix
---

- The slice has 14 M6 pins a rail, pairs every 2.7 um in the free two
  thirds of M6 (8/14 of the current a pin).
- The top's M7 straps alternate between the rails every 1.25 um, so each
  rail's nearest strap crosses every pin within 1.25 um of the node, and
  three of each rail within 3 um share the current.
- The spine's height and the 24-entry slice change the block's outline,
  and the bump array, which stays on its 50 um grid over the whole block,
  now fits four rows: 32 bumps, 16 a rail.
