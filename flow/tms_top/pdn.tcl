source [file join [file dirname [info script]] bump_grid.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The bumps land on the M9 straps, which are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

# rails and M5 straps in the spine
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3

# M6 straps in the spine, kept out of its bands
# Pairs stand about 5.4 um apart in each stretch between bands, no closer than 0.5 um to a band or to the
# rows' ends. An offset places the centre line of a pair's first strap, which lies 0.288 um above its lower
# edge and 0.96 um below the pair's upper edge.
set rows_bottom [$core yMax]
set rows_top [$core yMin]
foreach row [$block getRows] {
  set rows_bottom [expr {min($rows_bottom, [[$row getBBox] yMin])}]
  set rows_top [expr {max($rows_top, [[$row getBBox] yMax])}]
}
set spine_bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6" && [$box yMax] > $rows_bottom && [$box yMin] < $rows_top} {
    lappend spine_bands [list [$box yMin] [$box yMax]]
  }
}
set free_from $rows_bottom
foreach band [concat [lsort -integer -index 0 $spine_bands] [list [list $rows_top $rows_top]]] {
  lassign $band band_bottom band_top
  set from [expr {$free_from / double($dbu) + 0.5 + 0.288}]
  set to [expr {$band_bottom / double($dbu) - 0.5 - 0.96}]
  if {$to > $from} {
    set pairs [expr {int(($to - $from) / 5.4) + 1}]
    set step [expr {$pairs > 1 ? ($to - $from) / ($pairs - 1) : 0}]
    for {set pair 0} {$pair < $pairs} {incr pair} {
      set y [expr {($pairs > 1 ? $from + $pair * $step : ($from + $to) / 2) - $core_y}]
      add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.096 -pitch 10 -number_of_straps 1 \
        -offset [format %.3f $y]
    }
  }
  set free_from $band_top
}

# M7, M8 and M9 over the whole block
# M9 and M8 pairs repeat every 5 um, ten to a bump pitch, and their straps are 2 um wide, the widest the
# layers allow, so that each layer is 80% metal. The block draws about 6 W/mm2, and 1.6 um straps every 10 um
# dropped 6% at the first IR run. The rails alternate every 2.5 um, so that a 20 um pad covers four straps of
# each rail. Every other M7 strap lies under an M9 strap, and all reach the slices' M6 pins. An offset here
# places a strap's centre line.
lassign [bump_grid] columns rows bump_x bump_y
set mesh_pitch [expr {$bump_pitch / 10}]
set mesh_width 2.0
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set vertical_offset [expr {fmod($bump_x - 0.75 * $mesh_pitch - $core_x + 10 * $mesh_pitch, $mesh_pitch)}]
set horizontal_offset [expr {fmod($bump_y - 0.75 * $mesh_pitch - $core_y + 10 * $mesh_pitch, $mesh_pitch)}]
# M7 pairs repeat every 2.5 um, twice as dense as the mesh above, with 0.544 um straps, the widest M7 takes.
# Sign-off feeds each slice's current in at the middle of every one of its M6 pins, so the straps that cross
# there carry it all, and the nearest of each rail is never more than 1.25 um away.
set strap_width 0.544
set strap_pitch [expr {$mesh_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset [format %.3f $vertical_offset]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [format %.3f $horizontal_offset]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [format %.3f $vertical_offset]

# Default via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 supply pins, under the M7 straps
define_pdn_grid -name slice -voltage_domains CORE -macro -cells tms_slice -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
