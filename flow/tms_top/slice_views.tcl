# Trial views of the placed slice, for the top's placement only. Each corner runs in a session of its own,
# because with several corners loaded every view takes the slow clock-to-output.
set view $::env(VIEW_KIND)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
  exit
}

# the constraints come without set_driving_cell, which would add the port driver to every arc
read_sdc $::env(VIEW_SDC)
source $::env(VIEW_RC)
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tms_slice_$view -cell_name tms_slice $::env(VIEW_OUT)
