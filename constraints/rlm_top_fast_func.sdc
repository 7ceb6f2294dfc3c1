# -----------------------------------------------------------------------------
# rlm_top_fast_func.sdc : functional mode of the 1.1 GHz grade
# -----------------------------------------------------------------------------
# Only core_clk changes. Its setup uncertainty is 3% of the period, rounded up.
set core_period      909.091
set core_uncertainty  27.273

source [file join [file dirname [info script]] rlm_top_func.sdc]
