name,figure,value
tms_slice,hold_slack_ns,0.010614
tms_slice,period_ns,1.176
tms_slice,power_mw,47.8631
tms_slice,setup_slack_ns,0.124167
tms_slice,synth_cells,8909
tms_slice,wire_length_um,86604.6
