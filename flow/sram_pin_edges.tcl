# no M5 over the SRAM pins
# The SRAM pins are small M4 squares at the macro's edge, with the macro's M4 supply straps 24 nm inside them.
# Where an M5 track runs over a pin, the router drops a via onto it, and the via's M4 pad reaches the supply
# strap. A thin M5 obstruction along each pin edge makes the router leave every pin on M4, away from the macro.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set outside [expr {round(0.030 * $dbu)}]
set inside [expr {round(0.050 * $dbu)}]
set edges 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set edge [$box xMax]
    odb::dbObstruction_create $block $m5 [expr {$edge - $inside}] [$box yMin] [expr {$edge + $outside}] [$box yMax]
  } else {
    set edge [$box xMin]
    odb::dbObstruction_create $block $m5 [expr {$edge - $outside}] [$box yMin] [expr {$edge + $inside}] [$box yMax]
  }
  incr edges
}
puts "sram pin edges kept free of M5: $edges"
