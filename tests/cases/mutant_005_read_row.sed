# -----------------------------------------------------------------------------
# mutant_005_read_row.sed : row carry of bank 2 stuck at 0
# -----------------------------------------------------------------------------
s/^      read_row\[bank\]   = rd_beat\[BEAT_W-1:2\] + ROW_W'(2'(bank) < rd_beat\[1:0\]);$/      read_row[bank]   = rd_beat[BEAT_W-1:2] + ROW_W'((2'(bank) < rd_beat[1:0]) \&\& (bank != 2));/
