# -----------------------------------------------------------------------------
# place.tcl : timing-driven placement with the scan chains
# -----------------------------------------------------------------------------
source flow/common.tcl

load_stage scan_stitch

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# The lockup latches enter unplaced, so placement goes on from the first one,
# at the density of the first placement.
global_placement -timing_driven -incremental -density [flow_option density 0.65] {*}[placement_options]

# scan_en is held by case analysis in both modes, so repair would see no
# slew on its tree, which reaches every scan flop and clock gate. It is
# freed for this repair and held again after it.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design {*}[design_repair_options]
set_case_analysis 0 [get_ports scan_en]

join_bounds
detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Timing repair at the slow corner
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup
join_bounds
detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
set reports $build/place
estimate_parasitics -placement
check_setup -verbose > $reports/check_setup.rpt
report_checks -path_delay max -group_path_count 1 -format end > $reports/worst_setup.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/setup_paths.rpt
report_design_area > $reports/utilization.rpt

save_stage place
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $build/place/$design.v
