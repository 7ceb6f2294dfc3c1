# -----------------------------------------------------------------------------
# capture_masks_macro_pin.sed : the first stages' exception moved to a macro pin
# -----------------------------------------------------------------------------
s/^set_false_path -hold -to \$capture_hold_first_stages$/set_false_path -hold -to [get_pins {u_buffer1.g_bank[0].u_bank.u_macro\/wen_in}]/
