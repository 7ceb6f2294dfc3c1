# -----------------------------------------------------------------------------
# damaged_014_write_enable.sed : write enable tied high, write gate on rd_en
# -----------------------------------------------------------------------------
# The macro writes at every read edge and misses each write made without a
# read in the same cycle, so a later read of the watched row differs.
s/^    \.wen_in    (wr_en),$/    .wen_in    (1'b1),/
/u_write_gate/,/);/s/^    \.enable      (wr_en),$/    .enable      (rd_en),/
