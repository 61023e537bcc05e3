# fpr_engine synthesis settings for ORFS

export DESIGN_NAME = fpr_engine
export DESIGN_NICKNAME = fpr_engine
export PLATFORM = ihp-sg13g2

# Sources
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/fpr_engine.flow.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)

# Map against the slow corner, where the clock is met
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export ABC_CLOCK_PERIOD_IN_PS = 8680

# Keep one module for each unit, so that each lane keeps its own registers, which flat synthesis would merge, and
# every cell name starts with its unit. Multiplier rows, adder trees and wrappers are flattened into their unit, so
# that constants at their ports fold away instead of becoming tie cells.
export SYNTH_HIERARCHICAL = 0
export SYNTH_KEEP_MODULES = \
  register_file$$fpr_engine.u_register_file \
  scan_sequencer$$fpr_engine.u_sequencer \
  afe_ingress$$fpr_engine.u_ingress \
  map_cache$$fpr_engine.u_map_cache \
  correction_lane$$fpr_engine.gen_lane[0].u_lane \
  correction_lane$$fpr_engine.gen_lane[1].u_lane \
  correction_lane$$fpr_engine.gen_lane[2].u_lane \
  correction_lane$$fpr_engine.gen_lane[3].u_lane \
  leakage_estimator$$fpr_engine.u_leakage \
  line_assembler$$fpr_engine.u_line_assembler

# Use the ABC script that gives the faster logic on this kit
export ABC_AREA = 1
