# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name bus_clk -period 2500 [get_ports bus_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk bus_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk bus_clk}]

# scan held off
# Nothing shifts in functional mode, so scan_en is held low here. The layout flow sets LAYOUT_FLOW and
# times scan_en as an input instead, so that its repair also meets hold on the shift paths.
if {![info exists ::env(LAYOUT_FLOW)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set bus [at_mean_arrival bus_clk]

# resets
# Each reset enters with the ports of its own domain at the west end and takes their budget.
set_input_delay {*}$core -max 470 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$bus -max 1000 [get_ports bus_rst_n]
set_input_delay {*}$bus -min 0 [get_ports bus_rst_n]

# enqueue
set_input_delay {*}$core -max 470 [get_ports {enq_valid enq_desc[*]}]
set_input_delay {*}$core -min 0 [get_ports {enq_valid enq_desc[*]}]
set_output_delay {*}$core -max 470 [get_ports enq_ready]
set_output_delay {*}$core -min 0 [get_ports enq_ready]

# dequeue
set_input_delay {*}$core -max 530 [get_ports deq_ready]
set_input_delay {*}$core -min 0 [get_ports deq_ready]
set_output_delay {*}$core -max 530 [get_ports {deq_valid deq_desc[*]}]
set_output_delay {*}$core -min 0 [get_ports {deq_valid deq_desc[*]}]

# link fetch
set fetch_inputs [get_ports {fetch_req_ready fetch_rsp_valid fetch_rsp_data[*]}]
set fetch_outputs [get_ports {fetch_req_valid fetch_req_addr[*] fetch_rsp_ready}]
set_input_delay {*}$core -max 640 $fetch_inputs
set_input_delay {*}$core -min 0 $fetch_inputs
set_output_delay {*}$core -max 640 $fetch_outputs
set_output_delay {*}$core -min 0 $fetch_outputs

# credits
set_input_delay {*}$core -max 590 [get_ports {credit_strobe[*]}]
set_input_delay {*}$core -min 0 [get_ports {credit_strobe[*]}]

# AHB-Lite on bus_clk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*]
  ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$bus -max 1000 $ahb_inputs
set_input_delay {*}$bus -min 0 $ahb_inputs
set_output_delay {*}$bus -max 1000 $ahb_outputs
set_output_delay {*}$bus -min 0 $ahb_outputs

# scan chains: 40% of their clock's period, the slices' and the top's core chains on core_clk, the bus chain on bus_clk
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 39} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core -max 400 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$bus -max 1000 [get_ports {scan_in[39]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$bus -max 1000 [get_ports {scan_out[39]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[39]}]

# layout flow only
# scan_en is static in functional mode and reaches registers of both clocks, whose edges come as close as
# 500 ps, so the layout flow leaves its paths untimed. It is free here only so that repair meets hold on the
# shift paths between registers.
if {[info exists ::env(LAYOUT_FLOW)]} {
  set_false_path -from [get_ports scan_en]
}

# The budgets count from the mean arrival at all registers of a clock, the slices' own included, which the
# layout sees only through their views. In the grade's first routed top that mean lay within 2 ps of the
# top's own at SS and FF (flat timing), and the inputs reach the top's registers alone, so repair pads the
# core inputs' hold by 15 ps more. The 40 ps of the 850 MHz grade left 71 ps of hold at FF on the fetch
# response inputs and cost them their setup at SS.
if {[info exists ::env(LAYOUT_FLOW)]} {
  set core_inputs [get_ports {core_rst_n enq_valid enq_desc[*] deq_ready fetch_req_ready fetch_rsp_valid
    fetch_rsp_data[*] credit_strobe[*]}]
  set_input_delay {*}$core -min -15 $core_inputs
}

# configuration crossing
# The two clocks meet only here. The Gray pointers and the reset handshake reach the first stage of a
# synchronizer, and the FIFO slots and the reply word are read only after a pointer or toggle has crossed
# behind them. Each of these paths is held to one core period from launch to capture, with the clock trees
# left out, and has no hold check, since the clocks keep no phase to each other.
# The first stages are named by the domain that captures them, so that each bound covers only paths from the
# other clock and not the synchronizers' own reset.
set core_sync_first [get_pins -hierarchical {*u_write_gray_sync.first*/D *u_bus_request_sync.first*/D
  *u_bus_ack_sync.first*/D}]
set bus_sync_first [get_pins -hierarchical {*u_read_gray_sync.first*/D *u_core_request_sync.first*/D
  *u_core_ack_sync.first*/D *u_reply_sync.first*/D}]
set fifo_slots [get_cells -hierarchical *u_cfg_crossing.g_slot*.word*]
set reply_word [get_cells -hierarchical *u_cfg_crossing.reply_hold*]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks bus_clk] -to $core_sync_first
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $bus_sync_first
set_max_delay 1000 -ignore_clock_latency -from $fifo_slots -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from $reply_word -to [get_clocks bus_clk]
# the hold checks of the same paths, for the reason above
set_false_path -hold -from [get_clocks bus_clk] -to $core_sync_first
set_false_path -hold -from [get_clocks core_clk] -to $bus_sync_first
set_false_path -hold -from $fifo_slots -to [get_clocks core_clk]
set_false_path -hold -from $reply_word -to [get_clocks bus_clk]
