# -----------------------------------------------------------------------------
# rlm_top_func.sdc : functional mode constraints, ps and fF
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# A speed grade sets the core period and its setup uncertainty before it
# reads this file.
if {![info exists core_period]} {
  set core_period      1000.000
  set core_uncertainty   30.000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fe1_clk  -period  2034.505 [get_ports fe1_clk]
create_clock -name fe2_clk  -period  1356.337 [get_ports fe2_clk]
create_clock -name ring_clk -period 10000.000 [get_ports ring_clk]

set_clock_uncertainty -setup $core_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup  61.036 [get_clocks fe1_clk]
set_clock_uncertainty -setup  40.691 [get_clocks fe2_clk]
set_clock_uncertainty -setup 300.000 [get_clocks ring_clk]
set_clock_uncertainty -hold   10.000 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan is off. The clock muxes pass the functional clocks and every scan flop
# captures its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds scan_clk low outside shift, and the muxes block it anyway.
set_case_analysis 0 [get_ports scan_clk]

source [file join [file dirname [info script]] rlm_top_common.tcl]
source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# FR1 pilot interface
# -----------------------------------------------------------------------------
set fe1_inputs  [get_ports -filter "direction == input" {fe1_pilot_* fe1_frame_start}]
set fe1_outputs [get_ports fe1_pilot_ready]
set fe1_edge    [at_mean_arrival fe1_clk]

set_input_delay  {*}$fe1_edge -max 814.000 $fe1_inputs
set_input_delay  {*}$fe1_edge -min   0.000 $fe1_inputs
set_output_delay {*}$fe1_edge -max 814.000 $fe1_outputs
set_output_delay {*}$fe1_edge -min   0.000 $fe1_outputs

# -----------------------------------------------------------------------------
# FR2 pilot interface
# -----------------------------------------------------------------------------
set fe2_inputs  [get_ports -filter "direction == input" {fe2_pilot_* fe2_frame_start}]
set fe2_outputs [get_ports fe2_pilot_ready]
set fe2_edge    [at_mean_arrival fe2_clk]

set_input_delay  {*}$fe2_edge -max 542.000 $fe2_inputs
set_input_delay  {*}$fe2_edge -min   0.000 $fe2_inputs
set_output_delay {*}$fe2_edge -max 542.000 $fe2_outputs
set_output_delay {*}$fe2_edge -min   0.000 $fe2_outputs

# -----------------------------------------------------------------------------
# Indication streams
# -----------------------------------------------------------------------------
set indication_inputs  [get_ports {ind1_ready ind2_ready}]
set indication_outputs [get_ports {ind1_valid ind1_data* ind2_valid ind2_data*}]
set core_edge          [at_mean_arrival core_clk]

set_input_delay  {*}$core_edge -max 450.000 $indication_inputs
set_input_delay  {*}$core_edge -min   0.000 $indication_inputs
set_output_delay {*}$core_edge -max 450.000 $indication_outputs
set_output_delay {*}$core_edge -min   0.000 $indication_outputs

# -----------------------------------------------------------------------------
# Register ring
# -----------------------------------------------------------------------------
set ring_inputs  [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set ring_edge    [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_edge -max 4000.000 $ring_inputs
set_input_delay  {*}$ring_edge -min    0.000 $ring_inputs
set_output_delay {*}$ring_edge -max 4000.000 $ring_outputs
set_output_delay {*}$ring_edge -min    0.000 $ring_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
# The chains are stitched after placement. Until then the scan ports reach
# nothing, and their bounds are left out.
set scan_loads [get_fanout -from [get_ports scan_in*] -endpoints_only]
if {[llength $scan_loads]} {
  # With scan_en at 0 the chain inputs and outputs carry nothing, but the scan
  # flops keep their SI checks. Both ends are bounded as asynchronous ports.
  set_max_delay 5000.000 -from [get_ports scan_in*]
  set_false_path -hold    -from [get_ports scan_in*]
  set_max_delay 5000.000 -to   [get_ports scan_out*]
  set_false_path -hold    -to   [get_ports scan_out*]
}

# A lockup latch passes its chain from one domain to the next. Its path into
# the next SI pin crosses clocks in this mode, where SI is never captured.
set lockup_latches [get_cells -quiet -filter "ref_name =~ DLLx*" *]
if {[llength $lockup_latches]} {
  set_max_delay 1000.000 -ignore_clock_latency -from $lockup_latches
  set_false_path -hold -from $lockup_latches
}

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
set reset_ports [get_ports {core_rst_n fe1_rst_n fe2_rst_n ring_rst_n}]
set reset_first_stages [get_pins {
  u_core_rst_sync.released[0]*/D
  u_fe1_rst_sync.released[0]*/D
  u_fe2_rst_sync.released[0]*/D
  u_ring_rst_sync.released[0]*/D
}]

# Each reset port is sampled only by the first stage of its synchronizer.
# The bound is the shortest period of any domain.
set_max_delay $core_period -ignore_clock_latency -from $reset_ports -to $reset_first_stages
set_false_path -hold -from $reset_ports -to $reset_first_stages

# -----------------------------------------------------------------------------
# Crossings into core_clk
# -----------------------------------------------------------------------------
# Handover, mailbox and frame levels are bounded by one core period at the
# first synchronizer stage, and carry no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {fe1_clk fe2_clk ring_clk}] -to $first_stages_core
set_false_path -hold -from [get_clocks {fe1_clk fe2_clk ring_clk}] -to $first_stages_core

# Run descriptors and mailbox requests are read only after their request has
# passed three core stages. One core period is a safe bound.
set_max_delay $core_period -ignore_clock_latency -from $occasion_words -to [get_clocks core_clk]
set_false_path -hold -from $occasion_words -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from $mailbox_requests -to [get_clocks core_clk]
set_false_path -hold -from $mailbox_requests -to [get_clocks core_clk]

# -----------------------------------------------------------------------------
# Crossings into fe1_clk
# -----------------------------------------------------------------------------
# Acknowledge, busy and reset levels from the core and the ring mailbox
# levels are bounded by one fe1 period at the first stage.
set_max_delay 2034.505 -ignore_clock_latency -from [get_clocks {core_clk ring_clk}] -to $first_stages_fe1
set_false_path -hold -from [get_clocks {core_clk ring_clk}] -to $first_stages_fe1

# Mailbox requests are read only after their request has been synchronized.
set_max_delay 2034.505 -ignore_clock_latency -from $mailbox_requests -to [get_clocks fe1_clk]
set_false_path -hold -from $mailbox_requests -to [get_clocks fe1_clk]

# -----------------------------------------------------------------------------
# Crossings into fe2_clk
# -----------------------------------------------------------------------------
# Acknowledge, busy and reset levels from the core and the ring mailbox
# levels are bounded by one fe2 period at the first stage.
set_max_delay 1356.337 -ignore_clock_latency -from [get_clocks {core_clk ring_clk}] -to $first_stages_fe2
set_false_path -hold -from [get_clocks {core_clk ring_clk}] -to $first_stages_fe2

# Mailbox requests are read only after their request has been synchronized.
set_max_delay 1356.337 -ignore_clock_latency -from $mailbox_requests -to [get_clocks fe2_clk]
set_false_path -hold -from $mailbox_requests -to [get_clocks fe2_clk]

# -----------------------------------------------------------------------------
# Crossings into ring_clk
# -----------------------------------------------------------------------------
# Mailbox acknowledge, busy and reset levels from the three banks are bounded
# by one ring period at the first stage.
set_max_delay 10000.000 -ignore_clock_latency -from [get_clocks {core_clk fe1_clk fe2_clk}] -to $first_stages_ring
set_false_path -hold -from [get_clocks {core_clk fe1_clk fe2_clk}] -to $first_stages_ring

# Bank answers are taken only after the acknowledge has been synchronized.
set_max_delay 10000.000 -ignore_clock_latency -from $mailbox_answers -to [get_clocks ring_clk]
set_false_path -hold -from $mailbox_answers -to [get_clocks ring_clk]
