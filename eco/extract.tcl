# Parasitic extraction with the updated rules
#
# Extraction drops the detailed router's patches from the database, so it runs in a session of its own on a written
# copy. The updated rules are nominal, and the capacitance is scaled by 1.12 for the slow corner and by 0.88 for the
# fast one, as in the frozen flow. The typical corner takes the nominal values, for the clock-tree ECO's check of hold
# at the typical corner.

set build_dir $::env(BUILD_DIR)
set stage $::env(EXTRACT_STAGE)
read_db $build_dir/$stage.odb

# Extract at the nominal corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(KIT_DIR)/IHP_rcx_patterns.rules

# Write one SPEF for each corner, each factor taken against the nominal values
write_spef $build_dir/${stage}_typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build_dir/${stage}_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $build_dir/${stage}_fast.spef
puts "extract: wrote $build_dir/${stage}_typ.spef, ${stage}_slow.spef and ${stage}_fast.spef"
