# -----------------------------------------------------------------------------
# eco_extract.tcl : parasitics of the ECO layout
# -----------------------------------------------------------------------------
source flow/common.tcl

# ECO_STAGE names the ECO's stage from the build folder (eco/final by default)
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco/final"}]
load_stage $stage 0

# The kit gives one set of extraction rules, so the one SPEF serves every
# corner.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/$stage/$design.spef
