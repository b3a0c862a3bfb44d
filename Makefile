DESIGN := motion_estimator
SHELL := /bin/bash
BUILD_DIR ?= build/$(DESIGN)
THREADS ?= 4
export BUILD_DIR THREADS

include flow/settings.mk

YOSYS ?= yosys
OPENROAD ?= openroad

# rtl sources: design.json names them when it exists, else rtl/files.f in elaboration order;
# the SRAM models are for simulation only
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("macros/")))')
else
RTL_FILES := $(shell cat rtl/files.f 2>/dev/null)
endif
export RTL_FILES

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn global place congestion grt-clock-slew ir-estimate check-floorplan check-floorplan-bad clean-flow FORCE

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
global: $(BUILD_DIR)/4_1_global.odb
place: $(BUILD_DIR)/4_place.odb

# content stamps: a stage's .hash file is rewritten only when the sha256 of its
# scripts, inputs and settings changes, so touching a file redoes nothing
define stamp
	@mkdir -p $(@D)
	@hash=$$( { echo '$(foreach v,$(2),$(v)=$($(v)))'; sha256sum $(1); } | sha256sum | cut -c1-64 ); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$hash" ]; then echo $$hash > $@; fi
endef

define run
	@mkdir -p $(BUILD_DIR)/logs
	@echo "$(2) > $(BUILD_DIR)/logs/$(1).log"
	@$(2) > $(BUILD_DIR)/logs/$(1).log 2>&1 || { tail -30 $(BUILD_DIR)/logs/$(1).log; exit 1; }
endef

# synthesis
SYNTH_SETTINGS := SYNTH_VT SYNTH_DONT_USE SYNTH_PARAMETERS
$(BUILD_DIR)/synth.hash: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: add design.json or rtl/files.f"; exit 1; }
	$(call stamp,flow/synth.tcl flow/platform.tcl $(RTL_FILES),$(SYNTH_SETTINGS))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.hash
	$(call run,1_synth,$(YOSYS) -c flow/synth.tcl)

# floorplan, taps, pins and scan flops
FLOORPLAN_SETTINGS := SYNTH_VT CORE_WIDTH CORE_HEIGHT CORE_MARGIN BANK_CHANNEL VECTOR_CHANNEL \
  PASS_COLUMN_MIN PASS_STAGE_WEST PASS_STAGE_EAST MACRO_HALO TAP_DISTANCE SCAN_CELL SCAN_EXCLUDE
$(BUILD_DIR)/floorplan.hash: FORCE
	$(call stamp,flow/floorplan.tcl flow/views.tcl flow/platform.tcl,$(FLOORPLAN_SETTINGS))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/floorplan.hash
	$(call run,2_floorplan,$(OPENROAD) -no_init -exit flow/floorplan.tcl)

# power grid
PDN_SETTINGS := SYNTH_VT MACRO_HALO PDN_M5_WIDTH PDN_M5_PITCH PDN_M7_PITCH PDN_TOP_PITCH
$(BUILD_DIR)/pdn.hash: FORCE
	$(call stamp,flow/pdn.tcl flow/views.tcl flow/platform.tcl,$(PDN_SETTINGS))

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/pdn.hash
	$(call run,3_pdn,$(OPENROAD) -no_init -exit flow/pdn.tcl)

# global placement and scan chains
GLOBAL_SETTINGS := SYNTH_VT SYNTH_DONT_USE PLACE_DENSITY SCAN_CELL SCAN_CHAINS SCAN_BAND
$(BUILD_DIR)/global.hash: FORCE
	$(call stamp,flow/global_place.tcl flow/scan_stitch.tcl flow/views.tcl flow/platform.tcl constraints/func.sdc constraints/common.sdc,$(GLOBAL_SETTINGS))

$(BUILD_DIR)/4_1_global.odb: $(BUILD_DIR)/3_pdn.odb $(BUILD_DIR)/global.hash
	$(call run,4_1_global,$(OPENROAD) -no_init -exit flow/global_place.tcl)

# repair and detailed placement
PLACE_SETTINGS := SYNTH_VT SYNTH_DONT_USE
$(BUILD_DIR)/place.hash: FORCE
	$(call stamp,flow/place.tcl flow/place_mirror.tcl flow/port_buffers.tcl flow/legalize.tcl flow/views.tcl flow/platform.tcl constraints/func.sdc constraints/common.sdc,$(PLACE_SETTINGS))

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/4_1_global.odb $(BUILD_DIR)/place.hash
	$(call run,4_place,$(OPENROAD) -no_init -exit flow/place.tcl)
	$(call run,4_place_mirror,$(OPENROAD) -no_init -exit flow/place_mirror.tcl)

# reports and checks on whatever placed database is there; they never remake it
# congestion estimate by a global route that is not kept
congestion: | $(BUILD_DIR)/4_place.odb
	$(call run,congestion,$(OPENROAD) -no_init -exit flow/congestion.tcl)
	@grep -E 'Total|^M[0-9]' $(BUILD_DIR)/reports/place_congestion.txt | tail -12

# clock-pin slew at TT on the global routes, against the specification's 60 ps
grt-clock-slew: | $(BUILD_DIR)/6_grt.odb
	@mkdir -p $(BUILD_DIR)/logs
	scripts/grt_clock_slew.tcl $(BUILD_DIR)/6_grt.odb 2>&1 | tee $(BUILD_DIR)/logs/grt_clock_slew.log | grep -E '^(grt_clock_slew|GRT_CLOCK_SLEW|  )'; \
	exit $${PIPESTATUS[0]}

# static drop on the placed database, scaled to the grid's sizing power
ir-estimate: | $(BUILD_DIR)/4_place.odb
	$(call run,ir_estimate,$(OPENROAD) -no_init -exit flow/ir_estimate.tcl)
	@cat $(BUILD_DIR)/reports/ir_estimate.txt

# floorplan and scan targets on the placed database
check-floorplan: | $(BUILD_DIR)/4_place.odb
	@mkdir -p $(BUILD_DIR)/logs
	$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/logs/check_floorplan.log | grep -E '^(PASS|FAIL|  |core|chain|[0-9]+ passed)'; \
	exit $${PIPESTATUS[0]}

# the same check on a copy of the placed database with window bank 0 turned from MY to R0,
# which it must reject
ROTATED_DB := $(BUILD_DIR)/bad/rotated_bank.odb
check-floorplan-bad: | $(BUILD_DIR)/4_place.odb
	@mkdir -p $(BUILD_DIR)/bad $(BUILD_DIR)/logs
	@printf '%s\n' 'read_db $(BUILD_DIR)/4_place.odb' \
	  'set bank [[ord::get_db_block] findInst u_window_bank_0.u_ram]' \
	  '$$bank setPlacementStatus PLACED' '$$bank setOrient R0' '$$bank setPlacementStatus LOCKED' \
	  'write_db $(ROTATED_DB)' | $(OPENROAD) -no_init -exit > $(BUILD_DIR)/logs/rotate_bank.log 2>&1
	@if CHECK_DB=$(ROTATED_DB) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(BUILD_DIR)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a database with a rotated bank"; exit 1; fi
	@grep -E '^(FAIL|  u_window|[0-9]+ passed)' $(BUILD_DIR)/logs/check_floorplan_bad.log
	@grep -q 'u_window_bank_0.u_ram is R0, planned MY' $(BUILD_DIR)/logs/check_floorplan_bad.log || \
	  { echo "check_floorplan failed, but not on the rotated bank"; exit 1; }
	@echo "check_floorplan rejected the rotated bank, as it must"

clean-flow:
	rm -rf $(BUILD_DIR)

# clock tree, routing, finishing, views and sign-off
include flow/backend.mk

# the checks of every landing (the README's test command)
.PHONY: ci
ci:
	scripts/ci.sh
