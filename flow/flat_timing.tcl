set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set name ${mode}_$corner
file mkdir $reports
set faults {}

# inputs
# A missing file ends the run here: without a netlist the slices would be black boxes, and without a SPEF the
# check would time unextracted wires.
set inputs [concat $::env(FLAT_LIBS) [list $::env(FLAT_SLICE_NETLIST) $::env(FLAT_TOP_NETLIST) \
  $::env(FLAT_SLICE_SPEF) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)]]
set missing {}
foreach path $inputs {
  if {![file isfile $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  puts "FAIL  flat timing $name: missing [join $missing {, }]"
  exit 1
}

# design, linked with the hierarchy so that each slice keeps its instance path
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier tms_top

set slices [lsort [lmap cell [get_cells -filter {ref_name == tms_slice}] {get_full_name $cell}]]
if {[llength $slices] != 8} {
  lappend faults "expected eight tms_slice instances, found [llength $slices]"
}

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# Drivers of nets that nothing reads (unused input bits, spare adder outputs, buffers that repair left open)
# carry no parasitics in an extracted SPEF, so only drivers with a load count as unannotated.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> driver]} {
    continue
  }
  set object [get_pins -quiet $driver]
  if {![llength $object]} {
    set object [get_ports -quiet $driver]
  }
  if {![llength $object]} {
    lappend faults "unannotated driver $driver is not in the design"
    continue
  }
  set net [get_nets -quiet -of_objects $object]
  if {![llength $net]} {
    continue
  }
  set loaded 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input" || [get_property $pin is_hierarchical]} {
      set loaded 1
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      set loaded 1
    }
  }
  if {$loaded} {
    lappend unannotated $driver
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  lappend faults "the annotation report could not be read"
}
if {[llength $unannotated]} {
  lappend faults "[llength $unannotated] loaded nets without parasitics, e.g. [lrange $unannotated 0 4]"
}

# constraints
# The layout's setting that frees scan_en is dropped, so that the constraints read as they do at sign-off.
unset -nocomplain ::env(LAYOUT_FLOW)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The slices' SRAMs have a typical view only. The top's constraints see each slice as one block and leave
# them out, so the 10% derate of the slice's constraints is added here.
set srams [get_lib_cells -quiet {*/fakeram7_256x32 */fakeregfile_128x64}]
if {[llength $srams] != 2} {
  lappend faults "expected the two SRAM views, found [llength $srams]"
}
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 1 > $reports/$name.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins} -digits 1 >> $reports/$name.rpt
if {$setup_wns < 0} {
  lappend faults [format "setup slack %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
}
if {$hold_wns < 0} {
  lappend faults [format "hold slack %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
}

# clock arrival at the registers of each level
proc clock_pin {pin} {
  if {[get_property $pin is_register_clock]} {
    return $pin
  }
  set instance [get_cells -quiet -of_objects $pin]
  if {![llength $instance]} {
    return {}
  }
  return [lindex [get_pins -quiet -of_objects $instance -filter {is_register_clock == 1}] 0]
}

set arrivals {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  set full [get_full_name $pin]
  set group top
  if {[regexp {^(u_slice\d+)/} $full -> slice]} {
    set group $slice
  }
  dict lappend arrivals $group [get_property $pin arrival_max_rise]
}

set table [open $reports/$name.tsv w]
puts $table [format "slack\tsetup\t%.2f\t%.2f" $setup_wns $setup_tns]
puts $table [format "slack\thold\t%.2f\t%.2f" $hold_wns $hold_tns]
puts $table "unannotated\t[llength $unannotated]"
dict for {group times} $arrivals {
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  puts $table [format "arrival\t%s\t%d\t%.2f\t%.2f\t%.2f" $group [llength $times] \
    [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

# skew on the paths across each slice edge, launch against capture clock pin
# Paths that end at a register are held to the skew budget. Paths that end at a clock gate's enable are
# listed apart with their slack, because a gate stands ahead of its registers in the tree by design.
foreach slice $slices {
  set worst {register 0.0 gate 0.0}
  set worst_path {register none gate none}
  set count {register 0 gate 0}
  set gate_slack 1e9
  foreach delay {max min} {
    foreach end [find_timing_paths -through [get_pins $slice/*] -path_delay $delay -group_path_count 1000000 \
                   -endpoint_path_count 1] {
      set launch [clock_pin [get_property $end startpoint]]
      set capture [get_property $end endpoint_clock_pin]
      if {![llength $launch] || $capture eq "" || [get_property $end startpoint_clock] eq ""} {
        continue
      }
      set kind [expr {[get_property $capture is_register_clock] ? "register" : "gate"}]
      dict incr count $kind
      set skew [expr {abs([get_property $capture arrival_max_rise] - [get_property $launch arrival_max_rise])}]
      if {$skew > [dict get $worst $kind]} {
        dict set worst $kind $skew
        dict set worst_path $kind "[get_full_name $launch] to [get_full_name $capture]"
      }
      if {$kind eq "gate"} {
        set gate_slack [expr {min($gate_slack, [get_property $end slack])}]
      }
    }
  }
  puts $table [format "edge_skew\t%s\t%d\t%.2f\t%s" $slice [dict get $count register] [dict get $worst register] \
    [dict get $worst_path register]]
  puts $table [format "gate_skew\t%s\t%d\t%.2f\t%.2f\t%s" $slice [dict get $count gate] [dict get $worst gate] \
    $gate_slack [dict get $worst_path gate]]
}
close $table

puts [format "flat timing %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), %d loaded nets unannotated" \
  $name $setup_wns $setup_tns $hold_wns $hold_tns [llength $unannotated]]
if {[llength $faults]} {
  foreach fault $faults {
    puts "FAIL  flat timing $name: $fault"
  }
  exit 1
}
puts "ok    flat timing $name"
