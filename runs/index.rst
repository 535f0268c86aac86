Runs
====

Each row is one run of the flow that decided something. Slack is at SS
(0.63 V, 100 C) in func mode with 5% OCV, 35 ps setup and 10 ps hold
uncertainty, and ideal clocks before the clock tree; figures at synthesis are
the synthesis tool's layout estimate. Overflow and DRC are given once the run
has routed. Slack of a routed level is sign-off's at SS with extracted
parasitics, unless marked flat (the project's flat timing across the
hierarchy). The first placements ran on RTL that was committed later in
changed form, and their records say what it lacked. Area is standard cells plus macros. The RTL commit is the one
whose sources the run read.

.. list-table::
   :header-rows: 1
   :widths: 16 10 9 12 9 9 8 8 6 13

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - first synthesis
     - slice
     - 3f3eab7
     - synthesis
     - +11
     - 0
     -
     -
     -
     - 3,129 (9,428 cells)
   * - first synthesis
     - top
     - 3f3eab7
     - synthesis
     - 0
     - 0
     -
     -
     -
     - 3,604 (21,059 cells, slices excluded)
   * - first slice placement
     - slice
     - uncommitted
     - global placement
     - +65.9
     - 0
     - +18.3
     -
     -
     - 3,232
   * - first top placement
     - top
     - uncommitted
     - global placement
     - −324.7
     - −1,077.7
     - +30.6
     -
     -
     - 3,334 + 8 slices
   * - response path and walk fixes
     - slice
     - 8c15294
     - global placement
     - +163.5
     - 0
     - +18.3
     -
     -
     - 3,106 at synthesis (9,246 cells)
   * - registered readies
     - top
     - 8c15294
     - global placement
     - +108.3
     - 0
     - +17.2
     -
     -
     - 3,609 at synthesis (21,099 cells)
   * - tracker at 16 entries
     - slice
     - 6ec627a
     - global placement
     - +111.1
     - 0
     - +17.4
     -
     -
     - 3,021 at synthesis (8,915 cells)
   * - slice views at 16 entries
     - top
     - 6ec627a
     - global placement
     - +132.9
     - 0
     - +17.2
     -
     -
     - 3,609 at synthesis (21,099 cells)
   * - slice routed, first grid
     - slice
     - 6ec627a
     - GDS
     - +181.2
     - 0
     - +12.9
     - 0
     - 0
     - not recorded
   * - slice routed, 2.7 um M5 pitch
     - slice
     - 6ec627a
     - GDS, sign-off
     - +124.2
     - 0
     - +10.6
     - 0
     - 0
     - 1,716 cells + 1,826 macros
   * - first routed top
     - top
     - 6ec627a
     - GDS
     - +20.2 (flat)
     - 0
     - −30.4 (flat)
     - 18,224
     - 0
     - not recorded
   * - top with input hold margin, clean checkout
     - top
     - 6ec627a
     - GDS, sign-off
     - −33.6
     - −56.1
     - +11.2
     - not recorded
     - 1,382 (M4.W.3)
     - 6,270 cells + 8 slices
   * - release, clean checkout
     - slice
     - 6ec627a
     - GDS, sign-off
     - +124.2
     - 0
     - +10.6
     - 0
     - 0
     - 1,716 cells + 1,826 macros
   * - release, clean checkout
     - top
     - 6ec627a
     - GDS, sign-off
     - −150.8
     - −894.6
     - −2.2
     - not recorded
     - 1,518 (M4.W.3)
     - 6,366 cells + 8 slices
   * - reset left out of the hold margin
     - top
     - 6ec627a
     - GDS, slack only
     - −11.5
     - −45.1
     - met
     - not recorded
     - not run
     - not recorded
   * - top, crosstalk cures off, 36.7 um spine
     - top
     - 6ec627a
     - global routing
     - +101.4 (estimate)
     - 0
     - +15.0 (estimate)
     - 79
     - not run
     - not recorded
   * - top, 39.42 um spine, reserves by layer, root-only clock rule
     - top
     - 6ec627a
     - global routing
     - +100.8 (estimate)
     - 0
     - +15.0 (estimate)
     - 2
     - not run
     - not recorded
   * - top, registered core reset
     - top
     - 981fb39 (uncommitted then)
     - GDS, slack and flat timing
     - +122.2
     - 0
     - +10.4
     - 49
     - 223 (M8 and M9 supply straps, wide-metal spacing)
     - not recorded
   * - top grid at 2.5 um M7, 16-entry slice
     - top
     - 981fb39 (uncommitted then)
     - GDS, power and IR
     - not run
     - not run
     - not run
     - 32
     - 223 (M8 and M9 supply straps, wide-metal spacing)
     - not recorded
   * - 24 entries, one waiting entry, both trees at 15 ps
     - slice
     - e292b35 (uncommitted then)
     - GDS, full sign-off
     - +136.3
     - 0
     - +12.2
     - 16
     - 0
     - 1,822 cells + 1,826 macros
   * - 24 entries, one waiting entry, both trees at 15 ps
     - top
     - e292b35 (uncommitted then)
     - GDS, sign-off without DRC at first
     - +110.0
     - 0
     - +10.4
     - 50
     - 223 (M8 and M9 supply straps, wide-metal spacing)
     - 5,193 cells + 8 slices
   * - release 1.0, clean checkout
     - slice
     - 1f4a2ce
     - GDS, sign-off
     - +136.5
     - 0
     - +12.2
     - 10
     - 0
     - 1,822 cells + 1,826 macros
   * - release 1.0, clean checkout
     - top
     - 1f4a2ce
     - GDS, sign-off
     - +193.3
     - 0
     - +12.1
     - 38
     - 0 (223 M8, M9 router rule only)
     - 5,135 cells + 8 slices
   * - mesh ECO, eight pairs a bump pitch
     - top
     - 1f4a2ce
     - ECO, power and IR
     - not run
     - not run
     - not run
     - 38
     - 0
     - 5,135 cells + 8 slices
   * - release 1.1, clean checkout
     - slice
     - 1f4a2ce
     - GDS, sign-off
     - +136.5
     - 0
     - +12.2
     - 10
     - 0
     - 1,822 cells + 1,826 macros
   * - release 1.1, clean checkout
     - top of 1.0
     - 1f4a2ce
     - GDS, sign-off
     - +193.3
     - 0
     - +12.1
     - 38
     - 0 (223 M8 and M9 supply straps, wide-metal spacing)
     - 5,135 cells + 8 slices
   * - release 1.1, clean checkout
     - top, mesh ECO
     - 1f4a2ce
     - ECO, sign-off
     - +193.2
     - 0
     - +12.1
     - 38
     - 0 (router 0)
     - 5,135 cells + 8 slices
   * - 1 GHz first synthesis
     - slice
     - e292b35
     - synthesis
     - +5
     - 0
     -
     -
     -
     - 3,095 (9,185 cells)
   * - 1 GHz first synthesis
     - top
     - e292b35
     - synthesis
     - +9
     - 0
     -
     -
     -
     - 3,602 (20,928 cells)
   * - 1 GHz first placement
     - slice
     - e292b35
     - global placement
     - +68.7
     - 0
     - +17.0
     -
     -
     -
   * - 1 GHz first placement
     - top
     - e292b35
     - global placement
     - +123.2
     - 0
     - +20.9
     -
     -
     -
   * - 1 GHz first routing, release 1.0 mesh
     - slice
     - e292b35
     - GDS, sign-off
     - +59.1
     - 0
     - +12.3
     - 4
     - 0
     - 1,803 cells + 1,826 macros
   * - 1 GHz first routing, release 1.0 mesh
     - top
     - e292b35
     - GDS, timing
     - +33.1
     - 0
     - +10.7
     - 70
     - 223 (M8 and M9 supply straps)
     -
   * - 1 GHz grid and spread SRAM clock buffers
     - slice
     - e292b35
     - GDS, sign-off
     - +58.4
     - 0
     - +10.9
     -
     - 0
     - 1,856 cells + 1,826 macros
   * - 1 GHz grid
     - top
     - e292b35
     - GDS, timing
     - -9.2
     - -202.7
     - +11.1
     -
     - 0 (router 0)
     -
   * - 1 GHz grid, 15 ps input hold pad
     - top
     - e292b35
     - GDS, timing
     - +10.4
     - 0
     - +10.4
     -
     - 0 (router 0)
     -
   * - release 1.2, clean checkout
     - slice
     - e292b35
     - GDS, sign-off
     - +136.5
     - 0
     - +12.2
     - 10
     - 0
     - 1,822 cells + 1,826 macros
   * - release 1.2, clean checkout
     - top of 1.0
     - e292b35
     - GDS, sign-off
     - +193.3
     - 0
     - +12.1
     - 38
     - 0 (223 M8 and M9 supply straps, wide-metal spacing)
     - 5,135 cells + 8 slices
   * - release 1.2, clean checkout
     - top, mesh ECO
     - e292b35
     - ECO, sign-off
     - +193.2
     - 0
     - +12.1
     - 38
     - 0 (router 0)
     - 5,135 cells + 8 slices
   * - release 1.2, clean checkout, 1 GHz
     - slice
     - e292b35
     - GDS, sign-off
     - +70.9
     - 0
     - +13.7
     - 10
     - 0
     - 1,856 cells + 1,826 macros
   * - release 1.2, record run, 1 GHz
     - top
     - e292b35
     - GDS, sign-off
     - +10.4
     - 0
     - +10.4
     - 37
     - 0 (router 0)
     - 5,112 cells + 8 slices
   * - 1 GHz SRAM clock buffers at their pins, whole via column
     - slice
     - e292b35
     - routing
     -
     -
     -
     -
     - 202 (router)
     -
   * - 1 GHz SRAM clock buffers at their pins, stacks at the buffer row
     - slice
     - e292b35
     - routing
     -
     -
     -
     -
     - 24 (router)
     -
   * - 1 GHz SRAM clock buffers at their pins (try3)
     - slice
     - e292b35
     - GDS, timing, IR
     - +61.7
     - 0
     - +13.5
     -
     - 0 (router 0)
     - 1,805 cells + 1,826 macros
   * - release 1.3, record run, 1 GHz
     - slice
     - e292b35
     - GDS, sign-off
     - +61.7
     - 0
     - +13.5
     -
     - 0 (router 0)
     - 1,805 cells + 1,826 macros
   * - release 1.3, record run, 1 GHz
     - top
     - e292b35
     - GDS, sign-off
     - +58.5
     - 0
     - +3.7
     -
     - 0 (router 0)
     - 5,037 cells + 8 slices
   * - 1 GHz slice clock leaves midway, record run
     - top
     - e292b35
     - GDS, sign-off
     - +73.6
     - 0
     - +3.7
     -
     - 0 (router 0)
     - 5,037 cells + 8 slices
   * - release 1.3, clean checkout
     - slice
     - e292b35
     - GDS, sign-off
     - +136.5
     - 0
     - +12.2
     -
     - 0
     - 1,822 cells + 1,826 macros
   * - release 1.3, clean checkout
     - top of 1.0
     - e292b35
     - GDS, sign-off
     - +193.3
     - 0
     - +12.1
     -
     - 0 (223 M8 and M9 supply straps, wide-metal spacing)
     - 5,135 cells + 8 slices
   * - release 1.3, clean checkout
     - top, mesh ECO
     - e292b35
     - ECO, sign-off
     - +193.2
     - 0
     - +12.1
     -
     - 0 (router 0)
     - 5,135 cells + 8 slices
   * - release 1.3, clean checkout, 1 GHz
     - slice
     - e292b35
     - GDS, sign-off
     - +61.7
     - 0
     - +13.5
     -
     - 0
     - 1,805 cells + 1,826 macros
   * - release 1.3, clean checkout, 1 GHz
     - top
     - e292b35
     - GDS, sign-off
     - +73.6
     - 0
     - +3.7
     -
     - 0 (router 0)
     - 5,037 cells + 8 slices
   * - release 1.4, clean checkout
     - slice
     - e292b35
     - GDS, sign-off
     - +136.5
     - 0
     - +12.2
     -
     - 0
     - 1,822 cells + 1,826 macros
   * - release 1.4, clean checkout
     - top of 1.0
     - e292b35
     - GDS, sign-off
     - +193.3
     - 0
     - +12.1
     -
     - 0 (223 M8 and M9 supply straps, wide-metal spacing)
     - 5,135 cells + 8 slices
   * - release 1.4, clean checkout
     - top, mesh ECO
     - e292b35
     - ECO, sign-off
     - +193.2
     - 0
     - +12.1
     -
     - 0 (router 0)
     - 5,135 cells + 8 slices
   * - release 1.4, clean checkout, 1 GHz
     - slice
     - e292b35
     - GDS, sign-off
     - +61.7
     - 0
     - +13.5
     -
     - 0
     - 1,805 cells + 1,826 macros
   * - release 1.4, clean checkout, 1 GHz
     - top
     - e292b35
     - GDS, sign-off
     - +73.6
     - 0
     - +3.7
     -
     - 0 (router 0)
     - 5,037 cells + 8 slices

Records
-------

.. toctree::
   :maxdepth: 1

   first-synthesis
   slice-placement
   slice-route
   top-route
   release
   top-placement
   mutants
   tracker-size
   top-reset
   spine
   top-ir
   drc-m4
   clock-skew
   release-1.0
   ci
   lone-dequeue
   drain
   waiting-entry-rule
   mesh-eco
   release-1.1
   grade-1ghz
   slice-ir-1ghz
   ir-1ghz
   proof-1ghz
   throughput-1ghz
   closure-1ghz
   release-1.2
   bench-window
   sram-clock-1ghz
   top-skew-1ghz
   release-1.3
   sync-latency
   read-ahead
   proof-late-sync
   release-1.4
