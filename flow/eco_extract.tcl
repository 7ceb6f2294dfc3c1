# -----------------------------------------------------------------------------
# eco_extract.tcl : parasitics of the ECO layout
# -----------------------------------------------------------------------------
source flow/common.tcl

load_stage eco/final 0

# The kit gives one set of extraction rules, so the one SPEF serves every
# corner.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/eco/final/$design.spef
