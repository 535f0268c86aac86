# The 1 GHz grade's hook after the grid: the vias onto the SRAM supply pins, then these straps.
source [file join [file dirname [info script]] sram_pin_vias.tcl]

# straps at the SRAM clock pins
# Each SRAM's clock buffer stands at the end of the channel row that holds the SRAM's clock pins. There the
# rails end at the halo and reach an M5 strap on one side only, so the buffer's whole current climbs one
# single-cut via stack. Over that row end a short VSS and a short VDD strap each take the via stack of the
# nearest full strap of their net at the row's rail, and run to the nearest M6 pin of their net, which they
# join with that strap's via. Stacks on the other rails would hem in the pins of the cells below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_half [expr {round(0.108 * $dbu)}]
set strap_space [expr {round(0.072 * $dbu)}]
set pair_step [expr {2 * $strap_half + $strap_space}]
set end_reach [expr {round(2.5 * $dbu)}]
set M5 [[$block getTech] findLayer M5]

# supply shapes of a net on a layer as {x_min y_min x_max y_max}
proc supply_shapes {block net_name layer_name} {
  set shapes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer_name} {
        lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $shapes
}

set made 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "no clock pin on [$inst getName]"
  }
  set pin_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set pin_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  # the row that holds the pins, and its end beside them
  set row {}
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {$pin_y < [$box yMin] || $pin_y >= [$box yMax]} {
      continue
    }
    foreach row_end [list [$box xMin] [$box xMax]] {
      if {abs($row_end - $pin_x) <= $end_reach} {
        set row $candidate
        set end $row_end
        set inward [expr {$row_end == [$box xMin] ? 1 : -1}]
      }
    }
  }
  if {$row eq {}} {
    error "no row ends within 2.5 um of the clock pins of [$inst getName]"
  }
  set row_box [$row getBBox]

  # The pair stands flush with the row end, VSS outermost, moved inward where another strap stands too close.
  set outer [expr {$end + $inward * $strap_half}]
  set span_min [expr {min($outer, $outer + $inward * $pair_step) - $strap_half}]
  set span_max [expr {max($outer, $outer + $inward * $pair_step) + $strap_half}]
  set shift 0
  foreach net_name {VSS VDD} {
    foreach shape [supply_shapes $block $net_name M5] {
      lassign $shape x_min y_min x_max y_max
      if {$y_min > [$row_box yMax] + $end_reach || $y_max < [$row_box yMin] - $end_reach} {
        continue
      }
      if {$inward > 0 && $x_min < $span_max + $shift + $strap_space && $x_max > $span_min + $shift - $strap_space} {
        set shift [expr {max($shift, $x_max + $strap_space - $span_min)}]
      } elseif {$inward < 0 && $x_min < $span_max - $shift + $strap_space
                && $x_max > $span_min - $shift - $strap_space} {
        set shift [expr {max($shift, $span_max + $strap_space - $x_min)}]
      }
    }
  }
  if {$shift > $end_reach} {
    error "no room for the clock pin straps beside [$inst getName]"
  }
  set center [expr {$outer + $inward * $shift}]

  foreach net_name {VSS VDD} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]

    # the row's rail of this net, and the nearest M6 pin of the net
    set rail_y {}
    foreach shape [supply_shapes $block $net_name M2] {
      lassign $shape x_min y_min x_max y_max
      set y [expr {($y_min + $y_max) / 2}]
      if {($y == [$row_box yMin] || $y == [$row_box yMax]) && $x_min <= $center && $x_max >= $center} {
        set rail_y $y
      }
    }
    set pin {}
    foreach shape [supply_shapes $block $net_name M6] {
      lassign $shape x_min y_min x_max y_max
      if {$x_min <= $center && $x_max >= $center
          && ($pin eq {} || abs(($y_min + $y_max) / 2 - $rail_y) < abs(([lindex $pin 1] + [lindex $pin 3]) / 2 - $rail_y))} {
        set pin $shape
      }
    }
    if {$rail_y eq {} || $pin eq {}} {
      error "no $net_name rail or M6 pin at the clock pin strap beside [$inst getName]"
    }
    lassign $pin pin_left pin_bottom pin_right pin_top

    # vias of the nearest full strap of the net inside the row: its stack at the rail and its via onto the pin
    set model {}
    foreach shape [supply_shapes $block $net_name M5] {
      lassign $shape x_min y_min x_max y_max
      set x [expr {($x_min + $x_max) / 2}]
      if {($x - $center) * $inward > 0 && $y_min <= $rail_y && $y_max >= $rail_y
          && $y_min <= $pin_bottom && $y_max >= $pin_top && $x_min >= [$row_box xMin] && $x_max <= [$row_box xMax]
          && ($model eq {} || abs($x - $center) < abs($model - $center))} {
        set model $x
      }
    }
    if {$model eq {}} {
      error "no full $net_name strap in the row beside [$inst getName]"
    }
    # The grid fills the notch between the M3 pads of a stack's two vias with an M3 patch, copied too.
    set copies {}
    set patches {}
    foreach sbox [$swire getWires] {
      if {abs(([$sbox xMin] + [$sbox xMax]) / 2 - $model) > 1} {
        continue
      }
      if {![$sbox isVia]} {
        if {[$sbox getWireShapeType] eq "DRCFILL" && [$sbox yMin] <= $rail_y && [$sbox yMax] >= $rail_y} {
          lappend patches [list [$sbox getTechLayer] [expr {[$sbox xMin] - $model + $center}] [$sbox yMin] \
            [expr {[$sbox xMax] - $model + $center}] [$sbox yMax]]
        }
        continue
      }
      set at_rail [expr {[$sbox yMin] <= $rail_y && [$sbox yMax] >= $rail_y}]
      set on_pin [expr {[$sbox yMin] == $pin_bottom && [$sbox yMax] == $pin_top}]
      if {!$at_rail && !$on_pin} {
        continue
      }
      lassign [$sbox getViaXY] via_x via_y
      set via [expr {[$sbox getBlockVia] eq "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
      lappend copies [list $via [expr {$via_x - $model + $center}] $via_y [$sbox yMin] [$sbox yMax] $on_pin]
    }
    if {[llength [lsearch -all -index 5 $copies 1]] != 1 || [llength [lsearch -all -index 5 $copies 0]] < 3} {
      error "the $net_name strap at [expr {$model / double($dbu)}] um has no via stack at the rail or no via onto\
        the pin beside [$inst getName]"
    }
    set strap_bottom [tcl::mathfunc::min {*}[lmap copy $copies {lindex $copy 3}]]
    set strap_top [tcl::mathfunc::max {*}[lmap copy $copies {lindex $copy 4}]]
    foreach copy $copies {
      lassign $copy via x y
      odb::dbSBox_create $swire $via $x $y STRIPE
    }
    foreach patch $patches {
      odb::dbSBox_create $swire {*}$patch DRCFILL
    }
    odb::dbSBox_create $swire $M5 [expr {$center - $strap_half}] $strap_bottom [expr {$center + $strap_half}] \
      $strap_top STRIPE
    puts [format "clock pin strap: %s %s at x %.3f um, y %.3f to %.3f um, %d vias and %d patches copied from\
      the strap at %.3f um" [$inst getName] $net_name [expr {$center / double($dbu)}] \
      [expr {$strap_bottom / double($dbu)}] [expr {$strap_top / double($dbu)}] [llength $copies] [llength $patches] \
      [expr {$model / double($dbu)}]]
    set center [expr {$center + $inward * $pair_step}]
    incr made
  }
}
if {!$made} {
  error "no SRAM clock pins found"
}
