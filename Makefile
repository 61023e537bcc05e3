# fpr_engine build

PROJECT_DIR := $(CURDIR)
BUILD ?= build/flow
export BUILD_DIR := $(abspath $(BUILD))
export PROJECT_DIR

# Pin the thread count of every tool
export NUM_CORES := 8
OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# Take the sources from the design description
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

# Synthesis by ORFS
ORFS_WORK = $(BUILD_DIR)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/fpr_engine/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES)
CONSTRAINTS = constraints/fpr_engine.flow.sdc constraints/fpr_engine.func.sdc constraints/fpr_engine.common.sdc
STAGE = flow/run_stage.sh

.PHONY: synth floorplan scan pdn global_place place ci checks clean_flow function early flow_ci

synth:
	@test -n "$(strip $(RTL_FILES))" || { echo "synth: no RTL files"; exit 1; }
	@mkdir -p $(BUILD_DIR)
	@$(STAGE) synth $(BUILD_DIR)/synth.v $(RTL_FILES) flow/config.mk -- \
	  sh -c '$(ORFS) clean_synth && $(ORFS) synth && cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD_DIR)/synth.v'

floorplan: synth
	@$(STAGE) floorplan $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/synth.stamp $(CONSTRAINTS) flow/load.tcl \
	  flow/floorplan.tcl -- \
	  $(OPENROAD) flow/floorplan.tcl

scan: floorplan
	@$(STAGE) scan $(BUILD_DIR)/3_scan.odb $(BUILD_DIR)/floorplan.stamp flow/load.tcl flow/scan.tcl -- \
	  $(OPENROAD) flow/scan.tcl

pdn: scan
	@$(STAGE) pdn $(BUILD_DIR)/4_pdn.odb $(BUILD_DIR)/scan.stamp flow/load.tcl flow/pdn.tcl -- \
	  $(OPENROAD) flow/pdn.tcl

global_place: pdn
	@$(STAGE) global_place $(BUILD_DIR)/5_global_place.odb $(BUILD_DIR)/pdn.stamp flow/load.tcl \
	  flow/global_place.tcl flow/stitch.tcl -- $(OPENROAD) flow/global_place.tcl

place: global_place
	@$(STAGE) place $(BUILD_DIR)/6_place.odb $(BUILD_DIR)/global_place.stamp flow/load.tcl flow/place.tcl -- \
	  $(OPENROAD) flow/place.tcl

# Hold the placed design to the floorplan, scan, size and ECO-room targets
checks: place
	$(OPENROAD) scripts/cell_count.tcl
	$(OPENROAD) -db $(BUILD_DIR)/6_place.odb scripts/check_floorplan.tcl
	$(OPENROAD) -db $(BUILD_DIR)/6_place.odb scripts/cell_count.tcl
	$(OPENROAD) -db $(BUILD_DIR)/6_place.odb scripts/density.tcl
	$(OPENROAD) -db $(BUILD_DIR)/6_place.odb scripts/hold_area.tcl

# Run the flow through global placement for every landing
# Check the RTL, the testbench and the mutants
SIGNOFF = signoff run signoff/fpr_engine.toml -j $(NUM_CORES)
function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/function

# Check the placed design's constraints and taps in every mode and corner
early: global_place
	$(SIGNOFF) --early $(BUILD_DIR)/5_global_place.odb --out build/signoff/early

# Run the flow through global placement and hold it to the floorplan and scan targets
flow_ci: global_place
	$(OPENROAD) scripts/cell_count.tcl
	$(OPENROAD) -db $(BUILD_DIR)/5_global_place.odb scripts/check_floorplan.tcl

# Run every check of a landing
ci: function flow_ci early

clean_flow:
	rm -rf $(BUILD_DIR)
