# One pin dropped from the hold exception of the written capture SDC
/^ *\[get_pins {u_mb_fe1\.u_ack_sync\.stage\[0\]\$_DFF_P_\/D}\]\\$/d
