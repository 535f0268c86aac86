export DESIGN_NAME = tms_top
export DESIGN_NICKNAME = tms_top
export PLATFORM = asap7

level_dir := $(realpath $(dir $(DESIGN_CONFIG)))
project_dir := $(realpath $(level_dir)/../..)
slice_views = $(WORK_HOME)/../tms_slice/views

# netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/tms_top.v
export SDC_FILE = $(project_dir)/constraints/tms_top$(TMS_GRADE)_func.sdc
export FLOW_SDC_FILE = $(project_dir)/constraints/tms_top$(TMS_GRADE)_func.sdc
export LAYOUT_FLOW = 1

# libraries
# LVT comes first: it gives the flops and the clock buffers. The RVT buffer is the port driver of the
# constraints only. The eight slices are one hardened block, with a view for each corner.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(slice_views)/tms_slice.lef
export ADDITIONAL_LIBS = $(slice_views)/tms_slice_ss.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                        $(slice_views)/tms_slice_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
                        $(slice_views)/tms_slice_ff.lib
export ADDITIONAL_GDS = $(WORK_HOME)/../tms_slice/results/asap7/tms_slice/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export PRE_FLOORPLAN_TCL = $(level_dir)/floorplan.tcl
export FOOTPRINT_TCL = $(level_dir)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(level_dir)/scan_replace.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export PDN_TCL = $(level_dir)/pdn.tcl
# the grid script reads the speed grade
export TMS_GRADE
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(level_dir)/fastroute.tcl

# placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(project_dir)/flow/scan_stitch.tcl
export SCAN_CHAINS = core_clk {32 33 34 35 36 37 38} bus_clk {39}
# The top's scan ports are on the west edge, so each chain takes a strip along the spine and turns back.
export SCAN_STRIPS = rows
export SCAN_MAX_FLOPS = 1200
export SKIP_REPORT_METRICS = 1

# reports
export PRE_FINAL_REPORT_TCL = $(level_dir)/layer_rc.tcl

# clock tree and routing
include $(level_dir)/route.mk
