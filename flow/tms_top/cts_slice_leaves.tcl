# slice clock leaves
# The tree builder gives each slice's clock pin a leaf buffer of its own and may place it at the pin, at the end
# of a long wire from its branch buffer. The tree's estimate holds that wire too short and its slew too sharp, so
# the routed tree reached those slices later than the others. Such a leaf is moved to the middle of the wire
# and given the largest buffer of the tree, and the repair below legalizes it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
set longest [expr {$::env(SLICE_CLOCK_LEAF_WIRE_UM) * $dbu}]

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fake* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set leaf NULL
    set sinks 0
    foreach net_pin [[$iterm getNet] getITerms] {
      if {[$net_pin isOutputSignal]} {
        set leaf [$net_pin getInst]
      } else {
        incr sinks
      }
    }
    if {$leaf eq "NULL" || $sinks != 1 || ![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    set branch NULL
    foreach net_pin [[[input_of $leaf] getNet] getITerms] {
      if {[$net_pin isOutputSignal]} {
        set branch [$net_pin getInst]
      }
    }
    if {$branch eq "NULL"} {
      continue
    }
    lassign [centre $branch] branch_x branch_y
    lassign [centre $leaf] leaf_x leaf_y
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {abs($branch_x - $leaf_x) + abs($branch_y - $leaf_y) <= $longest} {
      continue
    }
    if {[$leaf getMaster] ne $leaf_master} {
      $leaf swapMaster $leaf_master
    }
    set box [$leaf getBBox]
    set x [expr {($branch_x + $pin_x) / 2 - ([$box xMax] - [$box xMin]) / 2}]
    set y [expr {($branch_y + $pin_y) / 2 - ([$box yMax] - [$box yMin]) / 2}]
    $leaf setLocation [expr {int($x)}] [expr {int($y)}]
    $leaf setPlacementStatus PLACED
    puts [format "slice clock: %s of %s moved to (%.3f, %.3f), midway from %s" [$leaf getName] [$inst getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$branch getName]]
    incr moved
  }
}
puts "slice clock leaves moved: $moved"

source [file join [file dirname [info script]] .. cts_repair.tcl]
