# -----------------------------------------------------------------------------
# timing_model.tcl : Liberty view of the block, one mode and corner
# -----------------------------------------------------------------------------
source flow/common.tcl

set mode    $::env(VIEW_MODE)
set corner  $::env(VIEW_CORNER)
set views   $::env(VIEWS_DIR)
set library ${design}_${mode}_$corner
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
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name $library -cell_name $design $views/$library.lib
