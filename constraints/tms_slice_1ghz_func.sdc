# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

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
# The SRAM views are typical only, so their cells take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set budget 450

# reset
set_input_delay {*}$core -max $budget [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# slot timer
set slot_inputs [get_ports {tick_valid tick_pos[*] tick_swap}]
set_input_delay {*}$core -max $budget $slot_inputs
set_input_delay {*}$core -min 0 $slot_inputs
set_output_delay {*}$core -max $budget [get_ports slot_hold]
set_output_delay {*}$core -min 0 [get_ports slot_hold]

# configuration and status
set cfg_inputs [get_ports {cfg_valid cfg_kind[*] cfg_index[*] cfg_data[*]}]
set status_outputs [get_ports {busy active_length[*] shadow_length[*] untracked_count[*] link_error_count[*]}]
set_input_delay {*}$core -max $budget $cfg_inputs
set_input_delay {*}$core -min 0 $cfg_inputs
set_output_delay {*}$core -max $budget $status_outputs
set_output_delay {*}$core -min 0 $status_outputs

# enqueue
set enq_inputs [get_ports {enq_valid enq_flow[*] enq_addr[*] enq_length[*]}]
set_input_delay {*}$core -max $budget $enq_inputs
set_input_delay {*}$core -min 0 $enq_inputs
set_output_delay {*}$core -max $budget [get_ports enq_ready]
set_output_delay {*}$core -min 0 [get_ports enq_ready]

# dequeue
set deq_outputs [get_ports {deq_valid deq_flow[*] deq_addr[*] deq_length[*] deq_fetch_follows}]
set_input_delay {*}$core -max $budget [get_ports deq_ready]
set_input_delay {*}$core -min 0 [get_ports deq_ready]
set_output_delay {*}$core -max $budget $deq_outputs
set_output_delay {*}$core -min 0 $deq_outputs

# link fetch
set fetch_inputs [get_ports {fetch_req_ready fetch_rsp_valid fetch_rsp_data[*]}]
set fetch_outputs [get_ports {fetch_req_valid fetch_req_addr[*] fetch_rsp_ready}]
set_input_delay {*}$core -max $budget $fetch_inputs
set_input_delay {*}$core -min 0 $fetch_inputs
set_output_delay {*}$core -max $budget $fetch_outputs
set_output_delay {*}$core -min 0 $fetch_outputs

# port credit
set_input_delay {*}$core -max $budget [get_ports {port_ready[*]}]
set_input_delay {*}$core -min 0 [get_ports {port_ready[*]}]
set_output_delay {*}$core -max $budget [get_ports {pick_valid pick_port[*]}]
set_output_delay {*}$core -min 0 [get_ports {pick_valid pick_port[*]}]

# scan chains
set_input_delay {*}$core -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# scan enable, in the layout flow only
# scan_en is static in functional mode, so it gets the whole cycle for its buffer tree. It is timed here only
# so that repair meets hold on the shift paths.
if {[info exists ::env(LAYOUT_FLOW)]} {
  set_input_delay {*}$core -max 0 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
}
