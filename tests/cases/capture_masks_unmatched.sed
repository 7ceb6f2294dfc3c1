# -----------------------------------------------------------------------------
# capture_masks_unmatched.sed : one exception pin that matches nothing
# -----------------------------------------------------------------------------
s/^  u_mb_fe1\.u_ack_sync\./  u_mb_fu1.u_ack_sync./
