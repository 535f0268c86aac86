include tools/tools.mk

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
simchecks := $(BUILD)/simchecks

# cell models
# The platform models only the RVT cells, so the LVT and SLVT models are written from them at run time.
cell_sources := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
sram_models := tb/models/fakeram7_256x32.sv tb/models/fakeregfile_128x64.sv

$(simchecks)/cells.v: scripts/sim_cells.py $(cell_sources)
	@mkdir -p $(@D)
	python3 scripts/sim_cells.py --flavour L --flavour SL --output $@ $(cell_sources)

# scan shift through every chain
# The top's chains run through the slice netlist, which stands in for each tms_slice instance.
SCAN_NETLIST_tms_slice ?= $(BUILD)/tms_slice/reports/placed.v
SCAN_NETLIST_tms_top ?= $(BUILD)/tms_top/reports/placed.v
scan_netlists_tms_slice = $(SCAN_NETLIST_tms_slice)
scan_netlists_tms_top = $(SCAN_NETLIST_tms_top) $(SCAN_NETLIST_tms_slice)
# chain limit of the integration notes, section Scan
scan_max_length := 1200

# $(call scan_trace,LEVEL,NETLISTS,FOLDER)
scan_trace = python3 scripts/scan_shift.py --top $1 $(addprefix --netlist ,$2) --models $(simchecks)/cells.v \
  $(addprefix --models ,$(sram_models)) --max-length $(scan_max_length) --package $3/chains.sv --report $3/chains.txt

# $(call scan_sim,NETLISTS,CHAIN PACKAGE,FOLDER): the shift bench, its report and its verdict
scan_sim = printf '%s\n' $(abspath $(simchecks)/cells.v $(sram_models) $1 $2 scripts/scan_shift_tb.sv) > $3/files.f \
  && cd $3 && { $(SIM_RUN) $(SIM_CHECK_FLAGS) $(SIM_NO_TIMING) $(SIM_FILES) files.f $(SIM_TOP) scan_shift_tb \
  > sim.log 2>&1; status=$$?; tail -50 sim.log; test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' sim.log; }

define scan_rules
.PHONY: scan-shift-$1
scan-shift-$1: $(simchecks)/cells.v
	rm -rf $(simchecks)/scan_$1 && mkdir -p $(simchecks)/scan_$1
	$$(call scan_trace,$1,$(scan_netlists_$1),$(simchecks)/scan_$1)
	$$(call scan_sim,$(scan_netlists_$1),$(simchecks)/scan_$1/chains.sv,$(simchecks)/scan_$1)
endef

$(foreach level,tms_slice tms_top,$(eval $(call scan_rules,$(level))))

# One link of a slice chain is cut in a copy of the netlist. The trace must report the break, and the bench,
# given the chains of the intact netlist, must see exactly that chain fail.
scan_damaged := $(simchecks)/scan_damaged

.PHONY: scan-shift-damaged
scan-shift-damaged: $(simchecks)/cells.v
	rm -rf $(scan_damaged) && mkdir -p $(scan_damaged)/intact $(scan_damaged)/run
	sed -f tests/cases/scan_link_bad.sed $(SCAN_NETLIST_tms_slice) > $(scan_damaged)/damaged.v
	! cmp -s $(SCAN_NETLIST_tms_slice) $(scan_damaged)/damaged.v || { echo "the damage matched nothing"; exit 1; }
	$(call scan_trace,tms_slice,$(SCAN_NETLIST_tms_slice),$(scan_damaged)/intact) > $(scan_damaged)/intact/trace.log
	! $(call scan_trace,tms_slice,$(scan_damaged)/damaged.v,$(scan_damaged)/run) > $(scan_damaged)/trace.log
	cat $(scan_damaged)/trace.log
	test $$(grep -c 'FAIL  tms_slice: the chain is tied to the constant 0' $(scan_damaged)/trace.log) -eq 1
	! ( $(call scan_sim,$(scan_damaged)/damaged.v,$(scan_damaged)/intact/chains.sv,$(scan_damaged)/run) )
	test $$(grep -c '^chain .*FAIL$$' $(scan_damaged)/run/sim.log) -eq 1
	test $$(grep -c '^chain .*pass$$' $(scan_damaged)/run/sim.log) -eq 3
	@echo "the cut chain fails as it should"

# four-state reset of the top
# The netlists default to the synthesized ones; the routed ones are given as RESET_NETLIST_tms_top and
# RESET_NETLIST_tms_slice.
RESET_NETLIST_tms_top ?= $(BUILD)/tms_top/synth/tms_top.v
RESET_NETLIST_tms_slice ?= $(BUILD)/tms_slice/synth/tms_slice.v
reset_rtl := $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))

# $(call reset_run,FOLDER,SOURCES,OPTIONS): the reset bench, its report and its verdict
reset_run = rm -rf $1 && mkdir -p $1 && printf '%s\n' $(abspath $2 scripts/reset_x_tb.sv) > $1/files.f \
  && cd $1 && { $(SIM_RUN) $(SIM_CHECK_FLAGS) $3 $(SIM_FILES) files.f $(SIM_TOP) reset_x_tb \
  +core_period_ns=$(or $(core_period_ns),1.176) > sim.log 2>&1; \
  status=$$?; tail -20 sim.log; test $$status -eq 0 && grep -q '^RESET X PASS' sim.log; }

.PHONY: reset-x-rtl reset-x-netlist reset-x-damaged
reset-x-rtl:
	$(call reset_run,$(simchecks)/reset_rtl,$(wildcard tb/models/*.sv) $(reset_rtl))

reset-x-netlist: $(simchecks)/cells.v
	$(call reset_run,$(simchecks)/reset_netlist,$(simchecks)/cells.v $(sram_models) $(RESET_NETLIST_tms_top) \
	  $(RESET_NETLIST_tms_slice),$(SIM_NO_TIMING))

# a copy of the RTL in which the top's fetch response ready has no reset must fail on that output alone
reset_damaged := $(simchecks)/reset_damaged

reset-x-damaged:
	rm -rf $(reset_damaged) && mkdir -p $(reset_damaged)/rtl
	cp $(reset_rtl) $(reset_damaged)/rtl/
	sed -f tests/cases/reset_x_bad.sed rtl/tms_top_fetch_steer.sv > $(reset_damaged)/rtl/tms_top_fetch_steer.sv
	! cmp -s rtl/tms_top_fetch_steer.sv $(reset_damaged)/rtl/tms_top_fetch_steer.sv \
	  || { echo "the damage matched nothing"; exit 1; }
	! ( $(call reset_run,$(reset_damaged)/run,$(wildcard tb/models/*.sv) $(addprefix $(reset_damaged)/,$(reset_rtl))) )
	grep -q '^fetch_rsp_ready unknown in' $(reset_damaged)/run/sim.log
	test $$(grep -c 'FAIL$$' $(reset_damaged)/run/sim.log) -eq 1
	@echo "the unreset ready fails as it should"

# M4 width over the whole merged layout of the top, where sign-off's windows cut wires from their via pads;
# the damaged case adds a lone pad and must fail
M4_WIDTH_GDS ?= $(BUILD)/tms_top/results/asap7/tms_top/base/6_final.gds

.PHONY: m4-width-tms_top m4-width-damaged
m4-width-tms_top:
	@mkdir -p $(BUILD)/tms_top/reports
	python3 scripts/m4_width.py $(M4_WIDTH_GDS) --top tms_top --report $(BUILD)/tms_top/reports/m4_width.txt

m4-width-damaged:
	! python3 scripts/m4_width.py $(M4_WIDTH_GDS) --top tms_top --lone-pad
	@echo "the lone pad fails as it should"
