# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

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

# scan: 40% of the shift period on each side, scan_en included
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 4000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# functional ports keep the budget of the functional mode
set budget 450
set functional_inputs [get_ports {core_rst_n tick_valid tick_pos[*] tick_swap cfg_valid cfg_kind[*] cfg_index[*]
  cfg_data[*] enq_valid enq_flow[*] enq_addr[*] enq_length[*] deq_ready fetch_req_ready fetch_rsp_valid
  fetch_rsp_data[*] port_ready[*]}]
set functional_outputs [get_ports {slot_hold busy active_length[*] shadow_length[*] untracked_count[*]
  link_error_count[*] enq_ready deq_valid deq_flow[*] deq_addr[*] deq_length[*] deq_fetch_follows fetch_req_valid
  fetch_req_addr[*] fetch_rsp_ready pick_valid pick_port[*]}]
set_input_delay {*}$core -max $budget $functional_inputs
set_input_delay {*}$core -min 0 $functional_inputs
set_output_delay {*}$core -max $budget $functional_outputs
set_output_delay {*}$core -min 0 $functional_outputs
