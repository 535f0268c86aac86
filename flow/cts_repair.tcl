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

# one buffer for each SRAM, beside its clock pins, fed from the net above the nearest leaf buffer
set sram_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry pin root
  dict lappend sram_pins [[$pin getInst] getName] $entry
}
dict for {name entries} $sram_pins {
  lassign [lindex $entries 0] pin root
  lassign [$pin getAvgXY] found x y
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
    error "no leaf buffer of $root for $name"
  }
  set leaf [$best getInst]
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
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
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
