# Source points of the bumps for the IR runs: on every M9 strap of the bump's rail under its pad, every 5 um
# along the strap's centre line.
source [file join [file dirname [info script]] bump_grid.tcl]

read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# M9 straps of each rail
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no $net_name net"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

lassign [bump_grid] columns rows x0 y0
set half [expr {round($bump_pad / 2 * $dbu)}]
set step [expr {round(5.0 * $dbu)}]
set points {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set rail [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {round(($x0 + $column * $bump_pitch) * $dbu)}]
    set y [expr {round(($y0 + $row * $bump_pitch) * $dbu)}]
    set found 0
    foreach strap [dict get $straps $rail] {
      lassign $strap left bottom right top
      set centre [expr {($left + $right) / 2}]
      if {$centre < $x - $half || $centre > $x + $half} {
        continue
      }
      for {set point [expr {$y - $half}]} {$point <= $y + $half} {incr point $step} {
        if {$point >= $bottom && $point <= $top} {
          dict lappend points $rail [format {["M9", %.3f, %.3f]} [expr {double($centre) / $dbu}] \
            [expr {double($point) / $dbu}]]
          incr found
        }
      }
    }
    if {!$found} {
      error [format "the %s bump at %.1f, %.1f um has no M9 strap of its rail under its pad" $rail \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    dict incr bumps $rail
  }
}

set file [open $::env(BUMP_OUT) w]
puts $file "# Bump source points of tms_top, written by flow/tms_top/bumps.tcl from the grid of [file tail $::env(BUMP_DB)]."
puts $file [format "# %d by %d bumps at a %.0f um pitch, pads %.0f um wide." $columns $rows $bump_pitch $bump_pad]
puts $file {[power]}
foreach rail {VDD VSS} {
  puts $file "sources.$rail = \["
  puts $file "  [join [dict get $points $rail] ",\n  "],"
  puts $file "\]"
}
close $file

foreach rail {VDD VSS} {
  puts [format "bumps: %s %d bumps, %d source points" $rail [dict get $bumps $rail] [llength [dict get $points $rail]]]
}
