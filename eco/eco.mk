# release 1.1: changes to the routed top of release 1.0, each a script on its database
# The release's RTL and layout scripts are not touched, so the rules above still rebuild the 1.0 databases.
# The ECO's database is the flow variant eco of the top, from which the final stage writes its netlist,
# parasitics, DEF and GDS as it does for the base.
eco_results := $(BUILD)/tms_top/results/asap7/tms_top/eco
eco_reports := $(BUILD)/tms_top/reports/eco
base_results := $(BUILD)/tms_top/results/asap7/tms_top/base

# supply mesh above M7, redrawn within the wide-metal spacing rules
$(BUILD)/tms_top/stamps/eco.sha: FORCE $(BUILD)/tms_top/stamps/final.sha
	$(call content_hash,$(BUILD)/tms_top/stamps/final.sha eco/mesh.tcl eco/eco.mk flow/tms_top/bump_grid.tcl \
	  flow/tms_top/bumps.tcl flow/write_def.tcl tools/route_check.tcl)

$(BUILD)/tms_top/stamps/eco.done: $(BUILD)/tms_top/stamps/eco.sha | $(BUILD)/tms_top/stamps/final.done
	rm -rf $(eco_results) $(eco_reports) && mkdir -p $(eco_results) $(eco_reports)
	ECO_DB_IN=$(base_results)/6_final.odb ECO_DB_OUT=$(eco_results)/6_1_fill.odb \
	  $(PNR_RUN) eco/mesh.tcl > $(eco_reports)/mesh.log 2>&1 || { tail -20 $(eco_reports)/mesh.log; exit 1; }
	@grep -E '^(removed|VDD|VSS)' $(eco_reports)/mesh.log
	cp $(base_results)/6_1_fill.sdc $(eco_results)/6_1_fill.sdc
	cp $(base_results)/6_final.sdc $(eco_results)/6_final.sdc
	$(call orfs,tms_top) FLOW_VARIANT=eco do-6_report do-gds
	DEF_DB=$(eco_results)/6_final.odb DEF_OUT=$(eco_reports)/final.def $(PNR_RUN) flow/write_def.tcl \
	  > $(eco_reports)/write_def.log 2>&1 || { tail -5 $(eco_reports)/write_def.log; exit 1; }
	BUMP_DB=$(eco_results)/6_final.odb BUMP_OUT=$(eco_reports)/bumps.toml \
	  $(PNR_RUN) flow/tms_top/bumps.tcl > $(eco_reports)/bumps.log 2>&1 || { tail -20 $(eco_reports)/bumps.log; exit 1; }
	@grep '^bumps:' $(eco_reports)/bumps.log
	touch $@

$(eco_reports)/final.def $(eco_results)/6_final.gds $(eco_results)/6_final.v $(eco_results)/6_final.spef: \
  $(BUILD)/tms_top/stamps/eco.done ;

# the router's count of violations on the ECO's database must be zero, and on the database of release 1.0,
# whose straps break the rule, it must not be
.PHONY: eco route-check-eco route-check-base
eco: $(BUILD)/tms_top/stamps/eco.done

route-check-eco: $(BUILD)/tms_top/stamps/eco.done
	$(call route_check,$(eco_results)/6_final.odb,$(eco_reports)/route_check.rpt)

route-check-base: $(BUILD)/tms_top/stamps/final.done
	@mkdir -p $(eco_reports) && rm -f $(eco_reports)/route_check_base.rpt $(eco_reports)/route_check_base.rpt.log
	! ( $(call route_check,$(base_results)/6_final.odb,$(eco_reports)/route_check_base.rpt) )
	grep -q 'Number of violations = [1-9]' $(eco_reports)/route_check_base.rpt.log
	grep -q 'Metal Spacing' $(eco_reports)/route_check_base.rpt
	@echo "the straps of release 1.0 fail as they should"
