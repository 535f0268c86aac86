source [file join [file dirname [info script]] .. flow tms_top bump_grid.tcl]

read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# vias of the old mesh, kept by layer pair and size
# Every crossing of the new mesh has the size of one of the old ones, so the same arrays are placed again.
set vias [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
        set via [$box getBlockVia]
        set pair "[[$via getBottomLayer] getName]/[[$via getTopLayer] getName]"
        dict set vias "$pair [$box getDX] [$box getDY]" $via
      }
    }
  }
}

# old M8 and M9 straps, their vias and the M9 pins
set removed [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getTopLayer] getName] ni {M8 M9}} {
          continue
        }
        set kind "[[$via getBottomLayer] getName]/[[$via getTopLayer] getName]"
      } else {
        set kind [[$box getTechLayer] getName]
        if {$kind ni {M8 M9}} {
          continue
        }
      }
      dict incr removed "$net_name $kind"
      odb::dbSBox_destroy $box
    }
  }
  foreach pin [[$block findBTerm $net_name] getBPins] {
    odb::dbBPin_destroy $pin
  }
}
dict for {key count} $removed {
  puts "removed $key: $count"
}

# M7 straps of each rail, which stay as they are
set m7_straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7 && [$box getWireShapeType] eq "STRIPE"} {
        dict lappend m7_straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# mesh geometry
# Straps are 2 um wide, the widest M8 and M9 take, and stand at least 1 um apart, as the wide-metal rule asks,
# so that at most two thirds of a layer is metal. An offset places a strap's centre line.
lassign [bump_grid] columns rows bump_x bump_y
set width 2.0

# centre lines from OFFSET, every PITCH, of the straps that lie between FIRST and LAST
proc centres {offset pitch first last} {
  global width
  set lines {}
  set step [expr {int(ceil(($first + $width / 2 - $offset) / $pitch))}]
  for {set centre [expr {$offset + $step * $pitch}]} {$centre + $width / 2 <= $last + 1e-9} \
    {set centre [expr {$centre + $pitch}]} {
    lappend lines $centre
  }
  return $lines
}

set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# M9 straps run the core's height
# Pairs take the densest pitch the rule allows, 6 um, which does not divide the bump pitch, so a 20 um pad
# covers three or four straps of its rail. The offset, in steps of 10 nm, is the one that puts the most
# straps under the pads of the rail that gets fewer and, of those, keeps the centre lines furthest inside
# the pads' edges.
set m9_pitch [expr {2 * ($width + 1.0)}]

# straps of the poorer rail under its pads, and the least distance of a centre line inside a pad's edge
proc under_pads {offset} {
  global m9_pitch columns rows bump_x bump_pitch bump_pad core_left core_right
  set fewest 1e9
  set margin 1e9
  foreach {rail half} {0 0.0 1 0.5} {
    set count 0
    set lines [centres [expr {$offset + $half * $m9_pitch}] $m9_pitch $core_left $core_right]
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
  return [list $fewest $margin]
}

set m9_offset 0.0
set most -1
set best_margin -1
for {set step 0} {$step < round($m9_pitch * 100)} {incr step} {
  lassign [under_pads [expr {$step / 100.0}]] count margin
  if {$count > $most || ($count == $most && $margin > $best_margin + 1e-9)} {
    set most $count
    set best_margin $margin
    set m9_offset [expr {$step / 100.0}]
  }
}
puts [format "M9 offset %.2f um: %d straps of each rail under its pads, every centre line %.3f um or more inside the pad" \
  $m9_offset $most $best_margin]

set m9_straps {VDD {} VSS {}}
foreach {net_name half} {VDD 0.0 VSS 0.5} {
  foreach x [centres [expr {$m9_offset + $half * $m9_pitch}] $m9_pitch $core_left $core_right] {
    dict lappend m9_straps $net_name [list [um [expr {$x - $width / 2}]] [$core yMin] [um [expr {$x + $width / 2}]] [$core yMax]]
  }
}

# M8 straps
# Each slice's current enters the top on its M6 pins, and climbs the M7 straps from each pin to the nearest M8
# strap of its rail, over up to half an M8 pitch of thin M7. So M8 takes the densest pitch the rule allows,
# 6 um a pair, and its offset is the one, in steps of 10 nm, that brings the slices' pins nearest to a strap
# of their rail, on average over all pins. Every M7 strap of its rail crosses an M8 strap, which runs from the
# first M7 or M9 strap of its rail to the last.
set m8_pitch [expr {2 * ($width + 1.0)}]
set pin_heights {VDD {} VSS {}}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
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
if {[llength [dict get $pin_heights VDD]] == 0 || [llength [dict get $pin_heights VSS]] == 0} {
  error "no M6 supply pins on the slices"
}

# each rail's span: where every M7 strap of the rail runs, and from its first strap to its last
set spans {}
foreach net_name {VDD VSS} {
  set lowest [$core yMin]
  set highest [$core yMax]
  set left [$core xMax]
  set right [$core xMin]
  foreach strap [concat [dict get $m7_straps $net_name] [dict get $m9_straps $net_name]] {
    lassign $strap x0 y0 x1 y1
    set left [expr {min($left, $x0)}]
    set right [expr {max($right, $x1)}]
  }
  foreach strap [dict get $m7_straps $net_name] {
    lassign $strap x0 y0 x1 y1
    set lowest [expr {max($lowest, $y0)}]
    set highest [expr {min($highest, $y1)}]
  }
  dict set spans $net_name [list [expr {max($left, [$core xMin])}] [expr {$lowest / double($dbu)}] \
    [expr {min($right, [$core xMax])}] [expr {$highest / double($dbu)}]]
}

# M7 from each pin to the nearest M8 strap edge of its rail, summed over the pins of both rails
proc climb {offset} {
  global m8_pitch width pin_heights spans
  set total 0.0
  foreach {net_name half} {VDD 0.0 VSS 0.5} {
    lassign [dict get $spans $net_name] left lowest right highest
    set lines [centres [expr {$offset + $half * $m8_pitch}] $m8_pitch $lowest $highest]
    foreach y [dict get $pin_heights $net_name] {
      set nearest 1e9
      foreach centre $lines {
        set nearest [expr {min($nearest, abs($centre - $y))}]
      }
      set total [expr {$total + max(0.0, $nearest - $width / 2)}]
    }
  }
  return $total
}

set best_offset 0.0
set best_climb 1e9
for {set step 0} {$step < round($m8_pitch * 100)} {incr step} {
  set offset [expr {$step / 100.0}]
  set total [climb $offset]
  if {$total < $best_climb - 1e-9} {
    set best_climb $total
    set best_offset $offset
  }
}
set pins [expr {[llength [dict get $pin_heights VDD]] + [llength [dict get $pin_heights VSS]]}]
puts [format "M8 offset %.2f um: a slice pin lies %.3f um from an M8 strap of its rail on average, over %d pins" \
  $best_offset [expr {$best_climb / $pins}] $pins]

set m8_straps {VDD {} VSS {}}
foreach {net_name half} {VDD 0.0 VSS 0.5} {
  lassign [dict get $spans $net_name] left lowest right highest
  foreach y [centres [expr {$best_offset + $half * $m8_pitch}] $m8_pitch $lowest $highest] {
    dict lappend m8_straps $net_name [list $left [um [expr {$y - $width / 2}]] $right [um [expr {$y + $width / 2}]]]
  }
}

# neighbours on each layer, of either rail, at least 1 um apart
foreach {layer index} {M8 1 M9 0} {
  set edges {}
  foreach net_name {VDD VSS} {
    foreach strap [dict get [set [string tolower $layer]_straps] $net_name] {
      lappend edges [list [lindex $strap $index] [lindex $strap [expr {$index + 2}]]]
    }
  }
  set edges [lsort -integer -index 0 $edges]
  for {set i 1} {$i < [llength $edges]} {incr i} {
    set gap [expr {[lindex $edges $i 0] - [lindex $edges [expr {$i - 1}] 1]}]
    if {$gap < [um 1.0]} {
      error "$layer straps [expr {double($gap) / $dbu}] um apart"
    }
  }
}

# straps, vias where each M8 strap crosses the M7 and M9 straps of its rail, and the M9 straps as pins
proc crossing {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

proc place_via {swire pair box} {
  global vias
  lassign $box x0 y0 x1 y1
  set key "$pair [expr {$x1 - $x0}] [expr {$y1 - $y0}]"
  if {![dict exists $vias $key]} {
    error "no via array for a $key crossing at $x0 $y0"
  }
  odb::dbSBox_create $swire [dict get $vias $key] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set bterm [$block findBTerm $net_name]
  set placed {M7/M8 0 M8/M9 0}
  foreach strap [dict get $m9_straps $net_name] {
    odb::dbSBox_create $swire $m9 {*}$strap STRIPE
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $m9 {*}$strap
    $pin setPlacementStatus FIRM
  }
  foreach strap [dict get $m8_straps $net_name] {
    odb::dbSBox_create $swire $m8 {*}$strap STRIPE
    foreach {pair others} [list M7/M8 [dict get $m7_straps $net_name] M8/M9 [dict get $m9_straps $net_name]] {
      foreach other $others {
        set box [crossing $strap $other]
        if {[lindex $box 2] > [lindex $box 0] && [lindex $box 3] > [lindex $box 1]} {
          place_via $swire $pair $box
          dict incr placed $pair
        }
      }
    }
  }
  puts [format "%s: %d M8 straps, %d M9 straps, %d M7/M8 and %d M8/M9 via arrays" $net_name \
    [llength [dict get $m8_straps $net_name]] [llength [dict get $m9_straps $net_name]] \
    [dict get $placed M7/M8] [dict get $placed M8/M9]]
}

write_db $::env(ECO_DB_OUT)
