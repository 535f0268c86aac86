# SRAM clock pins onto the register tree
# Each SRAM gets a buffer of its own, a copy of the nearest leaf buffer among those that the tree built below
# its old net and that reach that net through buffers alone, so that no SRAM lands behind a clock gate. The copy
# shares that leaf buffer's input, so the SRAM is clocked at the flops' depth.
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc buffered_from {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq $root} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return 0
    }
    set net $input
  }
  return 0
}

proc has_register_sink {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isCore]} {
      return 1
    }
  }
  return 0
}

proc nearest_leaf {block root x y} {
  set best NULL
  set best_distance 0
  foreach net [$block getNets] {
    if {![has_register_sink $net] || ![buffered_from $net $root]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no leaf buffer of $root near ($x, $y)"
  }
  return [$best getInst]
}

# rail segments for SRAM clock buffers
# An SRAM clock buffer draws as much current as ten flops or more. Set at its pins, it is legalized into the
# strip that the channel's blockage leaves at the row end beside its SRAM, where the rail reaches an M5 strap
# on one side only, and both buffers of a facing pair can land on one rail there. SRAM_CLOCK_BUFFER_PLACE=spread
# fixes each buffer in a rail segment between VDD and VSS straps that no other SRAM clock buffer touches.
# first_pin, the default, leaves it at its SRAM's first clock pin for the detailed placer.
set sram_buffer_placement first_pin
if {[info exists ::env(SRAM_CLOCK_BUFFER_PLACE)] && $::env(SRAM_CLOCK_BUFFER_PLACE) ne ""} {
  set sram_buffer_placement $::env(SRAM_CLOCK_BUFFER_PLACE)
}
if {$sram_buffer_placement ni {first_pin spread}} {
  error "SRAM_CLOCK_BUFFER_PLACE is first_pin or spread, not $sram_buffer_placement"
}

proc m5_straps {block net_name} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "STRIPE" || [[$sbox getTechLayer] getName] ne "M5"} {
        continue
      }
      lappend straps [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [$sbox yMin] [$sbox yMax]]
    }
  }
  if {![llength $straps]} {
    error "no M5 straps on $net_name"
  }
  return $straps
}

# straps of a net that cross the whole row, sorted by x
proc row_straps {straps box} {
  set xs {}
  foreach strap $straps {
    lassign $strap x bottom top
    if {$x > [$box xMin] && $x < [$box xMax] && $bottom <= [$box yMin] && $top >= [$box yMax]} {
      lappend xs $x
    }
  }
  return [lsort -integer -unique $xs]
}

proc overlaps_fixed {fixed x_min y_min x_max y_max} {
  foreach box $fixed {
    lassign $box left bottom right top
    if {$x_min < $right && $x_max > $left && $y_min < $top && $y_max > $bottom} {
      return 1
    }
  }
  return 0
}

# pairs of neighbouring straps
proc segments {xs} {
  set pairs {}
  for {set index 1} {$index < [llength $xs]} {incr index} {
    lappend pairs [lindex $xs [expr {$index - 1}]] [lindex $xs $index]
  }
  return $pairs
}

# the free site nearest the middle of a segment, or empty
proc free_site {row fixed left right width} {
  set box [$row getBBox]
  set left [expr {max($left, [$box xMin])}]
  set right [expr {min($right, [$box xMax])}]
  set origin [lindex [$row getOrigin] 0]
  set site [$row getSpacing]
  set middle [expr {$origin + round(double(($left + $right - $width) / 2 - $origin) / $site) * $site}]
  for {set step 0} {$step * $site <= $right - $left} {incr step} {
    foreach cell_x [list [expr {$middle - $step * $site}] [expr {$middle + $step * $site}]] {
      if {$cell_x >= $left && $cell_x + $width <= $right
          && ![overlaps_fixed $fixed $cell_x [$box yMin] [expr {$cell_x + $width}] [$box yMax]]} {
        return $cell_x
      }
    }
  }
  return ""
}

# the free site nearest the pins in a rail segment that no SRAM clock buffer has yet
proc rail_slot {block master x y} {
  set width [$master getWidth]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set fixed {}
    foreach cell $::fixed_boxes {
      if {[lindex $cell 1] < [$box yMax] && [lindex $cell 3] > [$box yMin]} {
        lappend fixed $cell
      }
    }
    foreach {vss_left vss_right} [segments [row_straps $::rail_straps(VSS) $box]] {
      foreach {vdd_left vdd_right} [segments [row_straps $::rail_straps(VDD) $box]] {
        set left [expr {max($vss_left, $vdd_left)}]
        set right [expr {min($vss_right, $vdd_right)}]
        if {$right - $left < $width} {
          continue
        }
        set keys {}
        set taken 0
        foreach rail [list [$box yMin] [$box yMax]] {
          foreach key [list "VSS $rail $vss_left" "VDD $rail $vdd_left"] {
            lappend keys $key
            if {[dict exists $::rail_segments_taken $key]} {
              set taken 1
            }
          }
        }
        if {$taken} {
          continue
        }
        set cell_x [free_site $row $fixed $left $right $width]
        if {$cell_x eq ""} {
          continue
        }
        set distance [expr {abs($cell_x + $width / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $row $cell_x $keys]
        }
      }
    }
  }
  if {![llength $best]} {
    error "no free rail segment between M5 straps for an SRAM clock buffer near ($x, $y)"
  }
  return [lrange $best 1 end]
}

if {$sram_buffer_placement eq "spread"} {
  foreach net_name {VSS VDD} {
    set ::rail_straps($net_name) [m5_straps $block $net_name]
  }
  set ::rail_segments_taken {}
  set ::fixed_boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      set box [$inst getBBox]
      lappend ::fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # The detailed placer keeps every cell out of the channels' partial blockages too, so all blockages count.
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# one buffer for each SRAM, beside its clock pins, fed from the net above the nearest leaf buffer
set sram_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry pin root
  dict lappend sram_pins [[$pin getInst] getName] $entry
}
dict for {name entries} $sram_pins {
  lassign [lindex $entries 0] pin root
  lassign [$pin getAvgXY] found x y
  if {$sram_buffer_placement eq "spread"} {
    set x 0.0
    set y 0.0
    foreach entry $entries {
      lassign [[lindex $entry 0] getAvgXY] found pin_x pin_y
      set x [expr {$x + double($pin_x) / [llength $entries]}]
      set y [expr {$y + double($pin_y) / [llength $entries]}]
    }
  }
  set leaf [nearest_leaf $block $root $x $y]
  if {$sram_buffer_placement eq "spread"} {
    # The slot can lie far from the pins, so the leaf nearest the slot feeds it: the long wire is then the
    # buffer's own output, not a branch of the net above the leaves.
    lassign [rail_slot $block [$leaf getMaster] $x $y] row slot_x keys
    set leaf [nearest_leaf $block $root [expr {$slot_x + [[$leaf getMaster] getWidth] / 2}] [[$row getBBox] yMin]]
    lassign [rail_slot $block [$leaf getMaster] $x $y] row slot_x keys
  }
  set feed NULL
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      set feed [$iterm getNet]
    }
  }
  set buffer_name "sram_clock_buffer_[llength [$block getInsts]]"
  set buffer [odb::dbInst_create $block [$leaf getMaster] $buffer_name]
  set net [odb::dbNet_create $block "${buffer_name}_out"]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $feed
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  if {$sram_buffer_placement eq "spread"} {
    $buffer setOrient [$row getOrient]
    $buffer setLocation $slot_x [[$row getBBox] yMin]
    $buffer setPlacementStatus FIRM
    foreach key $keys {
      dict set ::rail_segments_taken $key $buffer_name
    }
    set box [$buffer getBBox]
    lappend ::fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set dbu [$block getDbUnitsPerMicron]
    puts [format "sram clock: %s fixed in row %s at (%.3f, %.3f), clock pins at (%.3f, %.3f)" $buffer_name \
      [$row getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {$x / $dbu}] [expr {$y / $dbu}]]
  } else {
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
  }
  puts [format "sram clock: %s by %s (%s) from %s" $name $buffer_name [[$leaf getMaster] getName] [$feed getName]]
}

# shared SRAM inputs
# A net that reaches several pins of one SRAM (a write mask from one field enable) is wired by the router as
# a strap down the pin edge, which the pins' own vias then crowd. Each such pin gets a buffer of its own
# beside it.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [string match fake* [$master getName]] && [$iterm isInputSignal]} {
      dict lappend pins [[$iterm getInst] getName] $iterm
    }
  }
  dict for {name shared} $pins {
    if {[llength $shared] < 2} {
      continue
    }
    foreach iterm $shared {
      set buffer_name "sram_pin_buffer_$split"
      set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
      set pin_net [odb::dbNet_create $block "${buffer_name}_out"]
      $iterm disconnect
      $iterm connect $pin_net
      foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin isInputSignal]} {
          $buffer_pin connect $net
        } elseif {[$buffer_pin isOutputSignal]} {
          $buffer_pin connect $pin_net
        }
      }
      lassign [$iterm getAvgXY] found x y
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      incr split
    }
  }
}
global_connect
puts "sram pins given buffers of their own: $split"

# constraints again, now with the built tree
# Port budgets count from the mean clock arrival, which the constraints read once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
