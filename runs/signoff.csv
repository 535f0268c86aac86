name,figure,value
tms_slice,bench_deq_mpps,850.3
tms_slice,bench_slot_to_deq_cycles,10
tms_slice,cell_area_um2,1821.55
tms_slice,core_area_um2,6124.77
tms_slice,die_area_um2,6298.56
tms_slice,excepted_endpoints,0
tms_slice,exceptions,1
tms_slice,hold_slack_ns,0.012205
tms_slice,period_ns,1.176
tms_slice,power_mw,48.1403
tms_slice,setup_slack_ns,0.136511
tms_slice,synth_cells,9304
tms_slice,timed_endpoints,12465
tms_slice,wire_length_um,87345.8
tms_slice_1ghz,bench_deq_mpps,1000
tms_slice_1ghz,bench_slot_to_deq_cycles,10
tms_slice_1ghz,cell_area_um2,1804.9
tms_slice_1ghz,core_area_um2,6124.77
tms_slice_1ghz,die_area_um2,6298.56
tms_slice_1ghz,excepted_endpoints,0
tms_slice_1ghz,exceptions,1
tms_slice_1ghz,hold_slack_ns,0.01346
tms_slice_1ghz,period_ns,1
tms_slice_1ghz,power_mw,56.3719
tms_slice_1ghz,setup_slack_ns,0.061721
tms_slice_1ghz,synth_cells,9179
tms_slice_1ghz,timed_endpoints,12465
tms_slice_1ghz,wire_length_um,84900.1
tms_top,bench_deq_mpps,850.3
tms_top,bench_slot_to_deq_cycles,10
tms_top,cell_area_um2,5135.13
tms_top,core_area_um2,13874.3
tms_top,die_area_um2,68107.7
tms_top,excepted_endpoints,408
tms_top,exceptions,17
tms_top,hold_slack_ns,0.012133
tms_top,max_delays_ns,1.176
tms_top,period_ns,1.176
tms_top,power_mw,391.786
tms_top,setup_slack_ns,0.193304
tms_top,synth_cells,20810
tms_top,timed_endpoints,40057
tms_top,wire_length_um,348649
tms_top-eco,bench_deq_mpps,850.3
tms_top-eco,bench_slot_to_deq_cycles,10
tms_top-eco,cell_area_um2,5135.13
tms_top-eco,core_area_um2,13874.3
tms_top-eco,die_area_um2,68107.7
tms_top-eco,excepted_endpoints,408
tms_top-eco,exceptions,17
tms_top-eco,hold_slack_ns,0.012056
tms_top-eco,max_delays_ns,1.176
tms_top-eco,period_ns,1.176
tms_top-eco,power_mw,391.784
tms_top-eco,setup_slack_ns,0.193228
tms_top-eco,synth_cells,20810
tms_top-eco,timed_endpoints,40057
tms_top-eco,wire_length_um,348649
tms_top_1ghz,bench_deq_mpps,1000
tms_top_1ghz,bench_slot_to_deq_cycles,10
tms_top_1ghz,cell_area_um2,5036.56
tms_top_1ghz,core_area_um2,13874.3
tms_top_1ghz,die_area_um2,68107.7
tms_top_1ghz,excepted_endpoints,408
tms_top_1ghz,exceptions,17
tms_top_1ghz,hold_slack_ns,0.003738
tms_top_1ghz,max_delays_ns,1
tms_top_1ghz,period_ns,1
tms_top_1ghz,power_mw,459.141
tms_top_1ghz,setup_slack_ns,0.073597
tms_top_1ghz,synth_cells,20920
tms_top_1ghz,timed_endpoints,40057
tms_top_1ghz,wire_length_um,349886
