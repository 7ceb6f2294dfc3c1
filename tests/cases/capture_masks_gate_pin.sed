# -----------------------------------------------------------------------------
# capture_masks_gate_pin.sed : a hold exception at a clock gate's enable
# -----------------------------------------------------------------------------
$a\
\
set capture_hold_other [get_pins {u_core_regs.g_bler[0].u_gate.u_icg/ENA}]\
# A clock gate's enable, which no flop's mask covers\
set_false_path -hold -to $capture_hold_other
