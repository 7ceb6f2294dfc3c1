# One pin of the abstract moved by one M4 track (48 nm) along the west edge
/^  PIN fe1_frame_start$/,/^  END fe1_frame_start$/s/RECT  0 106.992 0.084 107.016 ;/RECT  0 107.04 0.084 107.064 ;/
