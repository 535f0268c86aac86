# M4 pads on the SRAM supply pins
# pdngen draws each via onto an SRAM supply pin with an M4 pad as high as the pin, 0.096 um, an even multiple
# of the M4 width that rule M4.W.3 refuses. The SRAMs' layout is empty, so at the top each pad stands alone.
# Each such via is replaced by one with the same cut and M5 shape and an M4 pad of 0.072 um, three widths,
# which lies inside the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pad_half [expr {round(0.036 * $dbu)}]

set replaced {}
foreach via [$block getVias] {
  if {![string match via4_5_*_96_1_1_* [$via getName]]} {
    continue
  }
  set new [odb::dbVia_create $block "[$via getName]_pad72"]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getName] eq "M4"} {
      odb::dbBox_create $new $layer [$box xMin] [expr {-$pad_half}] [$box xMax] $pad_half
    } else {
      odb::dbBox_create $new $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  dict set replaced [$via getName] $new
}
if {![dict size $replaced]} {
  error "no via onto an SRAM supply pin with a 0.096 um M4 pad"
}

set count 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set moves {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
        continue
      }
      set name [[$sbox getBlockVia] getName]
      if {[dict exists $replaced $name]} {
        set box [$sbox getBox]
        lappend moves [list $sbox [dict get $replaced $name] \
          [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$sbox getWireShapeType]]
      }
    }
    foreach move $moves {
      lassign $move sbox via x y shape
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $via $x $y $shape
      incr count
    }
  }
}
puts "vias onto SRAM supply pins with a 0.072 um M4 pad: $count"
