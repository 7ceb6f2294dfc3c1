# -----------------------------------------------------------------------------
# capture_masks_through.sed : the first stages' exception given with -through
# -----------------------------------------------------------------------------
s/^set_false_path -hold -to \$capture_hold_first_stages$/set_false_path -hold -through $capture_hold_first_stages/
