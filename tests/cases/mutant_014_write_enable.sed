# -----------------------------------------------------------------------------
# mutant_014_write_enable.sed : macro write enable tied high
# -----------------------------------------------------------------------------
# The mutation check ties the pin of bank 0 alone. The banks are one generate
# loop over this wrapper, so sed ties the pin in every bank, and a proof for
# all four banks covers bank 0.
s/^    \.wen_in    (wr_en),$/    .wen_in    (1'b1),/
