foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
source $::env(CHECK_RC)
set block [ord::get_db_block]
set mode $::env(CHECK_MODE)
set reports $::env(CHECK_REPORTS)
file mkdir $reports
set faults {}

# constraints that match nothing
# Each query of the constraints that comes back empty is a fault, and so is any warning while they are read.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_registers}
foreach query $queries {
  rename $query ::checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
tee -variable sdc_output [list read_sdc $::env(CHECK_SDC)]
foreach query $queries {
  rename $query {}
  rename ::checked_$query $query
}
foreach query $unmatched {
  lappend faults "constraint matches nothing: $query"
}
foreach line [split $sdc_output \n] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend faults "constraints: $line"
  }
}

# unconstrained endpoints and other gaps in the constraints
tee -variable setup_output [list check_setup -verbose]
# The slice views keep their scan arcs for shift mode, so in func mode the timer warns that scan_en is tied
# at the slices' pins (STA-3793). That warning, naming those pins alone, is expected.
foreach line [split $setup_output \n] {
  if {[regexp {STA-3793\].*unseen here: (.*)\.$} $line -> pins]
      && [llength [lsearch -all -inline -not -regexp [split [string map {", " ,} $pins] ,] {^u_slice[0-7]/scan_en$}]] == 0} {
    continue
  }
  if {[string trim $line] ne ""} {
    lappend faults "check_setup: $line"
  }
}

# macros: placed, inside the core, on the manufacturing grid, apart from each other
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend faults "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$inst getName] leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend faults "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other getName] > [$inst getName]
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# supplies: every supply pin on a supply net, and each supply net one connected grid
# The cells are not yet legal, so the grid is checked as at the floorplan, and each cell by its pins.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -floorplanning -net [$net getName]} message]} {
    lappend faults "supply net [$net getName]: $message"
  }
}

# timing at SS on placement wires
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout input_pins} -digits 1 \
  > $reports/placed_timing_$mode.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/placed_timing_$mode.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# worst setup slack through the ports of each interface
foreach prefix {enq_ deq_ fetch_ credit_ ahb_ scan_} {
  set ports [get_ports -quiet ${prefix}*]
  if {[llength $ports]} {
    set path [lindex [find_timing_paths -through $ports -path_delay max] 0]
    if {$path ne ""} {
      puts [format "port slack %s* %.1f" $prefix [get_property $path slack]]
    }
  }
}

# views for the picture and for equivalence, which compares functional mode only
if {$mode eq "func"} {
  write_def $reports/placed.def
  write_verilog $reports/placed.v
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
  write_verilog $reports/placed_functional.v
}

if {[llength $faults]} {
  puts [join $faults \n]
  puts "[llength $faults] faults in the placed $mode checks"
  exit 1
}
puts "placed $mode checks: clean"
