# -----------------------------------------------------------------------------
# damaged_005_read_row.sed : row carry of bank 0 stuck at 0
# -----------------------------------------------------------------------------
# A read that starts at a beat of bank 3 takes its second beat from bank 0 at
# the next row, so this copy reads the wrong row and the read data differ.
s/^      read_row\[bank\]   = rd_beat\[BEAT_W-1:2\] + ROW_W'(2'(bank) < rd_beat\[1:0\]);$/      read_row[bank]   = rd_beat[BEAT_W-1:2] + ROW_W'((2'(bank) < rd_beat[1:0]) \&\& (bank != 0));/
