export DESIGN_NAME = tms_slice
export DESIGN_NICKNAME = tms_slice
export PLATFORM = asap7

level_dir := $(realpath $(dir $(DESIGN_CONFIG)))
project_dir := $(realpath $(level_dir)/../..)

# netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/tms_slice.v
export SDC_FILE = $(project_dir)/constraints/tms_slice$(TMS_GRADE)_func.sdc
export FLOW_SDC_FILE = $(project_dir)/constraints/tms_slice$(TMS_GRADE)_func.sdc
export LAYOUT_FLOW = 1

# libraries
# LVT comes first: it gives the flops and the clock buffers. The RVT buffer is the port driver of the
# constraints only. The SRAMs have one typical view, given at both corners.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
sram_masters = fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach master,$(sram_masters),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(sram_masters),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                        $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
                        $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export PRE_FLOORPLAN_TCL = $(level_dir)/floorplan.tcl
export FOOTPRINT_TCL = $(level_dir)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(project_dir)/flow/scan_replace.tcl
export POST_TAPCELL_TCL = $(project_dir)/flow/rows_under_blockages.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export PDN_TCL = $(level_dir)/pdn.tcl
# The 1 GHz grade adds a short strap pair at each SRAM's clock pins, for the buffer there.
export POST_PDN_TCL = $(level_dir)/$(if $(TMS_GRADE),sram_clock_straps.tcl,sram_pin_vias.tcl)
# the grid script reads the speed grade
export TMS_GRADE
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(project_dir)/flow/scan_stitch.tcl
export SCAN_CHAINS = core_clk {0 1 2 3}
export SCAN_MAX_FLOPS = 1200
export SKIP_REPORT_METRICS = 1

# clock tree and routing
# The 1 GHz grade fixes each SRAM clock buffer at the row end beside its pins, over that strap pair.
export SRAM_CLOCK_BUFFER_PLACE = $(if $(TMS_GRADE),row_end,first_pin)
include $(level_dir)/route.mk
