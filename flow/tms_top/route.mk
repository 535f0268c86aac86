# clock tree
# The tree balances the slices' clock pins against the insertion delay that their views carry.
export PRE_CTS_TCL = $(project_dir)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(project_dir)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 10

# routing
export SKIP_INCREMENTAL_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export OR_SEED = 1
