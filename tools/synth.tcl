# -----------------------------------------------------------------------------
# synth.tcl : gatesyn script for rlm_top at the slow corner
# -----------------------------------------------------------------------------
set design    $::env(DESIGN)
set synth_dir $::env(SYNTH_DIR)
file mkdir $synth_dir

set_thread_count 8

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# LVT comes first and is the only sequential library, so every flop, latch
# and clock gate is LVT. The macro Liberty is in ns and must come last,
# because the first file sets the units.
foreach liberty $::env(LIB_FILES) {
  read_liberty $liberty
}

# The platform's congestion list, the scan flops (swapped in after the
# floorplan), the clock gates (only the instantiated ones stand) and
# DFFHQx4, which has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H} -per_port

# Area recovery (SYNTH_VT_PRICE): the share by which the leakiest twin of a
# cell counts as larger, below the default of 0.04, so that a late path
# takes a faster threshold before a larger size and keeps its footprint.
if {[info exists ::env(SYNTH_VT_PRICE)] && $::env(SYNTH_VT_PRICE) ne ""} {
  set_layout_estimate -figures [list leak_price $::env(SYNTH_VT_PRICE)]
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
# Registers are kept one for one with the RTL and never hold a complement,
# so that the sign-off RTL check and the equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The pilot buffer keeps its ports, so that its bank rotation stays behind
# the read registers and is not merged with the estimator's group select.
# Only the rotated read data then leaves each macro block.
set_keep_hierarchy -in_place rlm_pilot_buffer

read_rtl -top $design {*}$::env(RTL_FILES)
link_design $design

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# A build may ask for a longer search (SYNTH_EFFORT), which trades run time
# for period and area.
set effort medium
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort $::env(SYNTH_EFFORT)
}
synthesize -effort $effort -stages $synth_dir/stages

write_netlist -flat $synth_dir/$design.v

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_cell_usage > $synth_dir/cells.rpt

# Cell count with and without buffers
set cells   0
set buffers 0
set flops   0
# Only the totals of the design hierarchy count, not the kept module's own.
set usage [open $synth_dir/cells.rpt]
set totals 0
while {[gets $usage line] >= 0} {
  if {[string match "=== design hierarchy ===*" $line]} {
    set totals 1
  }
  if {!$totals || ![regexp {^\s*(\d+)\s+[\d.]+\s+(\S+_ASAP7_75t_\S+)$} $line -> count cell]} {
    continue
  }
  incr cells $count
  if {[string match BUF* $cell]} {
    incr buffers $count
  }
  if {[string match DFF* $cell]} {
    incr flops $count
  }
}
close $usage
if {!$totals} {
  error "cells.rpt has no totals of the design hierarchy"
}
set summary [open $synth_dir/cell_summary.rpt w]
puts $summary [format "%-28s %8d" "Standard cells" $cells]
puts $summary [format "%-28s %8d" "Buffers" $buffers]
puts $summary [format "%-28s %8d" "Standard cells, no buffers" [expr {$cells - $buffers}]]
puts $summary [format "%-28s %8d" "Flip-flops" $flops]
close $summary

report_design_area > $synth_dir/area.rpt
report_checks -path_count 20 > $synth_dir/timing.rpt
report_results > $synth_dir/results.rpt
