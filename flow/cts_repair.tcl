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

# SRAM clock buffer placement
# first_pin, the default, sets each buffer at its SRAM's first clock pin for the detailed placer. row_end fixes
# it (FIRM) at the end of the channel row that holds the pins, beside the row's end cap, where the grid gives
# the rails a short VSS and VDD strap pair (the grid's clock pin straps). The buffer's rails then reach M5
# on both sides, which this script checks.
set sram_buffer_placement first_pin
if {[info exists ::env(SRAM_CLOCK_BUFFER_PLACE)] && $::env(SRAM_CLOCK_BUFFER_PLACE) ne ""} {
  set sram_buffer_placement $::env(SRAM_CLOCK_BUFFER_PLACE)
}
if {$sram_buffer_placement ni {first_pin row_end}} {
  error "SRAM_CLOCK_BUFFER_PLACE is first_pin or row_end, not $sram_buffer_placement"
}

# M5 strap centres of a net that cross a row
proc row_straps {block net_name box} {
  set xs {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "STRIPE" || [[$sbox getTechLayer] getName] ne "M5"} {
        continue
      }
      if {[$sbox yMin] <= [$box yMin] && [$sbox yMax] >= [$box yMax]} {
        lappend xs [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      }
    }
  }
  return $xs
}

# the site at the end of the row that holds (x, y) and ends nearest x, clear of the row's end cap
proc row_end_site {block master x y} {
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    foreach row_end [list [$box xMin] [$box xMax]] {
      if {![llength $best] || abs($row_end - $x) < [lindex $best 0]} {
        set best [list [expr {abs($row_end - $x)}] $row $row_end]
      }
    }
  }
  if {![llength $best]} {
    error "no row at the clock pins ($x, $y)"
  }
  lassign $best distance row row_end
  set box [$row getBBox]
  set cap 0
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
        && [$cell yMin] == [$box yMin] && ([$cell xMin] == $row_end || [$cell xMax] == $row_end)} {
      set cap [$cell getDX]
    }
  }
  if {$row_end == [$box xMin]} {
    return [list $row [expr {$row_end + $cap}]]
  }
  return [list $row [expr {$row_end - $cap - [$master getWidth]}]]
}

# A placement blockage under a fixed buffer fails the placement check, so the blockage is cut around the
# buffer: it is made again as the pieces of its area outside the buffer, with its density.
proc open_blockage {block box} {
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    lassign [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] left bottom right top
    if {$right <= [$box xMin] || $left >= [$box xMax] || $top <= [$box yMin] || $bottom >= [$box yMax]} {
      continue
    }
    set pieces [list \
      [list $left $bottom $right [$box yMin]] \
      [list $left [$box yMax] $right $top] \
      [list $left [$box yMin] [$box xMin] [$box yMax]] \
      [list [$box xMax] [$box yMin] $right [$box yMax]]]
    set density [$blockage getMaxDensity]
    set soft [$blockage isSoft]
    odb::dbBlockage_destroy $blockage
    foreach piece $pieces {
      lassign $piece x_min y_min x_max y_max
      set x_min [expr {max($x_min, $left)}]
      set x_max [expr {min($x_max, $right)}]
      set y_min [expr {max($y_min, $bottom)}]
      set y_max [expr {min($y_max, $top)}]
      if {$x_max > $x_min && $y_max > $y_min} {
        set new [odb::dbBlockage_create $block $x_min $y_min $x_max $y_max]
        $new setMaxDensity $density
        if {$soft} {
          $new setSoft
        }
      }
    }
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
  set leaf [nearest_leaf $block $root $x $y]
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
  if {$sram_buffer_placement eq "row_end"} {
    set pin_x 0.0
    set pin_y 0.0
    foreach entry $entries {
      lassign [[lindex $entry 0] getAvgXY] found entry_x entry_y
      set pin_x [expr {$pin_x + double($entry_x) / [llength $entries]}]
      set pin_y [expr {$pin_y + double($entry_y) / [llength $entries]}]
    }
    lassign [row_end_site $block [$leaf getMaster] $pin_x $pin_y] row cell_x
    $buffer setOrient [$row getOrient]
    $buffer setLocation $cell_x [[$row getBBox] yMin]
    $buffer setPlacementStatus FIRM
    set box [$buffer getBBox]
    open_blockage $block $box
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach net_name {VSS VDD} {
      set west 0
      set east 0
      foreach strap [row_straps $block $net_name [$row getBBox]] {
        if {$strap <= $middle} {
          incr west
        } else {
          incr east
        }
      }
      if {!$west || !$east} {
        error "the $net_name rail of $buffer_name in row [$row getName] reaches no M5 strap on one side"
      }
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "sram clock: %s fixed in row %s at (%.3f, %.3f), clock pins at (%.3f, %.3f)" $buffer_name \
      [$row getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {$pin_x / $dbu}] [expr {$pin_y / $dbu}]]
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
