--blackboxed-module tms_slice_frame_reader
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeregfile_128x64.sv
rtl/tms_clock_gate.sv
rtl/tms_frame_ram.sv
rtl/tms_state_rf.sv
rtl/tms_slice.sv
rtl/tms_slice_frame_reader.sv
rtl/tms_slice_flow_pipe.sv
rtl/tms_slice_fifo.sv
rtl/tms_slice_queue_state.sv
rtl/tms_slice_fetch_tracker.sv
rtl/tms_slice_pick.sv
rtl/tms_slice_first_set.sv
slice_pops.sv
