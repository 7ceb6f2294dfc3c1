# -----------------------------------------------------------------------------
# fault_bler_reset_entry.sed : BLER table entry 10 reset to 7811, not 7812
# -----------------------------------------------------------------------------
# One LSB off in the reset value of entry 10 (-10 dB) of the BLER table, in
# the RTL's package. The ring run reads BLER5 after reset and must fail.
s/^\(    16'd60,    16'd162,   16'd439,   16'd1179,  16'd3108,  \)16'd7812,/\116'd7811,/
