set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 straps are the partition's supply pins, which the top's M7 straps reach.
define_pdn_grid -name core -voltage_domains CORE -pins M6

# rails and M5 straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pairs stand 2.7 um apart, so that three cross each SRAM, whose whole current comes in where they
# cross its M4 supply pins, and so that the rows under the M6 bands, which carry no M6 strap, reach one within
# 1.35 um.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3

# M6 straps, kept out of the reserved bands
# These straps are the slice's supply pins, and the top feeds each slice through the via stacks where its M7
# straps cross them. Pairs stand 2.7 um apart inside each stretch between bands, no closer than 0.5 um to a
# band, so that each rail has about sixteen pins over the slice's height.
# The 1 GHz grade draws about 18% more current, and its pairs stand 2.1 um apart: nineteen pins a rail, with
# two thirds of today's free M6 tracks left between them for the slice's own routing.
set grade $::env(TMS_GRADE)
switch -- $grade {
  "" {set pin_pitch 2.7}
  _1ghz {set pin_pitch 2.1}
  default {error "unknown speed grade '$grade'"}
}
set m6_bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend m6_bands [list [$box yMin] [$box yMax]]
  }
}
set m6_bands [lsort -integer -index 0 $m6_bands]
set free_from [$core yMin]
foreach band [concat $m6_bands [list [list [$core yMax] [$core yMax]]]] {
  lassign $band band_bottom band_top
  set from [expr {$free_from / double($dbu) + 0.5}]
  set to [expr {min($band_bottom, [$core yMax]) / double($dbu) - 0.5 - 1.248}]
  if {$to > $from} {
    set pairs [expr {int(($to - $from) / $pin_pitch) + 1}]
    set step [expr {$pairs > 1 ? ($to - $from) / ($pairs - 1) : 0}]
    for {set pair 0} {$pair < $pairs} {incr pair} {
      set y [expr {($pairs > 1 ? $from + $pair * $step : ($from + $to) / 2) - [$core yMin] / double($dbu)}]
      add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.096 -pitch 10 -number_of_straps 1 \
        -offset [format %.3f $y]
    }
  }
  set free_from $band_top
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: their supply pins run across them on M4, under the core's M5 straps
# One row of cuts a crossing. The pins are 0.096 um high, and a two-row via draws an M4 pad of that height,
# an even multiple of the M4 width that the rules refuse wherever the SRAM's own drawing does not cover it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeregfile_128x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5} -max_rows 1

# taps beside the macros
# Every cell must lie within 30 um of a tap in its own row. A row left without one next to a macro, or with
# too wide a gap, stops the flow here.
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set reach [expr {30 * $dbu}]
set faults 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set xs {}
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x <= [$box xMax]} {
        lappend xs $x
      }
    }
  }
  set xs [lsort -integer $xs]
  set last [expr {[$box xMin] - $reach}]
  foreach x [concat $xs [list [expr {[$box xMax] + $reach}]]] {
    if {$x - $last > 2 * $reach} {
      puts [format "tap fault: row %s from %.2f to %.2f um lies over 30 um from a tap" [$row getName] \
        [expr {double($last) / $dbu}] [expr {double($x) / $dbu}]]
      incr faults
    }
    set last $x
  }
}
if {$faults} {
  error "$faults rows reach beyond 30 um from a tap"
}
