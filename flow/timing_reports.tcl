set level $::env(TIMING_LEVEL)
set mode $::env(TIMING_MODE)
set corner [string toupper $::env(TIMING_CORNER)]
set out $::env(TIMING_OUT)

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)

# parasitics, one corner a session
read_spef $::env(TIMING_SPEF)
source [file join [file dirname [info script]] annotation.tcl]
set unannotated [loaded_unannotated]
if {[llength $unannotated]} {
  error "[llength $unannotated] loaded nets without parasitics, e.g. [lrange $unannotated 0 4]"
}

# constraints as sign-off reads them, with the built tree
unset -nocomplain ::env(LAYOUT_FLOW)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set setup_failing [sta::endpoint_violation_count max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set hold_failing [sta::endpoint_violation_count min]
foreach slack [list $setup_wns $hold_wns] {
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "no constrained path in $level $mode $corner"
  }
}

set report [open $out w]
puts $report "$level, $mode mode, $corner corner, routed database with its extracted parasitics"
puts $report "constraints [file tail $::env(TIMING_SDC)], every loaded net annotated"
puts $report ""
set line "%-6s worst slack %8.1f ps  TNS %9.1f ps  %d failing endpoints"
puts $report [format $line setup $setup_wns $setup_tns $setup_failing]
puts $report [format $line hold $hold_wns $hold_tns $hold_failing]
puts $report ""
puts $report "=== setup"
close $report

# worst paths of each group
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap input_pins fanout} \
  -digits 1 >> $out
set report [open $out a]
puts $report "=== hold"
close $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap input_pins fanout} \
  -digits 1 >> $out

puts [format "timing %s %s %s: setup %.1f ps, hold %.1f ps" $level $mode $corner $setup_wns $hold_wns]
