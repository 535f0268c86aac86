--blackboxed-module fakeregfile_128x64
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeregfile_128x64.sv
rtl/tms_clock_gate.sv
rtl/tms_state_rf.sv
rtl/tms_slice_queue_state.sv
queue_state_pair.sv
