# One more first stage in the exception list than the analysis gives
/^set capture_hold_first_stages \[get_pins {$/a\
  u_hand1.u_request_sync.stage[0][0]$_DFF_P_/D
