# Views of the routed slice. Each corner runs in a session of its own, because with several corners loaded
# every view takes the slow clock-to-output.
set view $::env(VIEW_KIND)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)

  # M6 bands
  # The abstract closes all of M6, the chip's bands too. Its M6 obstruction is cut into the strips between
  # the bands, so that the top finds the bands as the gaps, as it will in the routed block's view.
  set die [$block getDieArea]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
  if {![llength $bands]} {
    error "the slice has no M6 bands"
  }
  set strips {}
  set from [$die yMin]
  foreach band [concat [lsort -integer -index 0 $bands] [list [list [$die yMax] [$die yMax]]]] {
    lassign $band bottom top
    if {$bottom > $from} {
      lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $dbu}] \
        [expr {double($from) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double($bottom) / $dbu}]]
    }
    set from [expr {max($from, $top)}]
  }

  set file [open $::env(VIEW_OUT)]
  set lef [read $file]
  close $file
  set full [format "     RECT  0 0 %s %s ;" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  set obs_start [string first "\n  OBS\n" $lef]
  set m6_start [string first "\n    LAYER M6 ;\n$full\n" $lef $obs_start]
  if {$obs_start < 0 || $m6_start < 0} {
    error "no M6 obstruction over the whole slice in $::env(VIEW_OUT)"
  }
  set cut_from [expr {$m6_start + [string length "\n    LAYER M6 ;\n"]}]
  set lef [string replace $lef $cut_from [expr {$cut_from + [string length $full] - 1}] [join $strips \n]]
  set file [open $::env(VIEW_OUT) w]
  puts -nonewline $file $lef
  close $file
  puts "abstract: [llength $bands] M6 bands left open"
  exit
}

# The constraints come without set_driving_cell, which would add the port driver to every arc. The clock
# is propagated through the built tree, so the view carries the slice's insertion delay, which the top's
# tree balances against.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation
set_clock_latency -source 0 [all_clocks]

# clock arrival at the port registers
# The top's paths end at the registers behind the slice's ports, which sit on ungated branches of the tree,
# while the model's insertion delay spans every register, the gated ones and those beside the SRAMs too. The
# top balances against that insertion delay, so both its bounds are moved to the port registers' mean.
proc register_clock_pin {pin} {
  set instance [get_cells -quiet -of_objects $pin]
  if {![llength $instance]} {
    return {}
  }
  return [get_pins -quiet -of_objects $instance -filter {is_register_clock == 1}]
}

proc arrival_span {pins} {
  set times {}
  foreach pin [lsort -unique $pins] {
    lappend times [get_property $pin arrival_max_rise]
  }
  if {![llength $times]} {
    error "no register clock pins to measure"
  }
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times] \
    [expr {$sum / [llength $times]}]]
}

set port_clock_pins {}
set inputs [delete_from_list [all_inputs] [get_ports {core_clk scan_en scan_in*}]]
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_clock_pins {*}[register_clock_pin [get_property $path endpoint]]
}
set outputs [delete_from_list [all_outputs] [get_ports scan_out*]]
foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_clock_pins {*}[register_clock_pin [get_property $path startpoint]]
}
lassign [arrival_span $port_clock_pins] port_min port_max port_count port_mean
lassign [arrival_span [all_registers -clock_pins]] all_min all_max all_count
puts [format "clock arrival: %d port registers %.1f to %.1f ps (mean %.1f), %d registers %.1f to %.1f ps" \
  $port_count $port_min $port_max $port_mean $all_count $all_min $all_max]

write_timing_model -library_name tms_slice_$view -cell_name tms_slice $::env(VIEW_OUT)

# insertion delay of the port registers
set file [open $::env(VIEW_OUT)]
set lines [split [read $file] \n]
close $file
set shift {}
set moved 0
set result {}
foreach line $lines {
  if {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> kind]} {
    set shift [expr {$port_mean - ($kind eq "min" ? $all_min : $all_max)}]
  } elseif {$shift ne {} && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    set values {}
    foreach number [split $numbers ,] {
      lappend values [format %.2f [expr {$number + $shift}]]
    }
    set line "$head[join $values ,]$tail"
    incr moved
  } elseif {[regexp {^\s*\}\s*$} $line] && $shift ne {} && $moved % 2 == 0 && $moved > 0} {
    set shift {}
  }
  lappend result $line
}
if {$moved != 4} {
  error "expected four insertion delay tables in $::env(VIEW_OUT), moved $moved"
}
set file [open $::env(VIEW_OUT) w]
puts -nonewline $file [join $result \n]
close $file
