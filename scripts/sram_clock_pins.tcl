# SRAM clock pins of a routed level: slew and arrival at the slow corner, and the buffer that drives each
foreach lib $::env(QUERY_LIBS) {
  read_liberty $lib
}
read_db $::env(QUERY_DB)
read_spef $::env(QUERY_SPEF)
set ::clock_tree_built 1
read_sdc $::env(QUERY_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    foreach net_pin [[$iterm getNet] getITerms] {
      if {[$net_pin isOutputSignal]} {
        set driver [$net_pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "no driver on the clock pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set box [$driver getBBox]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y))
      / double($dbu)}]
    puts [format "%s slew %.1f ps, arrival %.1f ps, %s (%s) at (%.3f, %.3f) um, %.1f um from the pin" \
      [get_full_name $pin] [get_property $pin slew_max_rise] [get_property $pin arrival_max_rise] [$driver getName] \
      [[$driver getMaster] getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $distance]
  }
}
