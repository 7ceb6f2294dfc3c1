# -----------------------------------------------------------------------------
# mutant_111_ingest_open.sed : ingest opens without its handshake's busy
# -----------------------------------------------------------------------------
s/^      if (!core_in_reset \&\& !core_busy \&\& !hand_busy) begin$/      if (!core_in_reset \&\& !core_busy) begin/
