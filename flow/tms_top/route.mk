# clock tree
# The tree balances the slices' clock pins against the insertion delay that their views carry.
export PRE_CTS_TCL = $(project_dir)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(if $(TMS_GRADE),$(level_dir)/cts_slice_leaves.tcl,$(project_dir)/flow/cts_repair.tcl)
# The 1 GHz top's routed tree reached the slices whose leaf stood 80 um or more from its branch 13 to 22 ps after
# the others; the leaves of the others stood 65 um away at most.
export SLICE_CLOCK_LEAF_WIRE_UM = 70
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Only the tree's root nets get double spacing. With the slices in the core, every level would, and in the
# spine those wires took the tracks that global routing missed. The router's own options for the tree, such
# as its skew limit, come from the tool settings.
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -apply_ndr root_only $(PNR_CTS_ARGS)
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 10

# routing
export SKIP_INCREMENTAL_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export OR_SEED = 1
