# -----------------------------------------------------------------------------
# gating_wrong_enable.sed : write gate of each bank opened by rd_en
# -----------------------------------------------------------------------------
# The macro misses every write made without a read in the same cycle, so a
# later read of the written row returns the old word.
/u_write_gate/,/);/s/^    \.enable      (wr_en),$/    .enable      (rd_en),/
