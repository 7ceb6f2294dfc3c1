# -----------------------------------------------------------------------------
# capture_masks_unmatched.sed : one exception pin that matches nothing
# -----------------------------------------------------------------------------
s/^  u_hand1\.u_ack_sync\./  u_hund1.u_ack_sync./
