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

Results
-------

Sign-off's IR check on the power-virus activity, static, with each bump fed
as source points on the M9 straps of its rail under its pad.

.. list-table::
   :header-rows: 1

   * - run
     - slice pins a rail
     - top M7 pairs
     - bumps a rail
     - power (mW)
     - top VDD, VSS
     - slices' nodes VDD, VSS (mV)
   * - release run
     - 8
     - every 5 um
     - 12
     - 390.05
     - 2.676%, 2.829%
     - 12.9 to 18.7, 13.5 to 19.8
   * - 14 pins, M7 every 2.5 um, 39.42 um spine, 16 entries
     - 14
     - every 2.5 um
     - 16
     - 389.61
     - 1.52%, 1.45%
     - 9.4 to 10.6, 8.7 to 10.1
   * - release 1.0 (24 entries, one waiting entry, 48.14 mW a slice)
     - 14
     - every 2.5 um
     - 16
     - 391.79
     - 1.525%, 1.455%
     - 9.4 to 10.7, 8.7 to 10.2

The top now meets its 1.9% share on both rails. The slice, fed from its own
pins, dropped 0.237% and 0.265% (share 0.5%), so the two levels at 1.25
times the power come to (0.237 + 1.525) × 1.25 = 2.20% on VDD and
(0.265 + 1.455) × 1.25 = 2.15% on VSS, against 3% (release 1.0).

The top's own power
-------------------

In release 1.0, of the 391.79 mW the slices take 8 × 48.14 = 385.12 mW, the
figure that the slice's sign-off gave and that the top's configuration
states for the hard block. The top's own cells draw 6.67 mW: 1.93 mW in the
clock network, 3.37 mW in sequential cells and 1.36 mW in combinational
cells, for 32,250 placed cells without fill, about 8,600 of them hold
buffers, most on scan paths that switch only in shift mode. The activity is
that of the testbench's power-virus run on the routed netlist (26 us of core
time). Toggle rates at the block's ports in the top's record run of
release 1.0, per bit and core cycle (AHB per bus cycle):

.. list-table::
   :header-rows: 1

   * - port
     - bits toggling
     - toggles a bit per cycle
   * - enq_desc
     - 59 of 64
     - 0.413
   * - deq_desc
     - 42 of 64 (bits 63 to 47 are constant by the specification)
     - 0.146
   * - fetch_req_addr
     - 24 of 24
     - 0.297
   * - fetch_rsp_data
     - 33 of 40
     - 0.208
   * - credit_strobe
     - 64 of 64
     - 0.004
   * - ahb_hwdata
     - 32 of 32
     - 0.113

Inside the spine, the share of register and cell pins with any activity
was 70% in the enqueue router, 70% in the dequeue merge, 74% in the fetch
merge, 70% in the fetch steering, 56% in the credit counters, 73% in the
configuration fan-out and 69% in the slot timer. The credit counters'
upper bits change only when a port's credit crosses a power of two, and
the strobes come at the rate at which the modelled port FIFOs send.
