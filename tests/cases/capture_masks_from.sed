# -----------------------------------------------------------------------------
# capture_masks_from.sed : a hold exception with -from added
# -----------------------------------------------------------------------------
$a\
\
# Hold from scan_clk alone, which leaves the ports' captures timed\
set_false_path -hold -from [get_clocks scan_clk] -to $capture_hold_first_stages
