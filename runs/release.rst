Release run
===========

``make signoff`` ran from a clean clone of commit abdcd89, with an empty
``HOME``, 8 threads for layout and ``-j 8`` for sign-off. It rebuilt both
levels from the RTL to GDS, wrote the slice's views, ran ``signoff run`` on
the slice and then the top, and then the project's own checks on the routed
netlists. Layout took about 12 minutes, the slice's sign-off about 20 and the
top's 52, most of it the top's DRC. Both levels reached GDS. Neither is
signed off.

Slice
-----

Every check passed but two. The mutants stand open on the pending list (22
of 30, see the record of the mutant runs), and the record check failed
because ``runs/signoff.csv`` then held only six of the slice's figures. A
later run with ``--record`` on the same layout wrote all of them, and that
run ended ``SIGNOFF OPEN``, with the mutants its only open item::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
   figures: setup_slack_ns=0.12417 hold_slack_ns=0.010614 power_mw=47.863

Top
---

::

   FAIL  slack        setup/func/SS -0.15083 ns, core_rst_n to u_credit.column_ready[194]/D; 21 endpoints
                      hold/func/SS -0.001373 ns, u_credit.read_total[3]/QN to ...g_count[54].total_value[6]/SI
   FAIL  ir           drop/VDD 2.6761 % (at most 1.9), 18.7 mV at u_slice7
                      drop/VSS 2.8289 % (at most 1.9), 19.8 mV at u_slice4
   FAIL  drc          rule/M4.W.3: 1518 of 'M4 vertical width may not be an even integer multiple
                      of its minimum width' at (306.26, 6.60) in tms_top ...; stock blocks have none
   FAIL  rebuilt      signoff/tms_top_bumps.toml differs from build/tms_top/bumps.toml
   FAIL  levels       tms_slice: build/signoff/tms_slice/report.json says FAIL
   ERROR record       runs/signoff.csv has no row for tms_top
   PASS  mutants      2 of 2 items passed
   PASS  gatesim, crossings, power, coverage, bench, clocks, electrical, lvs, equiv, rtl, structure
   figures: setup_slack_ns=-0.15083 hold_slack_ns=-0.002189 power_mw=390.05 cell_area_um2=6366.2

The setup miss is the reset's: the commit that the run built still padded
the hold of ``core_rst_n`` with the core data inputs, the fault that the
record of the routed top describes, because its fix had not been committed.
With the fix, the same layout flow on the main build's checkout (commit
c64d2dc) gave::

   FAIL  slack        setup/func/SS -0.011515 ns, core_rst_n to u_credit.column_ready[99]/D; 14 endpoints

and met hold at every corner. The reset enters at the west end and reaches
every register of the top across 400 um within the 470 ps budget that the
project gave it. The slices register their reset at their edge. The top
does not, and its reset paths are the last to close.

The committed bump list was written from the floorplan before the scan
ports moved. Its points lay on straps of the right rail, so the IR figures
stand, but the rebuilt check caught the difference, and the list was
written again.

The drop sits at the slices. The voltage table gives each slice as one node,
with 12.9 to 18.7 mV on VDD and 13.6 to 19.8 mV on VSS, while the 78,861
cell pins of the spine see at most 5.8 mV (0.82%) and 6.6 mV (0.94%). How
sign-off feeds a hardened block's current, at one node or over its eight M6
supply straps, was not looked into. At the first sign-off, with 1.6 um M8
and M9 straps every 10 um, the drop was 6.0% and 6.5%.

The DRC markers lie inside the slices, over the SRAMs, where the vias from
the slice's M5 straps land on the SRAMs' M4 supply pins. The SRAMs' GDS is
empty, so each via's M4 pad stands alone, 0.096 um high, four times the
minimum width. The slice's own DRC ran on 36 of its 70 windows and passed.

Own checks
----------

Four of the eight passed: the scan shift through the slice's four chains
and the top's 40 (longest 962 flops, every chain at its traced length and
parity), and the four-state reset check on the RTL and on the routed
netlists. Flat timing and the targets failed::

   flat timing func_SS: setup -110.1 ps (TNS -343.4), hold -2.7 ps (TNS -2.7)
   flat timing func_FF: setup 161.2 ps (TNS 0.0), hold -3.5 ps (TNS -3.5)
   flat timing shift_SS: setup 653.1 ps (TNS 0.0), hold -2.7 ps (TNS -2.7)
   FAIL  top ports at the ends of the spine: 216 at the west end, 198 at the east end, ...
         (elsewhere: scan_in[10] (397.8, 88.9), ...)
   FAIL  clock skew at the slice edges, func SS: worst 146.0 ps at u_slice0 (...); at most 30 ps
   FAIL  clock insertion, slices against the top, func SS: ... worst offset -49.6 ps at u_slice1
   FAIL  clock skew at the slice edges, func FF: worst 89.5 ps at u_slice1 (...)
   FAIL  static IR VDD: (0.397% slice + 2.676% top) x 1.25 = 3.84% of the supply; at most 3%
   FAIL  static IR VSS: (0.369% slice + 2.829% top) x 1.25 = 4.00% of the supply; at most 3%

The port check still held every scan port to the west end; the slices 2,
3, 6 and 7 now end their chains at the east end, as the floorplan places
them, and the check passes on the same DEF since it learned that. The skew
at the slice edges is that of the top's merge registers against the slices'
registers behind their clock gates; the top's tree balances each slice pin
against the slice's mean insertion delay from its view, not against its
port registers. SLVT is 1.1% in the slice and 12.3% at the top; the outline,
utilization, channels, pin sides and M6 bands pass.

Not run in this run: a top with the reset fix of commit c64d2dc through the
whole sign-off, which needs about an hour more than the session left, and
the sign-off record of the top, which waits for a run without failures.

Excerpts
--------

The folder ``excerpts`` beside this record holds, for each level, the
verdict lines of the release run's sign-off as it printed them, and the
worst path of each mode, corner and kind from its timing reports. They were
cut from the run's log with ``sed`` and from ``build/signoff/LEVEL/timing``
with ``awk``, and are not edited.
