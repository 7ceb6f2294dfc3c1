# -----------------------------------------------------------------------------
# route.tcl : global and detailed routing, then fill
# -----------------------------------------------------------------------------
source flow/common.tcl
source flow/corners.tcl

load_scenes cts
reread_constraints

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

set block   [ord::get_db_block]
set reports $build/route
file mkdir $reports

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------
# The platform's flat reduction of every layer's capacity. Signal routing
# stops at M7, whose bands over the macro blocks are blockages, and M1 only
# reaches the cell pins. A gcell edge short of real tracks stops the stage.
# An edge over the reduced capacity that still has free tracks is accepted.
set_global_routing_layer_adjustment M2-M7 0.25

# The macro pins are 24 nm squares at the edge that faces the channel, with
# the macro's own supply shapes 48 nm further in. Left to itself the router
# lands M5 stubs on the pins right at that edge, where the stubs of
# neighbouring pins and the supply shapes collide. An M5 blockage along
# each pin edge, taken out again after routing, makes every pin take an M4
# stub into the channel and its via on a free M5 track there.
set pin_keepout {}
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x_low  [expr {[$box xMax] - [dbu 0.1]}]
    set x_high [expr {[$box xMax] + [dbu 0.036]}]
  } else {
    set x_low  [expr {[$box xMin] - [dbu 0.036]}]
    set x_high [expr {[$box xMin] + [dbu 0.1]}]
  }
  lappend pin_keepout [odb::dbObstruction_create $block $m5 $x_low [$box yMin] $x_high [$box yMax]]
}

# The abstract leaves M7 open over the west and east die margins for the
# top's buses. A variant blocks M7 there while it routes (option
# m7_margins), since the grade's router once ran an input's wire up the
# east margin on M7.
if {[flow_option m7_margins 0]} {
  set m7   [[ord::get_db_tech] findLayer M7]
  set die  [$block getDieArea]
  set core [$block getCoreArea]
  lappend pin_keepout [odb::dbObstruction_create $block $m7 [$die xMin] [$die yMin] [$core xMin] [$die yMax]]
  lappend pin_keepout [odb::dbObstruction_create $block $m7 [$core xMax] [$die yMin] [$die xMax] [$die yMax]]
}

# The router writes its congestion report only where some gcell edge is
# over capacity. An empty report is written otherwise, so that the reports
# that read it tell a clean route from a missing one. A report left by an
# earlier run in the same folder is removed first, or it would stand for a
# clean route.
file delete -force $reports/congestion.rpt $reports/congestion_repaired.rpt
proc keep_congestion_report {path} {
  if {![file exists $path]} {
    set report [open $path w]
    puts $report "# no gcell edge over the adjusted capacity"
    close $report
  }
}

global_route -congestion_report_file $reports/congestion.rpt -verbose
keep_congestion_report $reports/congestion.rpt

estimate_parasitics -global_routing
report_scenes $reports/slack_global.rpt

# -----------------------------------------------------------------------------
# Repair on the global routes
# -----------------------------------------------------------------------------
# Hold is repaired again with the same 10 ps margin and the delay cells freed
# for it alone, now that the wires have their routed lengths.
# scan_en is freed for the repair of slew, as at placement, and the
# constraints of both modes are read again after it.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design {*}[design_repair_options]
reread_constraints
repair_timing -setup
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 10
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# A delay cell dropped between far pins can break the slew limit, as after
# the trees. A variant may repair slew again here (option hold_slew_repair).
if {[flow_option hold_slew_repair 0]} {
  repair_design {*}[design_repair_options]
}
join_bounds
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
keep_congestion_report $reports/congestion_repaired.rpt

estimate_parasitics -global_routing
report_scenes $reports/slack_global_repaired.rpt

# The setup repair sizes every cell for area, and under case analysis it
# sees no slew on the scan_en tree, so it can shrink a driver there below
# its wire. A variant repairs the scan_en tree once more on the finished
# global routes, with scan_en freed (option scan_en_slew).
#
# Joining a repair buffer to the bound of its loads can move it far from its
# driver, whose net then spans the distance: one inverter of the grade's
# tree drove 123 um this way at 409 ps. With scan_en_slew=2 the tree is
# repaired again on the legal places.
if {[flow_option scan_en_slew 0]} {
  global_route -start_incremental
  for {set pass 0} {$pass < [flow_option scan_en_slew 0]} {incr pass} {
    unset_case_analysis [get_ports scan_en]
    repair_design {*}[design_repair_options]
    reread_constraints
    join_bounds
    detailed_placement
    check_placement
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Detailed routing is started only on a route that nearly meets setup at SS.
set setup_floor -20.0
set worst [worst_slack -max -scene ss_func]
if {$worst < $setup_floor} {
  error "setup at SS is $worst ps after repair on the global routes, below $setup_floor ps"
}

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------
detailed_route -output_drc $reports/drc.rpt -verbose 1

foreach obstruction $pin_keepout {
  odb::dbObstruction_destroy $obstruction
}

# ASAP7 has no antenna rules, so the count is a check on the deck only.
check_antennas -report_file $reports/antenna.rpt

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires. Each gap takes the filler of its neighbours' Vt.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

save_stage route

# -----------------------------------------------------------------------------
# Reports on extracted wires
# -----------------------------------------------------------------------------
# Extraction drops the router's patches, so it runs after the stage is saved.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_scenes $reports/slack.rpt
foreach scene {ss_func tt_func ff_func ss_shift} {
  report_clock_latency -scenes $scene > $reports/latency_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
if {[flow_option scan_en_slew 0]} {
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -max_capacitance -violators > $reports/electrical_scan_en.rpt
  reread_constraints
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $reports/hold_paths.rpt
