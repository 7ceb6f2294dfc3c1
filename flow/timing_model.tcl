# -----------------------------------------------------------------------------
# timing_model.tcl : Liberty view of the routed block, one corner
# -----------------------------------------------------------------------------
source flow/common.tcl

set corner $::env(VIEW_CORNER)
set views  $build/views
file mkdir $views

# Only this corner's libraries are read. With all three loaded, the fast
# model took the slow minimum periods and the typical operating point.
foreach liberty $::env(VIEW_LIB_FILES) {
  read_liberty $liberty
}
read_db $build/final/$design.odb

# The parasitics come first, because the port budgets are placed against the
# mean clock arrival when the constraints are read.
read_spef $build/final/$design.spef

set ::clock_tree_built     1
set ::without_driving_cell 1
read_sdc $::env(SDC_FILE)

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $views/${design}_$corner.lib
