--blackboxed-module fakeram7_256x32
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram7_256x32.sv
rtl/tms_clock_gate.sv
rtl/tms_frame_ram.sv
rtl/tms_slice_frame_reader.sv
slice_rules.sv
frame_reader_pair.sv
