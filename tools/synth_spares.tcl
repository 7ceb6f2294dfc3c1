# -----------------------------------------------------------------------------
# synth_spares.tcl : gatesyn script for a metal-only change on spare cells
# -----------------------------------------------------------------------------
# Maps the change at the cut points (CUT_RTL) onto the cell types of the
# spare modules alone, LVT at the slow corner. Registers map to DFFHQNx1,
# whose pins the spare scan flop shares.
set cut_dir $::env(CUT_DIR)
file mkdir $cut_dir

set_thread_count 4

foreach liberty $::env(LIB_FILES) {
  if {[string match *_LVT_* [file tail $liberty]]} {
    read_liberty $liberty
  }
}

# The spare module's types, and the plain flop in place of its scan flop
set spare_types {INVx1 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 BUFx2 DFFHQNx1 TIEHIx1 TIELOx1}
set_dont_use {*}
set allowed {}
foreach type $spare_types {
  lappend allowed ${type}_ASAP7_75t_L
}
unset_dont_use $allowed
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top hold_cut $::env(CUT_RTL)
link_design hold_cut

synthesize
write_netlist -flat $cut_dir/hold_cut.v

# Cells by type
report_cell_usage > $cut_dir/cells.rpt
set summary [open $cut_dir/cell_summary.rpt w]
set usage [open $cut_dir/cells.rpt]
while {[gets $usage line] >= 0} {
  if {[regexp {^\s*(\d+)\s+[\d.]+\s+(\S+_ASAP7_75t_L)$} $line -> count cell]} {
    puts $summary [format "%-28s %4d" $cell $count]
  }
}
close $usage
close $summary
