name,figure,value
tms_slice,bench_deq_mpps,850.3
tms_slice,bench_slot_to_deq_cycles,10
tms_slice,cell_area_um2,1716.4
tms_slice,core_area_um2,5953.31
tms_slice,die_area_um2,6298.56
tms_slice,excepted_endpoints,0
tms_slice,exceptions,1
tms_slice,hold_slack_ns,0.010614
tms_slice,period_ns,1.176
tms_slice,power_mw,47.8631
tms_slice,setup_slack_ns,0.124167
tms_slice,synth_cells,8909
tms_slice,timed_endpoints,11479
tms_slice,wire_length_um,86604.6
