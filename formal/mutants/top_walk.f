--blackboxed-module tms_top_ahb_slave
--blackboxed-module tms_top_cfg_crossing
--blackboxed-module tms_top_cfg_fanout
--blackboxed-module tms_top_slot_timer
--blackboxed-module tms_top_credit
--blackboxed-module tms_top_deq_merge
--blackboxed-module tms_top_fetch_merge
--blackboxed-module tms_top_regs
--blackboxed-module tms_slice_frame_reader
--blackboxed-module tms_slice_flow_pipe
--blackboxed-module tms_slice_fifo
--blackboxed-module tms_slice_queue_state
--blackboxed-module tms_slice_fetch_tracker
--blackboxed-module tms_slice_pick
tb/models/ICGx1_ASAP7_75t_L.sv
rtl/tms_top_pkg.sv
rtl/tms_clock_gate.sv
rtl/tms_sync.sv
rtl/tms_top.sv
rtl/tms_top_ahb_slave.sv
rtl/tms_top_cfg_crossing.sv
rtl/tms_top_cfg_fanout.sv
rtl/tms_top_slot_timer.sv
rtl/tms_top_credit.sv
rtl/tms_top_deq_merge.sv
rtl/tms_top_enq_router.sv
rtl/tms_top_fetch_merge.sv
rtl/tms_top_fetch_steer.sv
rtl/tms_top_regs.sv
rtl/tms_top_merge_leaf.sv
rtl/tms_top_merge_node.sv
rtl/tms_top_port_stage.sv
rtl/tms_top_enq_fifo.sv
rtl/tms_slice.sv
rtl/tms_slice_frame_reader.sv
rtl/tms_slice_flow_pipe.sv
rtl/tms_slice_fifo.sv
rtl/tms_slice_queue_state.sv
rtl/tms_slice_fetch_tracker.sv
rtl/tms_slice_pick.sv
rtl/tms_slice_first_set.sv
rtl/tms_state_rf.sv
rtl/tms_frame_ram.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeregfile_128x64.sv
top_walk.sv
