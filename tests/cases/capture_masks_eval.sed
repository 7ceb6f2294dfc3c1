# -----------------------------------------------------------------------------
# capture_masks_eval.sed : the first stages' exception built by eval
# -----------------------------------------------------------------------------
s/^set_false_path -hold -to \$\(capture_hold_first_stages\)$/eval "set_false_path -hold -to {$\1}"/
