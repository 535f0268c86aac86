# bump array
# Bumps stand on a 50 um grid centred on the die, as many as fit with their pads inside it, VDD and VSS in a
# checkerboard (VDD at the south-west corner). The pad is taken as 20 um wide, inside the 25 um at most that
# the IR analysis may assume.
set bump_pitch 50.0
set bump_pad 20.0

proc bump_grid {} {
  global bump_pitch bump_pad
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set columns [expr {int(floor(($width - $bump_pad) / $bump_pitch)) + 1}]
  set rows [expr {int(floor(($height - $bump_pad) / $bump_pitch)) + 1}]
  set x0 [expr {[$die xMin] / double($dbu) + ($width - ($columns - 1) * $bump_pitch) / 2}]
  set y0 [expr {[$die yMin] / double($dbu) + ($height - ($rows - 1) * $bump_pitch) / 2}]
  return [list $columns $rows $x0 $y0]
}
