# -----------------------------------------------------------------------------
# capture_masks_max_delay.sed : a set_max_delay exception added
# -----------------------------------------------------------------------------
$a\
\
# A bound on the first stages' capture instead of a hold exception\
set_max_delay 9000.000 -to $capture_hold_first_stages
