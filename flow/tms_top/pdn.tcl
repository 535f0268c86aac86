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
set grade $::env(TMS_GRADE)
if {$grade ni {"" _1ghz}} {
  error "unknown speed grade '$grade'"
}
lassign [bump_grid] columns rows bump_x bump_y
if {$grade eq ""} {
  # M9 and M8 pairs repeat every 5 um, ten to a bump pitch, and their straps are 2 um wide, the widest the
  # layers allow, so that each layer is 80% metal. The block draws about 6 W/mm2, and 1.6 um straps every 10 um
  # dropped 6% at the first IR run. The rails alternate every 2.5 um, so that a 20 um pad covers four straps of
  # each rail. Every other M7 strap lies under an M9 strap, and all reach the slices' M6 pins. An offset here
  # places a strap's centre line.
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
} else {
  # M7 pairs every 1.874 um
  # The straps are 0.544 um wide, the widest M7 takes, and a third denser than in the 850 MHz grid, which
  # shortens the run along a slice pin to a strap of its rail and adds metal to the mesh. Each gap of 0.393 um
  # keeps three or four M7 tracks for the top's wires. Sign-off feeds a slice's current in at the middle of its
  # M6 pins, so that line lies halfway between a VDD and a VSS strap. 53 pairs come within 38 nm of the slices'
  # pitch, so every slice sees the same.
  set strap_width 0.544
  set strap_pitch 1.874
  set slice_middles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tms_slice"} {
      set box [$inst getBBox]
      lappend slice_middles [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  if {![llength $slice_middles]} {
    error "no tms_slice instance"
  }
  set first_middle [lindex [lsort -real $slice_middles] 0]
  set strap_offset [expr {fmod($first_middle - $strap_pitch / 4 - $core_x, $strap_pitch)}]
  if {$strap_offset < $strap_width / 2} {
    set strap_offset [expr {$strap_offset + $strap_pitch}]
  }
  add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
    -pitch $strap_pitch -offset [format %.3f $strap_offset]

  # M8 and M9 pairs every 6 um
  # Straps are 2 um wide, the widest these layers take, and 1 um apart, which the wide-metal rule asks beside
  # any edge of 1 um or more (M8.S.8 and M9.S.8). A layer is then two thirds metal. The pitch does not divide
  # the bump pitch, so the first VDD strap of each layer is searched in 10 nm steps over one pitch from the
  # core's edge, and VSS follows 3 um on.
  set mesh_width 2.0
  set mesh_spacing 1.0
  set mesh_pitch [expr {2 * ($mesh_width + $mesh_spacing)}]
  set core_right [expr {[$core xMax] / double($dbu)}]
  set core_top [expr {[$core yMax] / double($dbu)}]

  # centre lines of one rail's straps, from FIRST on, that fit below LAST
  proc strap_centres {first last} {
    global mesh_pitch mesh_width
    set lines {}
    for {set centre $first} {$centre + $mesh_width / 2 <= $last + 1e-9} {set centre [expr {$centre + $mesh_pitch}]} {
      lappend lines $centre
    }
    return $lines
  }

  # first centre lines to try, in 10 nm steps from the core's edge at EDGE
  proc first_centres {edge} {
    global mesh_pitch mesh_width
    set from [expr {int(ceil(($edge + $mesh_width / 2) * 100 - 1e-6))}]
    set lines {}
    for {set step $from} {$step < $from + round($mesh_pitch * 100)} {incr step} {
      lappend lines [expr {$step / 100.0}]
    }
    return $lines
  }

  # M9: the most straps under the pads of the rail that gets fewer, then the centre lines furthest inside the
  # pads' edges
  set most -1
  set best_margin -1.0
  foreach first [first_centres $core_x] {
    set fewest 1000000
    set margin 1e9
    foreach rail {0 1} {
      set count 0
      set lines [strap_centres [expr {$first + $rail * $mesh_pitch / 2}] $core_right]
      for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
          if {($row + $column) % 2 != $rail} {
            continue
          }
          set x [expr {$bump_x + $column * $bump_pitch}]
          foreach centre $lines {
            set inside [expr {$bump_pad / 2 - abs($centre - $x)}]
            if {$inside >= 0} {
              incr count
              set margin [expr {min($margin, $inside)}]
            }
          }
        }
      }
      set fewest [expr {min($fewest, $count)}]
    }
    if {$fewest > $most || ($fewest == $most && $margin > $best_margin + 1e-9)} {
      set most $fewest
      set best_margin $margin
      set m9_first $first
    }
  }

  # M8: the least M7 between the slices' M6 supply pins and the nearest M8 strap edge of their rail
  # The slices' rows mirror about the spine, so two offsets tie, and the search keeps the lower one.
  set pin_heights {VDD {} VSS {}}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tms_slice"} {
      continue
    }
    foreach net_name {VDD VSS} {
      foreach shape [[$inst findITerm $net_name] getGeometries] {
        lassign $shape layer box
        if {[$layer getName] eq "M6"} {
          dict lappend pin_heights $net_name [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
      }
    }
  }
  if {![llength [dict get $pin_heights VDD]] || ![llength [dict get $pin_heights VSS]]} {
    error "no M6 supply pins on the slices"
  }
  set pins [expr {[llength [dict get $pin_heights VDD]] + [llength [dict get $pin_heights VSS]]}]
  set least 1e9
  foreach first [first_centres $core_y] {
    set climb 0.0
    foreach {net_name rail} {VDD 0 VSS 1} {
      set lines [strap_centres [expr {$first + $rail * $mesh_pitch / 2}] $core_top]
      foreach y [dict get $pin_heights $net_name] {
        set nearest 1e9
        foreach centre $lines {
          set nearest [expr {min($nearest, abs($centre - $y))}]
        }
        set climb [expr {$climb + max(0.0, $nearest - $mesh_width / 2)}]
      }
    }
    if {$climb < $least - 1e-9} {
      set least $climb
      set m8_first $first
    }
  }

  puts [format "M9: first VDD strap at x = %.2f um, %d straps of each rail under its pads, %s" $m9_first $most \
    [format "centre lines %.3f um or more inside" $best_margin]]
  puts [format "M8: first VDD strap at y = %.2f um, %s, %d pins" $m8_first \
    [format "%.3f um of M7 from a slice pin to its rail's strap on average" [expr {$least / $pins}]] $pins]
  # pdngen would add a VDD strap past the last pair, overhanging the core, so the pairs are counted.
  foreach {layer first edge last} [list M8 $m8_first $core_y $core_top M9 $m9_first $core_x $core_right] {
    set pairs [llength [strap_centres [expr {$first + $mesh_pitch / 2}] $last]]
    add_pdn_stripe -grid core -layer $layer -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
      -offset [format %.3f [expr {$first - $edge}]] -number_of_straps $pairs
  }
}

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
