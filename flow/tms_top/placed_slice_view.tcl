# Timing view of the placed slice, one corner a session. The clock is ideal and the wires are estimated from
# placement, so the view has no insertion delay and serves only the top's checks before the slice is routed.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
source $::env(VIEW_RC)

read_sdc $::env(VIEW_SDC)
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tms_slice_$::env(VIEW_KIND) -cell_name tms_slice $::env(VIEW_OUT)
