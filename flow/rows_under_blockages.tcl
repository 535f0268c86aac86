# rows under hard blockages
# A row segment that lies wholly under a hard placement blockage can hold no cell, but tap insertion has given it
# end caps, which the detailed placer then rejects. Such segments go, with their caps.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    continue
  }
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    # rows are cut on the site grid, so a segment may stand out of its blockage by part of a micron
    set slack [$block getDbUnitsPerMicron]
    if {[$box xMin] < [$area xMin] - $slack || [$box xMax] > [$area xMax] + $slack || [$box yMin] < [$area yMin]
        || [$box yMax] > [$area yMax]} {
      continue
    }
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] == [$box yMin]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "rows under hard blockages removed: $removed"
