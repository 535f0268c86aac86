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

# slices, west to east: u_slice0 to 3 above the spine, u_slice4 to 7 below it
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tms_slice"} {
    lappend slices $inst
  }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
if {[llength $slices] != 8} {
  error "expected eight tms_slice instances, found [llength $slices]"
}
set slice_width [[[lindex $slices 0] getMaster] getWidth]
set slice_height [[[lindex $slices 0] getMaster] getHeight]

# grid
# Slice origins sit where sites and M5 tracks meet in x (0.432 um on ASAP7), so that every slice pin, on M5,
# lies on a track of the top, and on rows in y. Channels hold no cells, so the slices stand a halo apart.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row [$site getHeight]
set m5_pitch [[[$db getTech] findLayer M5] getPitch]
set x_grid [$site getWidth]
while {$x_grid % $m5_pitch} {
  incr x_grid [$site getWidth]
}
set margin_x [expr {3 * $x_grid}]
set margin_y [expr {4 * $row}]
set halo [expr {round(2.0 * $dbu)}]
set slice_pitch [snap_up [expr {$slice_width + $halo}] $x_grid]

# ports of the spine's two ends
# Each list runs from the south end of its edge to the north end. core_clk sits near the middle of the west
# edge, between the core domain's ports and the bus domain's. Each slice's scan chains end at the nearer end
# of the spine: slices 0, 1, 4 and 5 (bits 0 to 7 and 16 to 23) and the top's own chains (32 to 39) at the
# west, slices 2, 3, 6 and 7 at the east.
set west_pins {
  enq_desc* enq_valid enq_ready core_rst_n scan_en
  {scan_in\[1[6-9]\]} {scan_in\[2[0-3]\]} {scan_in\[[0-7]\]} {scan_in\[3[2-9]\]}
  core_clk
  {scan_out\[1[6-9]\]} {scan_out\[2[0-3]\]} {scan_out\[[0-7]\]} {scan_out\[3[2-9]\]}
  bus_clk bus_rst_n
  ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready
  ahb_hreadyout ahb_hresp ahb_hrdata*
}
set east_pins {
  {scan_in\[2[4-9]\]} {scan_in\[3[01]\]} {scan_out\[2[4-9]\]} {scan_out\[3[01]\]}
  fetch_rsp_data* fetch_rsp_valid fetch_rsp_ready fetch_req_addr* fetch_req_valid fetch_req_ready
  credit_strobe*
  deq_valid deq_ready deq_desc*
  {scan_in\[[89]\]} {scan_in\[1[0-5]\]} {scan_out\[[89]\]} {scan_out\[1[0-5]\]}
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

set west [port_names $west_pins]
set east [port_names $east_pins]
set ordered [lsort [concat $west $east]]
set all [lsort [port_names *]]
if {$ordered ne $all} {
  error "the pin order and the ports differ: [llength $ordered] named, [llength $all] ports"
}

if {![llength [$block getRows]]} {
  # spine height
  # Three needs, of which the largest sets the height between the two slice rows:
  #   cells: the top's cells, flops at the area of their scan twins, at 50% of the spine's rows, which lose
  #          the 2 um halo at each slice edge;
  #   buses: the busiest cut across the spine, east of the third slice column, where the credit, dequeue and
  #          fetch buses of the western columns run side by side towards the east end; the routed top of the
  #          first release crossed it with 1,009 horizontal wires, which must fill at most 60% of the M2, M4
  #          and free M6 tracks that a micron of spine holds (design plan, section Spine height);
  #   pins:  the longer end's ports at every other M4 track (0.096 um), clear of the halos.
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[regsub {^DFF([HL])QN(x[0-9]+)} [$master getName] {SDF\1\2} twin]} {
      set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core_width [expr {3 * $slice_pitch + $slice_width}]
  set cell_need [expr {$cell_area / 0.5 / [microns $core_width] + 2 * [microns $halo]}]
  set cut_wires 1009
  set tracks_per_micron [expr {0.5 / 0.036 + 1 / 0.048 + 2.0 / 3 * 0.77 / 0.064}]
  set bus_need [expr {$cut_wires / 0.6 / $tracks_per_micron}]
  set pin_need [expr {max([llength $west], [llength $east]) * 0.096 + 2 * [microns $halo]}]
  set spine [snap_up [expr {round(max($cell_need, $bus_need, $pin_need) * $dbu)}] [expr {2 * $row}]]
  puts [format "spine: cells %.0f um2 need %.1f um, %d wires at the busiest cut need %.1f um, %d pins need %.1f um: %.2f um" \
    $cell_area $cell_need $cut_wires $bus_need [expr {max([llength $west], [llength $east])}] \
    $pin_need [microns $spine]]

  # die
  set width [expr {2 * $margin_x + $core_width}]
  set height [expr {2 * $margin_y + 2 * $slice_height + $spine}]
  puts [format "die: %.3f x %.3f um, slices every %.3f um, channels %.3f um" [microns $width] [microns $height] \
    [microns $slice_pitch] [microns [expr {$slice_pitch - $slice_width}]]]
  set ::env(DIE_AREA) "0 0 [microns $width] [microns $height]"
  set ::env(CORE_AREA) "[microns $margin_x] [microns $margin_y] [microns [expr {$width - $margin_x}]] \
    [microns [expr {$height - $margin_y}]]"
  return
}

set die [$block getDieArea]
set core [$block getCoreArea]
set lower_y [$core yMin]
set upper_y [expr {[$core yMax] - $slice_height}]
set spine_bottom [expr {$lower_y + $slice_height}]
set spine_top $upper_y

# slices
# The lower row is mirrored about x, so that its pins, on the slice's south edge, face the spine too.
set index 0
foreach slice $slices {
  set x [expr {[$core xMin] + $index % 4 * $slice_pitch}]
  if {$index < 4} {
    place_macro -macro_name [$slice getName] -location [list [microns $x] [microns $upper_y]] -orientation R0 -exact
  } else {
    place_macro -macro_name [$slice getName] -location [list [microns $x] [microns $lower_y]] -orientation MX -exact
  }
  $slice setPlacementStatus FIRM
  incr index
}

# rows in the spine only
# The slices cover the rest of the core, and their channels hold no cells.
foreach core_row [$block getRows] {
  set box [$core_row getBBox]
  if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
    odb::dbRow_destroy $core_row
  }
}

# spine pins
# M4 tracks lie at 0.012 um + n * 0.048 um. Each end's ports are spread evenly over the spine, clear of the
# halos, at every other track or wider.
proc place_column {names x from to} {
  set pitch [expr {max(96, ($to - $from) / [llength $names] / 48 * 48)}]
  set y [expr {$from + ($to - $from - $pitch * ([llength $names] - 1)) / 2}]
  set y [expr {$y / 48 * 48 + 12}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list [microns $x] [microns $y]] -pin_size {0.192 0.024}
    incr y $pitch
  }
}

set pin_half [expr {round(0.096 * $dbu)}]
place_column $west [expr {[$die xMin] + $pin_half}] [expr {$spine_bottom + $halo}] [expr {$spine_top - $halo}]
place_column $east [expr {[$die xMax] - $pin_half}] [expr {$spine_bottom + $halo}] [expr {$spine_top - $halo}]

# M6 bands
# A third of the M6 tracks stays free for the chip's buses. Over each slice row the bands are the slice's own,
# found as the gaps in its M6 obstruction and mirrored with the lower row; they run on across the channels
# and margins. The spine keeps its own third in bands spread over its height, as many as the slice's period
# fits. Every band covers whole M6 tracks, which lie at 0.016 um + n * 0.064 um.
set m6 [[$db getTech] findLayer M6]
set covered {}
foreach obstruction [[[lindex $slices 0] getMaster] getObstructions] {
  if {[[$obstruction getTechLayer] getName] eq "M6"} {
    lappend covered [list [$obstruction yMin] [$obstruction yMax]]
  }
}
set slice_bands {}
set from 0
foreach strip [concat [lsort -integer -index 0 $covered] [list [list $slice_height $slice_height]]] {
  lassign $strip bottom top
  if {$bottom > $from} {
    lappend slice_bands [list $from $bottom]
  }
  set from [expr {max($from, $top)}]
}
if {![llength $slice_bands]} {
  error "the slice's abstract leaves no M6 band open"
}

set bands {}
foreach band $slice_bands {
  lassign $band bottom top
  lappend bands [list [expr {$upper_y + $bottom}] [expr {$upper_y + $top}]]
  lappend bands [list [expr {$lower_y + $slice_height - $top}] [expr {$lower_y + $slice_height - $bottom}]]
}
set spine_height [expr {$spine_top - $spine_bottom}]
set spine_bands [expr {max(1, round(double($spine_height) * [llength $slice_bands] / $slice_height))}]
set spine_tracks [expr {int(ceil(double($spine_height) / $spine_bands / 3 / 64))}]
for {set band 0} {$band < $spine_bands} {incr band} {
  set centre [expr {$spine_bottom + (2 * $band + 1) * $spine_height / (2 * $spine_bands)}]
  set bottom [expr {$centre - $spine_tracks * 32}]
  lappend bands [list $bottom [expr {$bottom + $spine_tracks * 64}]]
}

set free 0
foreach band $bands {
  lassign $band bottom top
  set bottom [expr {[snap_down [expr {$bottom + 16}] 64] - 16}]
  set top [expr {[snap_up [expr {$top + 16}] 64] - 16}]
  odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] $top
  incr free [expr {($top - $bottom) / 64}]
}
puts [format "M6 bands: %d, %d of %d tracks free" [llength $bands] $free [expr {[$die dy] / 64}]]
