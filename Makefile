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

.PHONY: synth floorplan scan pdn global_place place cts route repair final layout_image signoff ci checks clean_flow \
  function early flow_ci reset_xcheck control_reset reset_paths scan_flush clock_tree views frozen_views \
  kit eco_ban eco_repair eco_final eco eco_views eco_changes \
  area_ties area_final area_views area_changes area_eco area_except \
  clock_rebuild clock_final clock_views clock_changes clock_eco clock_report clock_paths tree_power \
  buffer_origins tie_wire checks_frozen checks_eco checks_area checks_clock signoff_frozen signoff_eco signoff_area \
  signoff_clock worst_paths worst_paths_eco worst_paths_area worst_paths_clock \
  spare_cells spare_final spare_views spare_changes spare_eco checks_spare spare_targets signoff_spare worst_paths_spare \
  metal_sources metal_synth metal_patch metal_ties metal_route metal_final metal_views metal_changes metal_eco checks_metal \
  metal_targets signoff_metal worst_paths_metal metal_function layout_image_metal \
  antenna_frozen antenna_eco antenna_area antenna_clock antenna_selftest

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

cts: place
	@$(STAGE) cts $(BUILD_DIR)/7_cts.odb $(BUILD_DIR)/place.stamp $(CONSTRAINTS) flow/load.tcl flow/cts.tcl -- \
	  $(OPENROAD) flow/cts.tcl

route: cts
	@$(STAGE) route $(BUILD_DIR)/8_route.odb $(BUILD_DIR)/cts.stamp flow/load.tcl flow/diodes.tcl flow/route.tcl -- \
	  $(OPENROAD) flow/route.tcl

repair: route
	@$(STAGE) repair $(BUILD_DIR)/9_repair.odb $(BUILD_DIR)/route.stamp flow/load.tcl flow/extract.tcl flow/room.tcl \
	  flow/diodes.tcl flow/repair.tcl -- \
	  $(OPENROAD) flow/repair.tcl

# Write the final database and stream it with the kit's cell and macro layouts
final: repair
	@$(STAGE) final $(BUILD_DIR)/final.gds $(BUILD_DIR)/repair.stamp flow/load.tcl flow/final.tcl flow/stream.py -- \
	  sh -c '$(OPENROAD) flow/final.tcl && \
	  klayout -zz -r flow/stream.py -rd in_def=$(BUILD_DIR)/final.def -rd out_gds=$(BUILD_DIR)/final.gds'

# Write the hand-off views of the final layout
VIEWS_INPUTS = flow/load.tcl flow/views.tcl flow/views.sh scripts/pin_table.py doc/integration.rst $(CONSTRAINTS)
frozen_views: final
	@$(STAGE) views $(BUILD_DIR)/views/fpr_engine_fast.lib $(BUILD_DIR)/final.stamp $(VIEWS_INPUTS) -- \
	  env VIEWS_DIR=$(BUILD_DIR)/views flow/views.sh

# Kit update, applied to a copy of the installed kit
KIT_DIR := $(abspath build/kit)
kit:
	@mkdir -p $(KIT_DIR)
	@env BUILD_DIR=$(KIT_DIR) $(STAGE) kit $(KIT_DIR)/IHP_rcx_patterns.rules eco/kit_update.py -- \
	  python3 eco/kit_update.py $(KIT_DIR)

# ECO on the frozen final database with the updated kit
ECO_DIR := $(abspath build/eco)
ECO_ENV = env BUILD_DIR=$(ECO_DIR) KIT_DIR=$(KIT_DIR) FROZEN_DIR=$(BUILD_DIR)
ECO_STAGE = $(ECO_ENV) $(STAGE)
ECO_SCRIPTS = flow/load.tcl flow/diodes.tcl flow/repair.tcl eco/load.tcl eco/common.tcl eco/extract.tcl

eco_ban: final kit
	@mkdir -p $(ECO_DIR)
	@$(ECO_STAGE) eco_ban $(ECO_DIR)/1_ban.odb $(BUILD_DIR)/final.stamp $(KIT_DIR)/kit.stamp $(ECO_SCRIPTS) \
	  eco/ban.tcl -- $(OPENROAD) eco/ban.tcl

eco_repair: eco_ban
	@$(ECO_STAGE) eco_repair $(ECO_DIR)/9_repair.odb $(ECO_DIR)/eco_ban.stamp $(ECO_SCRIPTS) eco/repair.tcl \
	  eco/slow_drivers.tcl -- \
	  $(OPENROAD) eco/repair.tcl

eco_final: eco_repair
	@$(ECO_STAGE) final $(ECO_DIR)/final.gds $(ECO_DIR)/eco_repair.stamp flow/load.tcl flow/final.tcl flow/stream.py -- \
	  sh -c '$(OPENROAD) flow/final.tcl && \
	  klayout -zz -r flow/stream.py -rd in_def=$(ECO_DIR)/final.def -rd out_gds=$(ECO_DIR)/final.gds'

# Write the hand-off views of the ECO database with the updated kit
eco_views: eco_final
	@$(ECO_STAGE) views $(ECO_DIR)/views/fpr_engine_fast.lib $(ECO_DIR)/final.stamp $(KIT_DIR)/kit.stamp \
	  $(VIEWS_INPUTS) -- env VIEWS_DIR=$(ECO_DIR)/views flow/views.sh

# Write the hand-off views of every database that make signoff builds (the spare base's and the metal change's are
# spare_views and metal_views)
views: frozen_views eco_views area_views clock_views

# Report every instance that the ECO added, removed, resized or moved, with its reason
eco_changes: eco_final
	python3 eco/changes.py $(BUILD_DIR)/final.def $(ECO_DIR)/final.def $(ECO_DIR)/reports/changed_instances.tsv \
	  $(ECO_DIR)/changes_ban.tsv $(ECO_DIR)/changes_repair.tsv

eco: eco_final eco_changes

# Area recovery on the released ECO database: shared tie cells
AREA_DIR := $(abspath build/area)
AREA_STAGE = env BUILD_DIR=$(AREA_DIR) KIT_DIR=$(KIT_DIR) RELEASE_DIR=$(ECO_DIR) $(STAGE)

area_ties: eco_final
	@mkdir -p $(AREA_DIR)
	@$(AREA_STAGE) area_ties $(AREA_DIR)/9_repair.odb $(ECO_DIR)/final.stamp $(KIT_DIR)/kit.stamp $(ECO_SCRIPTS) \
	  eco/area.tcl eco/tie_rule.tcl eco/tie_groups.py -- $(OPENROAD) eco/area.tcl

area_final: area_ties
	@$(AREA_STAGE) final $(AREA_DIR)/final.gds $(AREA_DIR)/area_ties.stamp flow/load.tcl flow/final.tcl \
	  flow/stream.py -- sh -c '$(OPENROAD) flow/final.tcl && \
	  klayout -zz -r flow/stream.py -rd in_def=$(AREA_DIR)/final.def -rd out_gds=$(AREA_DIR)/final.gds'

area_views: area_final
	@$(AREA_STAGE) views $(AREA_DIR)/views/fpr_engine_fast.lib $(AREA_DIR)/final.stamp $(KIT_DIR)/kit.stamp \
	  $(VIEWS_INPUTS) -- env VIEWS_DIR=$(AREA_DIR)/views flow/views.sh

# Report every instance that the area recovery removed or added, against the released ECO database
area_changes: area_final
	python3 eco/changes.py $(ECO_DIR)/final.def $(AREA_DIR)/final.def $(AREA_DIR)/reports/changed_instances.tsv \
	  $(AREA_DIR)/changes_area.tsv

area_eco: area_final area_changes

# Write the removed and moved ties as the sign-off configuration's frozen placement exceptions
area_except: area_ties
	python3 eco/removed_list.py $(AREA_DIR)/changes_area.tsv signoff/fpr_engine_area.removed.toml

# Clock-network power recovery on the released area-recovered database: a rebuilt clock tree
CLOCK_DIR := $(abspath build/clock)
CLOCK_STAGE = env BUILD_DIR=$(CLOCK_DIR) KIT_DIR=$(KIT_DIR) RELEASE_DIR=$(AREA_DIR) $(STAGE)

clock_rebuild: area_final
	@mkdir -p $(CLOCK_DIR)
	@$(CLOCK_STAGE) clock_rebuild $(CLOCK_DIR)/9_repair.odb $(AREA_DIR)/final.stamp $(KIT_DIR)/kit.stamp $(ECO_SCRIPTS) \
	  eco/clock.tcl eco/clock_spare.tcl eco/corner_hold.tcl scripts/clock_arrivals.tcl -- \
	  sh -c '$(OPENROAD) eco/clock.tcl && $(OPENROAD) eco/clock_spare.tcl'

clock_final: clock_rebuild
	@$(CLOCK_STAGE) final $(CLOCK_DIR)/final.gds $(CLOCK_DIR)/clock_rebuild.stamp flow/load.tcl flow/final.tcl \
	  flow/stream.py -- sh -c '$(OPENROAD) flow/final.tcl && \
	  klayout -zz -r flow/stream.py -rd in_def=$(CLOCK_DIR)/final.def -rd out_gds=$(CLOCK_DIR)/final.gds'

clock_views: clock_final
	@$(CLOCK_STAGE) views $(CLOCK_DIR)/views/fpr_engine_fast.lib $(CLOCK_DIR)/final.stamp $(KIT_DIR)/kit.stamp \
	  $(VIEWS_INPUTS) -- env VIEWS_DIR=$(CLOCK_DIR)/views flow/views.sh

# Report every instance that the tree rebuild removed, added, resized or moved, against the area-recovered database
clock_changes: clock_final
	python3 eco/changes.py $(AREA_DIR)/final.def $(CLOCK_DIR)/final.def $(CLOCK_DIR)/reports/changed_instances.tsv \
	  $(CLOCK_DIR)/changes_clock.tsv

clock_eco: clock_final clock_changes

# Spare-cell base on the released rebuilt-tree database
SPARE_DIR := $(abspath build/spare)
SPARE_STAGE = env BUILD_DIR=$(SPARE_DIR) KIT_DIR=$(KIT_DIR) RELEASE_DIR=$(CLOCK_DIR) $(STAGE)

spare_cells: clock_final
	@mkdir -p $(SPARE_DIR)
	@$(SPARE_STAGE) spare_cells $(SPARE_DIR)/9_repair.odb $(CLOCK_DIR)/final.stamp $(KIT_DIR)/kit.stamp $(ECO_SCRIPTS) \
	  eco/spare.tcl eco/spare_mix.tcl eco/spare_groups.py eco/spare_place.py eco/spare_wires.py eco/tie_rule.tcl -- \
	  $(OPENROAD) eco/spare.tcl

spare_final: spare_cells
	@$(SPARE_STAGE) final $(SPARE_DIR)/final.gds $(SPARE_DIR)/spare_cells.stamp flow/load.tcl flow/final.tcl \
	  flow/stream.py -- sh -c '$(OPENROAD) flow/final.tcl && \
	  klayout -zz -r flow/stream.py -rd in_def=$(SPARE_DIR)/final.def -rd out_gds=$(SPARE_DIR)/final.gds'

spare_views: spare_final
	@$(SPARE_STAGE) views $(SPARE_DIR)/views/fpr_engine_fast.lib $(SPARE_DIR)/final.stamp $(KIT_DIR)/kit.stamp \
	  $(VIEWS_INPUTS) -- env VIEWS_DIR=$(SPARE_DIR)/views flow/views.sh

# Report every instance that the spare base added, against the rebuilt-tree database
spare_changes: spare_final
	python3 eco/changes.py $(CLOCK_DIR)/final.def $(SPARE_DIR)/final.def $(SPARE_DIR)/reports/changed_instances.tsv \
	  $(SPARE_DIR)/changes_spare.tsv

spare_eco: spare_final spare_changes

# Metal-only change on the spare base: revision 1.3 of the register file
METAL_DIR := $(abspath build/metal)
METAL_STAGE = env BUILD_DIR=$(METAL_DIR) KIT_DIR=$(KIT_DIR) RELEASE_DIR=$(SPARE_DIR) $(STAGE)
METAL_PATCHES = eco/metal/rtl.patch eco/metal/tb.patch
METAL_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | \
  sed 's|rtl/|build/metal/src/rtl/|g')

metal_sources:
	@mkdir -p $(METAL_DIR)
	python3 eco/metal_sources.py build/metal $(METAL_PATCHES)

# Synthesize the patched RTL as the frozen flow does, for the equivalence check and the netlist patch
metal_synth: metal_sources
	@$(MAKE) --no-print-directory synth BUILD=build/metal/flow RTL_FILES="$(METAL_RTL)"

metal_patch: spare_final metal_synth
	@$(METAL_STAGE) metal_patch $(METAL_DIR)/1_patch.odb $(SPARE_DIR)/final.stamp $(METAL_DIR)/flow/synth.stamp \
	  eco/metal_map.py eco/metal_map_netlist.py eco/metal_map_place.py -- \
	  openroad -python -no_init -no_splash -exit eco/metal_map.py --base $(SPARE_DIR)/final.odb --out $(METAL_DIR) \
	  --synth $(METAL_DIR)/flow/synth.v --design $(METAL_DIR)/design.json --no-synth

# Write the ties that the change empties, which the tie check accepts by name, from the netlist patch
metal_ties: metal_patch
	@{ echo "# Ties that the metal change leaves with no load, written by eco/metal_map.py (make metal_ties)"; \
	  cat $(METAL_DIR)/emptied_ties.txt; } > eco/metal/emptied_ties.txt
	@echo "metal_ties: wrote eco/metal/emptied_ties.txt"

metal_route: metal_patch
	@$(METAL_STAGE) metal_route $(METAL_DIR)/9_repair.odb $(METAL_DIR)/metal_patch.stamp $(ECO_SCRIPTS) \
	  eco/metal.tcl -- $(OPENROAD) eco/metal.tcl

metal_final: metal_route
	@$(METAL_STAGE) final $(METAL_DIR)/final.gds $(METAL_DIR)/metal_route.stamp flow/load.tcl flow/final.tcl \
	  flow/stream.py -- sh -c '$(OPENROAD) flow/final.tcl && \
	  klayout -zz -r flow/stream.py -rd in_def=$(METAL_DIR)/final.def -rd out_gds=$(METAL_DIR)/final.gds'

metal_views: metal_final
	@$(METAL_STAGE) views $(METAL_DIR)/views/fpr_engine_fast.lib $(METAL_DIR)/final.stamp $(KIT_DIR)/kit.stamp \
	  $(VIEWS_INPUTS) -- env VIEWS_DIR=$(METAL_DIR)/views flow/views.sh

# Report every instance that the metal change touched, against the spare base
metal_changes: metal_final
	python3 eco/changes.py $(SPARE_DIR)/final.def $(METAL_DIR)/final.def $(METAL_DIR)/reports/changed_instances.tsv \
	  $(METAL_DIR)/changes_metal.tsv

metal_eco: metal_final metal_changes

# Estimate the clock power of the released and the rebuilt tree before routing, at the workload's activity
tree_power:
	@for db in $(AREA_DIR)/final.odb $(CLOCK_DIR)/1_tree.odb; do \
	  env BUILD_DIR=$(CLOCK_DIR) KIT_DIR=$(KIT_DIR) CHECK_DB=$$db ACTIVITY=build/signoff/area/activity/activity.tcl \
	    $(OPENROAD) scripts/tree_power.tcl || exit 1; \
	done

# Trace the rebuilt tree's clock paths through the stage's databases, on the placement estimate and on extraction
CLOCK_PATHS_DIR = $(CLOCK_DIR)/reports/clock_paths
clock_paths: clock_rebuild
	@mkdir -p $(CLOCK_PATHS_DIR)
	env BUILD_DIR=$(CLOCK_DIR) KIT_DIR=$(KIT_DIR) CHECK_DB=$(CLOCK_DIR)/1_tree.odb OUT_DIR=$(CLOCK_PATHS_DIR) LABEL=tree \
	  $(OPENROAD) scripts/clock_paths.tcl
	@rounds=""; for db in $(CLOCK_DIR)/2_repair_*.odb; do \
	  stage=$$(basename $$db .odb); rounds="$$rounds $$stage"; \
	  env BUILD_DIR=$(CLOCK_DIR) KIT_DIR=$(KIT_DIR) CHECK_DB=$$db SPEF_SLOW=$(CLOCK_DIR)/$${stage}_slow.spef \
	    SPEF_FAST=$(CLOCK_DIR)/$${stage}_fast.spef OUT_DIR=$(CLOCK_PATHS_DIR) LABEL=$$stage \
	    $(OPENROAD) scripts/clock_paths.tcl || exit 1; \
	done; \
	last=$$(ls $(CLOCK_DIR)/2_repair_*.odb | sort | tail -1 | xargs basename | sed 's/.odb$$//'); \
	python3 scripts/clock_paths.py paths $(CLOCK_PATHS_DIR)/$$last $(CLOCK_DIR)/$${last}_slow.spef 10 \
	  > $(CLOCK_PATHS_DIR)/paths.txt && \
	python3 scripts/clock_paths.py rounds $(CLOCK_PATHS_DIR) $$rounds > $(CLOCK_PATHS_DIR)/rounds.txt && \
	echo "clock_paths: written to $(CLOCK_PATHS_DIR)"

# Report the clock network of the area-recovered and the rebuilt database from their sign-off power and parasitics
clock_report:
	@for name in area clock; do \
	  openroad -python -no_init -no_splash -exit scripts/clock_report.py build/$$name/final.odb \
	    build/signoff/$$name/power/instances.tsv build/signoff/$$name/parasitics/typ_1p20V_25C.spef \
	    build/$$name/reports/clock_network || exit 1; \
	done

# Draw every layout for the run records, the rebuilt-tree database as the main picture
layout_image: final eco_final area_final clock_final
	@mkdir -p runs
	klayout -zz -r flow/layout_image.py -rd in_gds=$(BUILD_DIR)/final.gds -rd out_png=runs/layout_frozen.png
	klayout -zz -r flow/layout_image.py -rd in_gds=$(ECO_DIR)/final.gds -rd out_png=runs/layout_eco.png
	klayout -zz -r flow/layout_image.py -rd in_gds=$(AREA_DIR)/final.gds -rd out_png=runs/layout_area.png
	klayout -zz -r flow/layout_image.py -rd in_gds=$(CLOCK_DIR)/final.gds -rd out_png=runs/layout.png

# Draw the metal change's layout
layout_image_metal: metal_final
	@mkdir -p runs
	klayout -zz -r flow/layout_image.py -rd in_gds=$(METAL_DIR)/final.gds -rd out_png=runs/layout_metal.png

# Measure the routed wire of the tie nets before and after the area recovery
tie_wire: eco_final area_final
	openroad -python -no_init -no_splash -exit scripts/tie_wire.py $(ECO_DIR)/final.odb
	openroad -python -no_init -no_splash -exit scripts/tie_wire.py $(AREA_DIR)/final.odb

# Count the buffers and inverters of every database by origin
buffer_origins: final eco_final area_final
	@for dir in $(BUILD_DIR) $(ECO_DIR) $(AREA_DIR); do \
	  $(OPENROAD) -db $$dir/final.odb scripts/buffer_origins.tcl || exit 1; \
	done

# Hold the placed design to the floorplan, scan, size and ECO-room targets
checks: place
	$(OPENROAD) scripts/cell_count.tcl
	$(OPENROAD) -db $(BUILD_DIR)/6_place.odb scripts/check_floorplan.tcl
	$(OPENROAD) -db $(BUILD_DIR)/6_place.odb scripts/cell_count.tcl
	$(OPENROAD) -db $(BUILD_DIR)/6_place.odb scripts/density.tcl
	$(OPENROAD) -db $(BUILD_DIR)/6_place.odb scripts/hold_area.tcl

# Measure clock skew and insertion delay on the final layout, with the last extraction of the repair stage
clock_tree: final
	CHECK_DB=$(BUILD_DIR)/final.odb SPEF_SLOW=$(BUILD_DIR)/9_repair_slow.spef SPEF_FAST=$(BUILD_DIR)/9_repair_fast.spef \
	  $(OPENROAD) scripts/clock_tree.tcl

# Report the worst paths of the final layout at each corner and mode, with the last extraction of the repair stage
WORST_PATHS = for corner in slow fast; do for mode in func shift; do \
	  CHECK_DB=$$dir/final.odb SPEF=$$dir/9_repair_$$corner.spef CORNER=$$corner MODE=$$mode \
	  $(OPENROAD) scripts/worst_paths.tcl > $$dir/reports/worst_$${corner}_$$mode.rpt 2>&1 || \
	  { tail -3 $$dir/reports/worst_$${corner}_$$mode.rpt; exit 1; }; \
	  echo "worst_paths: $$corner $$mode" && grep -m1 "^worst_paths: *[+-][0-9]" $$dir/reports/worst_$${corner}_$$mode.rpt || true; done; done
worst_paths: final
	@mkdir -p $(BUILD_DIR)/reports
	@dir=$(BUILD_DIR); $(WORST_PATHS)

worst_paths_eco: eco_final
	@dir=$(ECO_DIR); export KIT_DIR=$(KIT_DIR); $(WORST_PATHS)

worst_paths_area: area_final
	@dir=$(AREA_DIR); export KIT_DIR=$(KIT_DIR); $(WORST_PATHS)

worst_paths_clock: clock_final
	@dir=$(CLOCK_DIR); export KIT_DIR=$(KIT_DIR); $(WORST_PATHS)

worst_paths_spare: spare_final
	@dir=$(SPARE_DIR); export KIT_DIR=$(KIT_DIR); $(WORST_PATHS)

worst_paths_metal: metal_final
	@dir=$(METAL_DIR); export KIT_DIR=$(KIT_DIR); $(WORST_PATHS)

# Check that no control output is unknown after both resets
CHECK_DIR ?= build/checks
reset_xcheck:
	scripts/reset_xcheck.sh $(CHECK_DIR)/reset_xcheck

# Check a control reset asserted in each cycle around a frame start
control_reset:
	scripts/control_reset.sh $(CHECK_DIR)/control_reset

# List the core_clk registers that the control reset's assertion reaches without a core_clk stage
reset_paths:
	python3 scripts/reset_paths.py $(CHECK_DIR)/reset_paths

# Time the configuration clear through the cleared registers' clear arcs, at the slow and the fast corner
CLEAR_PATHS = for corner in slow fast; do \
	  CHECK_DB=$$dir/final.odb SPEF=$$dir/9_repair_$$corner.spef CORNER=$$corner \
	  $(OPENROAD) scripts/clear_paths.tcl > $$dir/reports/clear_paths_$$corner.rpt 2>&1 || \
	  { tail -3 $$dir/reports/clear_paths_$$corner.rpt; exit 1; }; \
	  grep "^clear_paths: [+-]" $$dir/reports/clear_paths_$$corner.rpt; done

# Shift a pattern through every chain of the placed netlist
scan_flush: place
	scripts/scan_flush.sh $(BUILD_DIR)/6_place.odb $(BUILD_DIR)/scan_chains.txt $(CHECK_DIR)/scan_flush

# Antenna check of a database's GDS with the macros' own metal and gates, which check_antennas does not see
ANTENNA_GDS = scripts/antenna_gds.sh
antenna_frozen: final
	$(ANTENNA_GDS) $(BUILD_DIR)/final.gds $(CHECK_DIR)/antenna_frozen
antenna_eco: eco_final
	$(ANTENNA_GDS) $(ECO_DIR)/final.gds $(CHECK_DIR)/antenna_eco
antenna_area: area_final
	$(ANTENNA_GDS) $(AREA_DIR)/final.gds $(CHECK_DIR)/antenna_area
antenna_clock: clock_final
	$(ANTENNA_GDS) $(CLOCK_DIR)/final.gds $(CHECK_DIR)/antenna_clock

# Try the antenna check on the kit's SRAM alone, which must pass, and on the same SRAM with a 200 um Metal2 wire on
# one input and no driver, which must fail on Metal2
antenna_selftest:
	@dir=$(CHECK_DIR)/antenna_selftest; top=RM_IHPSG13_1P_256x48_c2_bm_bist; rm -rf $$dir; \
	klayout -b -r scripts/antenna_selftest.py -rd out_dir=$$dir && \
	env TOP_CELL=$$top ANTENNA_THREADS=2 $(ANTENNA_GDS) $$dir/sram.gds $$dir/sram > $$dir/sram.txt 2>&1 || \
	  { cat $$dir/sram.txt; echo "antenna_selftest: the SRAM alone did not pass"; exit 1; }; \
	env TOP_CELL=$$top ANTENNA_THREADS=2 $(ANTENNA_GDS) $$dir/sram_wire.gds $$dir/wire > $$dir/wire.txt 2>&1 && \
	  { echo "antenna_selftest: the SRAM with the wire passed"; exit 1; }; \
	grep -q "^antenna_report: FAIL:" $$dir/wire.txt && grep -q "^antenna_report: item Ant.b_Metal2 at " $$dir/wire.txt || \
	  { cat $$dir/wire.txt; echo "antenna_selftest: the SRAM with the wire did not fail on Metal2"; exit 1; }; \
	grep "^antenna_report: item Ant.b_Metal2" $$dir/wire.txt; \
	echo "antenna_selftest: the SRAM alone passed and the SRAM with the wire failed"

# Own checks of the frozen database, each run even when one before it fails
checks_frozen: final
	@status=0; \
	for script in check_floorplan cell_count density hold_area; do \
	  $(OPENROAD) -db $(BUILD_DIR)/final.odb scripts/$$script.tcl || { echo "checks_frozen: $$script failed"; status=1; }; \
	done; \
	$(MAKE) clock_tree || { echo "checks_frozen: clock_tree failed"; status=1; }; \
	scripts/scan_flush.sh $(BUILD_DIR)/final.odb $(BUILD_DIR)/scan_chains.txt $(CHECK_DIR)/scan_flush || \
	  { echo "checks_frozen: scan_flush failed"; status=1; }; \
	$(MAKE) worst_paths || { echo "checks_frozen: worst_paths failed"; status=1; }; \
	dir=$(BUILD_DIR); $(CLEAR_PATHS) || { echo "checks_frozen: clear_paths failed"; status=1; }; \
	$(ANTENNA_GDS) $(BUILD_DIR)/final.gds $(CHECK_DIR)/antenna_frozen || { echo "checks_frozen: antenna_gds failed"; status=1; }; \
	exit $$status

# Own checks of a database changed by ECO, against the frozen one
#
# The density check is left out, because it measures the room kept for the kit update, which the ECO has used.
define CHECKS_CHANGED
	@status=0; \
	for script in banned_cells cell_count $(2); do \
	  $(OPENROAD) -db $(1)/final.odb scripts/$$script.tcl || { echo "$(3): $$script failed"; status=1; }; \
	done; \
	env HOLD_BUDGET_PCT=8 $(OPENROAD) -db $(1)/final.odb scripts/hold_area.tcl || \
	  { echo "$(3): hold_area failed"; status=1; }; \
	env FROZEN_DEF=$(BUILD_DIR)/final.def $(OPENROAD) -db $(1)/final.odb scripts/check_floorplan.tcl || \
	  { echo "$(3): check_floorplan failed"; status=1; }; \
	python3 scripts/pin_table.py check $(BUILD_DIR)/final.odb $(1)/final.odb || \
	  { echo "$(3): pin_table failed"; status=1; }; \
	env BUILD_DIR=$(1) KIT_DIR=$(KIT_DIR) CHECK_DB=$(1)/final.odb SPEF_SLOW=$(1)/9_repair_slow.spef \
	  SPEF_FAST=$(1)/9_repair_fast.spef $(OPENROAD) scripts/clock_tree.tcl || \
	  { echo "$(3): clock_tree failed"; status=1; }; \
	scripts/scan_flush.sh $(1)/final.odb $(or $(5),$(BUILD_DIR)/scan_chains.txt) $(CHECK_DIR)/scan_flush_$(4) || \
	  { echo "$(3): scan_flush failed"; status=1; }; \
	$(MAKE) worst_paths_$(4) || { echo "$(3): worst_paths failed"; status=1; }; \
	dir=$(1); export KIT_DIR=$(KIT_DIR); $(CLEAR_PATHS) || { echo "$(3): clear_paths failed"; status=1; }; \
	$(ANTENNA_GDS) $(1)/final.gds $(CHECK_DIR)/antenna_$(4) || { echo "$(3): antenna_gds failed"; status=1; }; \
	exit $$status
endef

checks_eco: eco
	$(call CHECKS_CHANGED,$(ECO_DIR),,checks_eco,eco)

# The area-recovered database is also held to the tie sharing rule
checks_area: area_eco
	$(call CHECKS_CHANGED,$(AREA_DIR),tie_rule,checks_area,area)

# The rebuilt-tree database is held to the same checks as the area-recovered one
checks_clock: clock_eco
	$(call CHECKS_CHANGED,$(CLOCK_DIR),tie_rule,checks_clock,clock)

# The spare base is also held to the spare plan, and to the rebuilt-tree database's figures once both are signed off
checks_spare: export SPARE_GROUPS := $(SPARE_DIR)/spare_groups.tsv
checks_spare: spare_eco
	$(call CHECKS_CHANGED,$(SPARE_DIR),tie_rule spare_reach,checks_spare,spare)

spare_targets:
	python3 scripts/base_compare.py build/signoff/clock/report.json build/signoff/spare/report.json \
	  $(CLOCK_DIR)/final.def $(SPARE_DIR)/final.def --slack_fall_ns 0.006 --clock_rise_mw 0.02 --total_rise_mw 0.03 \
	  --same_hold_buffers

# The metal database keeps the spare base's rules, accepts its emptied ties and shifts through its own chains
checks_metal: export TIE_EMPTIED := eco/metal/emptied_ties.txt
checks_metal: export SPARE_USED := 1
checks_metal: export SPARE_GROUPS := $(SPARE_DIR)/spare_groups.tsv
checks_metal: metal_eco
	$(call CHECKS_CHANGED,$(METAL_DIR),tie_rule spare_reach,checks_metal,metal,$(METAL_DIR)/scan_chains.txt)

metal_targets:
	python3 scripts/base_compare.py build/signoff/spare/report.json build/signoff/metal/report.json \
	  $(SPARE_DIR)/final.def $(METAL_DIR)/final.def --setup_floor_ns 0.30 --hold_floor_ns 0.040 --same_hold_buffers

# Judge each database with the sign-off command and record its figures
signoff_frozen: frozen_views
	$(SIGNOFF) --record --out build/signoff/full

signoff_eco: eco_views
	signoff run signoff/fpr_engine_eco.toml -j $(NUM_CORES) --record --out build/signoff/eco

signoff_area: area_views
	signoff run signoff/fpr_engine_area.toml -j $(NUM_CORES) --record --out build/signoff/area

signoff_clock: clock_views
	signoff run signoff/fpr_engine_clock.toml -j $(NUM_CORES) --record --out build/signoff/clock

signoff_spare: spare_views
	signoff run signoff/fpr_engine_spare.toml -j $(NUM_CORES) --record --out build/signoff/spare

signoff_metal: metal_views
	signoff run signoff/fpr_engine_metal.toml -j $(NUM_CORES) --record --out build/signoff/metal

# Rebuild the frozen, ECO, area-recovered and rebuilt-tree databases from the RTL, judge each, and run the project's
# own checks; fail at the end if any failed
#
# The spare base and the metal change are not built here (make spare_eco, metal_eco, signoff_spare, signoff_metal).
signoff:
	$(MAKE) clean_flow
	$(MAKE) final
	@status=0; \
	$(MAKE) -k -j4 -Otarget signoff_frozen signoff_eco signoff_area signoff_clock \
	  checks_frozen checks_eco checks_area checks_clock reset_xcheck control_reset reset_paths || status=1; \
	exit $$status

# Check the RTL, the testbench and the mutants
SIGNOFF = signoff run signoff/fpr_engine.toml -j $(NUM_CORES)
function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/function

# Check the placed design's constraints and taps in every mode and corner
early: place
	$(SIGNOFF) --early $(BUILD_DIR)/6_place.odb --out build/signoff/early

# Run the flow through global and detailed placement and hold it to the floorplan and scan targets
#
# The check reads the legalized database, because global placement leaves some cells overlapping the notch, which
# legalization removes.
flow_ci: place
	$(OPENROAD) scripts/cell_count.tcl
	$(OPENROAD) -db $(BUILD_DIR)/6_place.odb scripts/check_floorplan.tcl

# Check the patched testbench on the patched RTL of the metal change, whose configuration names the updated kit
#
# The current release does not carry the metal change, so CI leaves this out.
metal_function: metal_sources kit
	signoff run signoff/fpr_engine_metal.toml -j $(NUM_CORES) --only design,bench --out build/signoff/metal_function

# Run every check of a landing
ci: function control_reset reset_paths antenna_selftest flow_ci early

clean_flow:
	rm -rf $(BUILD_DIR) $(KIT_DIR) $(ECO_DIR) $(AREA_DIR) $(CLOCK_DIR) $(SPARE_DIR) $(METAL_DIR)
