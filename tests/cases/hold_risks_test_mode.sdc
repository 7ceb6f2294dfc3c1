# -----------------------------------------------------------------------------
# hold_risks_test_mode.sdc : func constraints with test_mode stuck at 1
# -----------------------------------------------------------------------------
# The clock muxes then pass scan_clk, which the func constraints hold low, so
# no clock reaches a macro pin and the hold report must fail.
source [file join [file dirname [info script]] ../../constraints/rlm_top_func.sdc]

set_case_analysis 1 [get_ports test_mode]
