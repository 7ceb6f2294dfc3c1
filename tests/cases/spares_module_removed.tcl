# -----------------------------------------------------------------------------
# spares_module_removed.tcl : a layout with one spare module taken out
# -----------------------------------------------------------------------------
# Reads CASE_DEF, removes the module nearest to the north-west of the core
# (a coarse-grid module that no other module stands in for) with its tie and
# flop nets, and writes CASE_OUT. The placement check must then fail.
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
set core  [$block getCoreArea]
set target_x [expr {[$core xMin] + 0.35 * [$core dx]}]
set target_y [expr {[$core yMax] - 0.1 * [$core dy]}]

set nearest ""
set best 1e30
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_lo$} [$inst getName] -> index]} {
    lassign [$inst getLocation] x y
    set d [expr {hypot($x - $target_x, $y - $target_y)}]
    if {$d < $best} {
      set best $d
      set nearest $index
    }
  }
}
if {$nearest eq ""} {
  error "no spare module in $::env(CASE_DEF)"
}

set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_${nearest}_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach name [list spare_${nearest}_tie spare_${nearest}_qn] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}
puts "removed spare_$nearest, $removed cells"
write_def $::env(CASE_OUT)
