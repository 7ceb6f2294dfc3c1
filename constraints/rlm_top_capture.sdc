# -----------------------------------------------------------------------------
# rlm_top_capture.sdc : scan capture mode constraints, ps and fF
# -----------------------------------------------------------------------------
# A capture cycle: test_mode 1 and scan_en 0. scan_clk clocks all four trees
# through the clock muxes, and every flop captures its D input. The budgets
# are those of the RLM block specification, section 21 (capture mode).

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name scan_clk -period 10000.000 [get_ports scan_clk]

set_clock_uncertainty -setup 300.000 [get_clocks scan_clk]
set_clock_uncertainty -hold   10.000 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The four clock muxes select scan_clk. scan_en is not held: it is a timed
# input below, so its tree is timed to every SE and TE pin, and both inputs
# of every scan flop's mux are timed.
set_case_analysis 1 [get_ports test_mode]

# The functional clocks reach no register while the muxes select scan_clk.
# They are held low to keep them out of the timing graph.
set_case_analysis 0 [get_ports {core_clk fe1_clk fe2_clk ring_clk}]

source [file join [file dirname [info script]] rlm_top_common.tcl]
source /opt/signoff/sdc.tcl

set scan_edge [at_mean_arrival scan_clk]

# -----------------------------------------------------------------------------
# scan_en
# -----------------------------------------------------------------------------
# scan_en falls before the capture edge and rises after it. Its late edge
# leaves 10 ns less 300 ps of uncertainty, about 1 ns for its tree, OCV and
# the gates' earlier clock, and the SE setup. Its early edge covers the hold
# of the loads clocked after the mean arrival. A build whose fixed scan_en
# tree is slower sets an earlier late edge before it reads this file.
if {![info exists scan_en_late]} {
  set scan_en_late 8500.000
}
set_input_delay {*}$scan_edge -max $scan_en_late [get_ports scan_en]
set_input_delay {*}$scan_edge -min 300.000 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
# The tester drives and strobes the chains at half the scan period, as in
# shift. In a capture cycle SI is timed but not selected.
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

set_input_delay  {*}$scan_edge -max 5000.000 $scan_inputs
set_input_delay  {*}$scan_edge -min    0.000 $scan_inputs
set_output_delay {*}$scan_edge -max 5000.000 $scan_outputs
set_output_delay {*}$scan_edge -min    0.000 $scan_outputs

# -----------------------------------------------------------------------------
# Functional ports
# -----------------------------------------------------------------------------
# The tester applies every functional input, the resets among them, between
# 1.0 and 5.0 ns after a scan_clk edge, so it holds the value that a capture
# edge samples for at least 1.0 ns after that edge. It strobes every
# functional output 5.0 ns before the next edge, and the output may change
# from the edge on.
set functional_inputs [get_ports {
  fe1_pilot_valid fe1_pilot_data* fe1_pilot_resource* fe1_pilot_slot*
  fe1_pilot_symbol* fe1_pilot_last fe1_frame_start
  fe2_pilot_valid fe2_pilot_data* fe2_pilot_resource* fe2_pilot_slot*
  fe2_pilot_symbol* fe2_pilot_last fe2_frame_start
  ind1_ready ind2_ready
  ring_in_valid ring_in_data*
  core_rst_n fe1_rst_n fe2_rst_n ring_rst_n
}]
set functional_outputs [get_ports {
  fe1_pilot_ready fe2_pilot_ready
  ind1_valid ind1_data* ind2_valid ind2_data*
  ring_out_valid ring_out_data*
}]

set_input_delay  {*}$scan_edge -max 5000.000 $functional_inputs
set_input_delay  {*}$scan_edge -min 1000.000 $functional_inputs
set_output_delay {*}$scan_edge -max 5000.000 $functional_outputs
set_output_delay {*}$scan_edge -min    0.000 $functional_outputs
