PYTHON_EXE ?= python3
SIGNOFF_OUT ?= build/signoff

.DEFAULT_GOAL := gds
.PHONY: cts grt route eco final gds views signoff

cts: $(BUILD_DIR)/5_cts.odb
grt: $(BUILD_DIR)/6_grt.odb
route: $(BUILD_DIR)/7_route.odb
eco: $(BUILD_DIR)/7_eco.odb
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

# clock tree with its SRAM, gate and cfg_clk balance
TREE_SETTINGS := SYNTH_VT SYNTH_DONT_USE CTS_BUFFERS CLOCK_BALANCE_STEP SRAM_LEAD_MAX SRAM_LEAD_TARGET SRAM_DELAY_STEP_MIN GATE_LAG_MAX GATE_SIZES LEAF_TARGET_SHARE LEAF_DELAY_STEP GATE_DELAY_STEP GATE_BYPASS_MAX SIDE_GROUP
$(BUILD_DIR)/tree.hash: FORCE
	$(call stamp,flow/cts.tcl flow/clock_sides.tcl flow/clock_balance.tcl flow/clock_report.tcl flow/corners.tcl flow/platform.tcl constraints/func.sdc constraints/common.sdc,$(TREE_SETTINGS))

$(BUILD_DIR)/5_1_tree.odb: $(BUILD_DIR)/4_place.odb $(BUILD_DIR)/tree.hash
	$(call run,5_1_tree,$(OPENROAD) -no_init -exit flow/cts.tcl)

# repair at both corners on the built tree
CTS_SETTINGS := SYNTH_VT SYNTH_DONT_USE SETUP_MARGIN HOLD_MARGIN HOLD_SETUP_RESERVE HOLD_SHARE_RADIUS HOLD_REPAIR
$(BUILD_DIR)/cts.hash: FORCE
	$(call stamp,flow/cts_repair.tcl flow/cts_mirror.tcl flow/scan_reorder.tcl flow/hold_delays.tcl flow/legalize.tcl flow/clock_report.tcl flow/corners.tcl flow/platform.tcl constraints/func.sdc constraints/common.sdc,$(CTS_SETTINGS))

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/5_1_tree.odb $(BUILD_DIR)/cts.hash
	$(call run,5_cts,$(OPENROAD) -no_init -exit flow/cts_repair.tcl)
	$(call run,5_cts_mirror,$(OPENROAD) -no_init -exit flow/cts_mirror.tcl)

# global route and repair on its parasitics
GRT_SETTINGS := SYNTH_VT SYNTH_DONT_USE TOP_SIGNAL_LAYER ROUTE_ADJUSTMENT ROUTE_ADJUSTMENT_UPPER GRT_ITERATIONS GRT_ALLOW_CONGESTION GRT_REPAIR_ROUNDS GRT_SLEW_MARGIN GRT_SETUP_STOP SETUP_MARGIN HOLD_MARGIN HOLD_SETUP_RESERVE HOLD_SHARE_RADIUS HOLD_REPAIR
$(BUILD_DIR)/grt.hash: FORCE
	$(call stamp,flow/global_route.tcl flow/hold_delays.tcl flow/legalize.tcl flow/corners.tcl flow/platform.tcl constraints/func.sdc constraints/common.sdc,$(GRT_SETTINGS))

$(BUILD_DIR)/6_grt.odb: $(BUILD_DIR)/5_cts.odb $(BUILD_DIR)/grt.hash
	$(call run,6_grt,$(OPENROAD) -no_init -exit flow/global_route.tcl)

# detailed route
ROUTE_SETTINGS := SYNTH_VT TOP_SIGNAL_LAYER ROUTE_ITERATIONS
$(BUILD_DIR)/route.hash: FORCE
	$(call stamp,flow/route.tcl flow/corners.tcl flow/platform.tcl,$(ROUTE_SETTINGS))

$(BUILD_DIR)/7_route.odb: $(BUILD_DIR)/6_grt.odb $(BUILD_DIR)/route.hash
	$(call run,7_route,$(OPENROAD) -no_init -threads $(ROUTE_THREADS) -exit flow/route.tcl)

# timing ECO on the routed database: threshold swaps and hold delays on the extracted routes
ECO_SETTINGS := SYNTH_VT SYNTH_DONT_USE TOP_SIGNAL_LAYER ECO_ROUNDS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_HOLD_SETUP_RESERVE ECO_ROUTE_ATTEMPTS ECO_RIP_MARGIN ROUTE_ADJUSTMENT ROUTE_ADJUSTMENT_UPPER ROUTE_ITERATIONS
$(BUILD_DIR)/eco.hash: FORCE
	$(call stamp,flow/eco.tcl flow/eco_apply.tcl flow/eco_route.tcl flow/eco_route.sh flow/hold_delays.tcl flow/corners.tcl flow/platform.tcl constraints/func.sdc constraints/common.sdc,$(ECO_SETTINGS))

# the plan, its application, and the routes of the touched nets, one process per attempt
$(BUILD_DIR)/7_eco.odb: $(BUILD_DIR)/7_route.odb $(BUILD_DIR)/eco.hash
	@rm -f $@ $(BUILD_DIR)/7_eco_placed.odb $(BUILD_DIR)/7_eco_current.odb $(BUILD_DIR)/7_eco_failed.odb $(BUILD_DIR)/reports/eco_route_*
	$(call run,7_eco,$(OPENROAD) -no_init -threads $(ROUTE_THREADS) -exit flow/eco.tcl)
	$(call run,7_eco_apply,$(OPENROAD) -no_init -exit flow/eco_apply.tcl)
	$(call run,7_eco_route,OPENROAD=$(OPENROAD) sh flow/eco_route.sh)

# test of the ECO stage's insertion path: a committed hold plan (scripts/eco_test_plan.sh)
# applied with the stage's swaps to a copy of the routed database in a scratch folder, with
# flow/eco_apply.tcl and flow/eco_route.sh as the stage runs them; it fails unless a route
# attempt ends clean
ECO_TEST_PLAN ?= tests/cases/eco_hold_120.tcl
ECO_TEST_COUNT ?= 120
.PHONY: eco-test-plan
eco-test-plan: $(BUILD_DIR)/7_route.odb
	OPENROAD=$(OPENROAD) sh scripts/eco_test_plan.sh $(ECO_TEST_COUNT)

.PHONY: eco-test
eco-test: $(BUILD_DIR)/7_eco.odb
	rm -rf $(BUILD_DIR)/eco_test
	mkdir -p $(BUILD_DIR)/eco_test/logs
	cp $(BUILD_DIR)/7_route.odb $(BUILD_DIR)/eco_swaps.tcl $(BUILD_DIR)/eco_test/
	cp $(ECO_TEST_PLAN) $(BUILD_DIR)/eco_test/eco_hold.tcl
	BUILD_DIR=$(BUILD_DIR)/eco_test $(OPENROAD) -no_init -exit flow/eco_apply.tcl > $(BUILD_DIR)/eco_test/logs/7_eco_apply.log 2>&1
	BUILD_DIR=$(BUILD_DIR)/eco_test OPENROAD=$(OPENROAD) sh flow/eco_route.sh

# fill, supplies, database, DEF and GDS
FINISH_SETTINGS := SYNTH_VT
$(BUILD_DIR)/finish.hash: FORCE
	$(call stamp,flow/finish.tcl flow/stream_gds.py flow/platform.tcl,$(FINISH_SETTINGS))

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/7_eco.odb $(BUILD_DIR)/finish.hash
	$(call run,6_final,$(OPENROAD) -no_init -exit flow/finish.tcl)

$(BUILD_DIR)/6_final.def: $(BUILD_DIR)/6_final.odb

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb
	$(call run,6_gds,$(PYTHON_EXE) flow/stream_gds.py)

# hand-off views: GDS, abstract, netlists and SPEF, then the SDC of each mode and corner and
# the Liberty of each corner, every corner in an openroad session of its own
VIEWS_DIR := $(BUILD_DIR)/views
.PHONY: views-check
views: $(BUILD_DIR)/6_final.gds
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	cp $(BUILD_DIR)/6_final.gds $(VIEWS_DIR)/motion_estimator.gds
	$(call run,views,$(OPENROAD) -no_init -exit flow/handoff.tcl)
	$(call run,views_func_ss,env VIEW_MODE=func VIEW_CORNER=SS $(OPENROAD) -no_init -exit flow/handoff_sdc.tcl)
	$(call run,views_func_ff,env VIEW_MODE=func VIEW_CORNER=FF $(OPENROAD) -no_init -exit flow/handoff_sdc.tcl)
	$(call run,views_shift_ss,env VIEW_MODE=shift VIEW_CORNER=SS $(OPENROAD) -no_init -exit flow/handoff_sdc.tcl)
	$(call run,views_shift_ff,env VIEW_MODE=shift VIEW_CORNER=FF $(OPENROAD) -no_init -exit flow/handoff_sdc.tcl)
	$(call run,views_ss,env VIEW_CORNER=SS $(OPENROAD) -no_init -exit flow/handoff_liberty.tcl)
	$(call run,views_ff,env VIEW_CORNER=FF $(OPENROAD) -no_init -exit flow/handoff_liberty.tcl)
	@ls -l $(VIEWS_DIR)

# every view read back by the tool that consumes it, then the same check on a truncated
# abstract, which it must reject
views-check:
	scripts/views_readback.sh $(VIEWS_DIR)
	scripts/views_readback.sh --self-test $(VIEWS_DIR)

# every result from a clean build folder with the hand-off views, the whole sign-off run and
# the project's own checks
signoff:
	rm -rf $(BUILD_DIR)
	$(MAKE) gds views
	signoff run signoff/motion_estimator.toml -D build=$(BUILD_DIR) --out $(SIGNOFF_OUT) --record; \
	verdict=$$?; \
	$(MAKE) own-checks || verdict=1; \
	exit $$verdict

# the project's own checks on the final database, every one run, with a line each
OWN_CHECKS := \
  "scan-shift scripts/scan_shift.sh $(BUILD_DIR)/6_final.odb" \
  "regions scripts/region_utilization.tcl $(BUILD_DIR)/6_final.odb" \
  "clock-report scripts/clock_report.tcl $(BUILD_DIR)/6_final.odb" \
  "cell-census scripts/cell_census.tcl $(BUILD_DIR)/6_final.odb" \
  "vt-share python3 scripts/vt_share.py $(BUILD_DIR)/1_synth.v" \
  "vt-share-self-test bash -c '! python3 scripts/vt_share.py tests/cases/vt_share/slvt_heavy.v'" \
  "floorplan $(MAKE) check-floorplan check-floorplan-bad" \
  "fourstate bash -c 'scripts/fourstate.sh && scripts/fourstate.sh --self-test'" \
  "lanes bash -c 'scripts/lanes.sh && scripts/lanes.sh --self-test'"
.PHONY: own-checks
own-checks:
	@mkdir -p $(BUILD_DIR)/own_checks; failed=0; \
	for check in $(OWN_CHECKS); do \
	  name=$${check%% *}; command=$${check#* }; \
	  if eval "$$command" > $(BUILD_DIR)/own_checks/$$name.log 2>&1; then echo "pass  $$name"; \
	  else echo "FAIL  $$name, see $(BUILD_DIR)/own_checks/$$name.log"; failed=1; fi; \
	done; exit $$failed
