# The flow sources this twice: before the die exists, to size it, and again once rows and tracks are made.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_down {value grid} {
  return [expr {$value / $grid * $grid}]
}

proc snap_up {value grid} {
  return [expr {($value + $grid - 1) / $grid * $grid}]
}

if {![llength [$block getRows]]} {
  # die size
  # Flops count at the area of their scan twins, which replace them before the first placement.
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regsub {^DFF([HL])QN(x[0-9]+)} [$master getName] {SDF\1\2} twin]} {
      set master [$db findMaster $twin]
      set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
  set core_target [expr {($cell_area + $macro_area) / 0.54}]

  # A 3:2 die grows in steps of two rows by fifteen sites (0.81 by 0.54 um), with one row pair (0.54 um)
  # around the core, which holds no cells.
  set margin 0.54
  set steps [expr {int(ceil(sqrt($core_target / (0.81 * 0.54))))}]
  while {(0.81 * $steps - 2 * $margin) * (0.54 * $steps - 2 * $margin) < $core_target} {
    incr steps
  }
  set width [expr {0.81 * $steps}]
  set height [expr {0.54 * $steps}]
  set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
  puts [format "die sizing: cells %.1f um2 (scan twins counted), macros %.1f um2, core %.1f um2 at %.1f%%" \
    $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  puts [format "die sizing: die %.3f x %.3f um" $width $height]
  set ::env(DIE_AREA) "0 0 $width $height"
  set ::env(CORE_AREA) "$margin $margin [expr {$width - $margin}] [expr {$height - $margin}]"
  return
}

set die [$block getDieArea]
set core [$block getCoreArea]
set halo [expr {round(2.0 * $dbu)}]
set channel [snap_up [expr {round(10.0 * $dbu)}] 54]

# macro row
# Each pair faces its pins (M4, on the left edge at R0) into a shared channel: the left macro is mirrored.
# Macro origins sit on multiples of 2.16 um, where rows (0.27 um) and M4 tracks (0.048 um) meet.
proc macro_pair {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 2} {
    error "expected two $master instances matching $pattern, found [llength $found]"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set pairs [list \
  west [macro_pair fakeram7_256x32 *] \
  middle [macro_pair fakeregfile_128x64 *flow*] \
  east [macro_pair fakeregfile_128x64 *queue*]]

foreach {place pair} $pairs {
  lassign $pair left right
  set macro_width [[$left getMaster] getWidth]
  set macro_height [[$left getMaster] getHeight]
  set pair_width [expr {2 * $macro_width + $channel}]
  switch $place {
    west {set left_x [$core xMin]}
    middle {set left_x [snap_down [expr {([$core xMin] + [$core xMax] - $pair_width) / 2}] 54]}
    east {set left_x [snap_down [expr {[$core xMax] - $pair_width}] 54]}
  }
  set right_x [snap_up [expr {$left_x + $macro_width + $channel}] 54]
  set y [snap_down [expr {[$core yMax] - $macro_height}] 2160]
  place_macro -macro_name [$left getName] -location [list [microns $left_x] [microns $y]] -orientation MY -exact
  place_macro -macro_name [$right getName] -location [list [microns $right_x] [microns $y]] -orientation R0 -exact
  foreach inst $pair {
    $inst setPlacementStatus FIRM
  }

  # halos, and a channel kept half free for the pins' wires
  foreach inst $pair {
    set box [$inst getBBox]
    create_blockage -region [list \
      [microns [expr {max([$box xMin] - $halo, [$core xMin])}]] [microns [expr {[$box yMin] - $halo}]] \
      [microns [expr {min([$box xMax] + $halo, [$core xMax])}]] [microns [$core yMax]]]
  }
  # The channel's row ends hold end caps, which the detailed placer refuses under any blockage, so the
  # blockage stops half a micron short of them.
  set inset [expr {$halo + round(0.5 * $dbu)}]
  create_blockage -max_density 50 -region [list \
    [microns [expr {[[$left getBBox] xMax] + $inset}]] [microns $y] \
    [microns [expr {[[$right getBBox] xMin] - $inset}]] [microns [$core yMax]]]
}

# no cells behind the macros
# Between two pairs the macros turn their backs to each other. A cell there could reach its SRAM's pins only
# over a macro, on the M5 and M6 tracks that the pins themselves need, so the strip is blocked and its rows are
# taken out after the end caps go in.
foreach {west_pair east_pair} [list [dict get $pairs west] [dict get $pairs middle] \
                                    [dict get $pairs middle] [dict get $pairs east]] {
  set back_west [[[lindex $west_pair 1] getBBox] xMax]
  set back_east [[[lindex $east_pair 0] getBBox] xMin]
  set bottom [expr {max([[[lindex $west_pair 1] getBBox] yMin], [[[lindex $east_pair 0] getBBox] yMin]) - $halo}]
  set bottom [expr {[$core yMin] + [snap_up [expr {$bottom - [$core yMin]}] 270]}]
  create_blockage -region [list [microns [expr {$back_west + $halo}]] [microns $bottom] \
    [microns [expr {$back_east - $halo}]] [microns [$core yMax]]]
}

# spine pins
# Every signal pin is on the south edge, west to east in the order of the spine, with core_clk in the middle.
set west_pins {
  scan_en scan_in* scan_out* core_rst_n
  cfg_valid cfg_kind* cfg_index* cfg_data*
  busy active_length* shadow_length* untracked_count* link_error_count*
  tick_valid tick_pos* tick_swap slot_hold
  enq_valid enq_flow* enq_addr* enq_length* enq_ready
}
set east_pins {
  port_ready* pick_valid pick_port*
  deq_valid deq_ready deq_flow* deq_addr* deq_length* deq_fetch_follows
  fetch_req_valid fetch_req_ready fetch_req_addr*
  fetch_rsp_valid fetch_rsp_ready fetch_rsp_data*
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
        lappend bits [$bterm getName]
      }
    }
    if {![llength $bits]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# M5 tracks lie at 0.012 um + n * 0.048 um
proc place_row {names from to} {
  set pitch [expr {max(192, ($to - $from) / [llength $names] / 48 * 48)}]
  set x [expr {$from + ($to - $from - $pitch * ([llength $names] - 1)) / 2}]
  set x [expr {$x / 48 * 48 + 12}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list [microns $x] 0.096] -pin_size {0.024 0.192}
    incr x $pitch
  }
}

set middle [expr {([$die xMin] + [$die xMax]) / 2 / 48 * 48 + 12}]
set gap [expr {round(2.0 * $dbu)}]
set west [port_names $west_pins]
set east [port_names $east_pins]
set ordered [lsort [concat $west $east core_clk]]
set all [lsort [port_names *]]
if {$ordered ne $all} {
  error "the pin order and the ports differ: [llength $ordered] named, [llength $all] ports"
}
place_pin -pin_name core_clk -layer M5 -location [list [microns $middle] 0.096] -pin_size {0.024 0.192}
place_row $west [expr {[$core xMin] + $gap}] [expr {$middle - $gap}]
place_row $east [expr {$middle + $gap}] [expr {[$core xMax] - $gap}]

# M6 bands
# A third of the M6 tracks stays free for the chip's buses, in four bands spread evenly over the height.
set m6 [[$db getTech] findLayer M6]
set period [expr {[$die dy] / 4}]
# Each band is rounded up to whole tracks, so that the four hold at least a third of them.
set all_tracks [expr {([$die dy] - 16 - 1) / 64 + 1}]
set tracks [expr {int(ceil($all_tracks / 12.0))}]
for {set band 0} {$band < 4} {incr band} {
  set centre [expr {[$die yMin] + $band * $period + $period / 2}]
  set first [expr {($centre - 16) / 64 - $tracks / 2}]
  set bottom [expr {16 + $first * 64 - 32}]
  odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] [expr {$bottom + $tracks * 64}]
}
