# -----------------------------------------------------------------------------
# capture_masks_list_added.sed : one flop listed that is not excepted
# -----------------------------------------------------------------------------
/^u_mb_fe2\.u_ack_sync\.stage\[0\]/a\
u_hand1.u_request_sync.stage[0]$_SDFF_PP1_ fe1_clk E1 first-stage not excepted
