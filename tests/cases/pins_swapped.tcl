# -----------------------------------------------------------------------------
# pins_swapped.tcl : a layout with two west-edge ports swapped
# -----------------------------------------------------------------------------
# Reads CASE_DEF, swaps the pin shapes of the two lowest ports on the west
# edge and writes CASE_OUT. Both stay on their edge, so the placement check
# must fail on the order alone.
foreach liberty $::env(LIB_FILES) {
  read_liberty $liberty
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(CASE_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]

set west {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    lappend west [list $bterm [$box yMin]]
  }
}
if {[llength $west] < 2} {
  error "fewer than two ports on the west edge of $::env(CASE_DEF)"
}
lassign [lsort -integer -index 1 $west] first second
set first  [lindex $first 0]
set second [lindex $second 0]

proc pin_shape {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  set box  [lindex [$bpin getBoxes] 0]
  return [list $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set a [pin_shape $first]
set b [pin_shape $second]
foreach {shape other} [list $a $b $b $a] {
  set bpin [lindex $shape 0]
  foreach box [$bpin getBoxes] {
    odb::dbBox_destroy $box
  }
  lassign $other - layer llx lly urx ury
  odb::dbBox_create $bpin $layer $llx $lly $urx $ury
}
puts "swapped [$first getName] and [$second getName]"
write_def $::env(CASE_OUT)
