# -----------------------------------------------------------------------------
# final.tcl : final database, DEF, netlist and cell counts
# -----------------------------------------------------------------------------
source flow/common.tcl

load_stage clock_eco 0

set block [ord::get_db_block]
set reports $build/final
file mkdir $reports

save_stage final
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} \
  $build/final/$design.v

# -----------------------------------------------------------------------------
# Cell counts
# -----------------------------------------------------------------------------
# Hold cells are those that hold repair named, standard cells leave out the
# macros, taps and fillers, and the threshold share is by cell area.
proc cell_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

foreach kind {cells hold clock slvt} {
  set count($kind) 0
  set area($kind)  0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} $name]} {
    continue
  }
  set kinds cells
  if {[string match hold* [$inst getName]]} {
    lappend kinds hold
  }
  if {[string match clkbuf* [$inst getName]]} {
    lappend kinds clock
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    lappend kinds slvt
  }
  foreach kind $kinds {
    incr count($kind)
    set area($kind) [expr {$area($kind) + [cell_area $master]}]
  }
}

set report [open $reports/cells.rpt w]
puts $report [format "%-24s %8s %10s %8s" kind cells "area um2" "area %"]
foreach kind {cells hold clock slvt} {
  puts $report [format "%-24s %8d %10.1f %8.2f" $kind $count($kind) $area($kind) \
    [expr {100.0 * $area($kind) / $area(cells)}]]
}
close $report
