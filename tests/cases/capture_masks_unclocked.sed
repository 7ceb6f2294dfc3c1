# -----------------------------------------------------------------------------
# capture_masks_unclocked.sed : a first stage added whose clock the case removes
# -----------------------------------------------------------------------------
/^  u_mb_fe1\.u_ack_sync\.stage\[0\]\$_DFF_P_\/D$/a\
  u_hand1.u_request_sync.stage[0]$_SDFF_PP1_/D
