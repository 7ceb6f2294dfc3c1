# -----------------------------------------------------------------------------
# rlm_top_shift.sdc : scan shift mode constraints, ps and fF
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name scan_clk -period 10000.000 [get_ports scan_clk]

set_clock_uncertainty -setup 300.000 [get_clocks scan_clk]
set_clock_uncertainty -hold   10.000 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The four clock muxes select scan_clk, and every scan flop and clock gate
# is held in shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks reach no register while the muxes select scan_clk.
# They are held low to keep them out of the timing graph.
set_case_analysis 0 [get_ports {core_clk fe1_clk fe2_clk ring_clk}]

source [file join [file dirname [info script]] rlm_top_common.tcl]
source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
# The tester drives and strobes the chains at half the scan period.
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set scan_edge    [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_edge -max 5000.000 $scan_inputs
set_input_delay  {*}$scan_edge -min    0.000 $scan_inputs
set_output_delay {*}$scan_edge -max 5000.000 $scan_outputs
set_output_delay {*}$scan_edge -min    0.000 $scan_outputs

# -----------------------------------------------------------------------------
# Functional ports
# -----------------------------------------------------------------------------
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

# With scan_en at 1 no flop captures a functional input and no functional
# output is strobed. These ports are bounded as asynchronous.
set_max_delay 5000.000 -from $functional_inputs
set_false_path -hold    -from $functional_inputs
set_max_delay 5000.000 -to   $functional_outputs
set_false_path -hold    -to   $functional_outputs

# -----------------------------------------------------------------------------
# Crossings between the trees
# -----------------------------------------------------------------------------
# In shift the functional crossings become paths between the four trees on
# one clock. With scan_en at 1 no functional D input is captured, so hold is
# removed at the first synchronizer stages and at the held-data captures.
# scripts/check_shift_exceptions.tcl proves on the placed netlist that every
# pin below is a scan flop's D or a clock gate's ENA with SE from scan_en.
set_false_path -hold -to [concat $first_stages_core $first_stages_fe1 $first_stages_fe2 $first_stages_ring]
set_false_path -hold -from $occasion_words -to [get_pins u_estimator.*/D]
set_false_path -hold -from $mailbox_requests -to [get_pins {
  u_core_regs.*/D u_core_regs.*/ENA
  u_fe1_regs.*/D  u_fe1_regs.*/ENA
  u_fe2_regs.*/D  u_fe2_regs.*/ENA
}]
set_false_path -hold -from $mailbox_answers -to [get_pins u_ring.*/D]
