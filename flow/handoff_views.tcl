set view $::env(VIEW_KIND)
set level $::env(VIEW_LEVEL)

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
  # the bands, which the floorplan leaves as routing obstructions across the whole die.
  set die [$block getDieArea]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
  if {![llength $bands]} {
    error "$level has no M6 bands"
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
    error "no M6 obstruction over the whole of $level in $::env(VIEW_OUT)"
  }
  set cut_from [expr {$m6_start + [string length "\n    LAYER M6 ;\n"]}]
  set lef [string replace $lef $cut_from [expr {$cut_from + [string length $full] - 1}] [join $strips \n]]
  set file [open $::env(VIEW_OUT) w]
  puts -nonewline $file $lef
  close $file
  puts "abstract: [llength $bands] M6 bands left open in [llength $strips] strips"
  exit
}

# timing view
# The functional constraints hold scan_en low. That case is lifted here, so that the view keeps the scan arcs
# for shift mode as the slice's view does. The chip's own constraints then set the mode.
read_spef $::env(VIEW_SPEF)
source [file join [file dirname [info script]] annotation.tcl]
set unannotated [loaded_unannotated]
if {[llength $unannotated]} {
  error "[llength $unannotated] loaded nets without parasitics, e.g. [lrange $unannotated 0 4]"
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$view -cell_name $level $::env(VIEW_OUT)
