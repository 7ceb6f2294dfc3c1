# -----------------------------------------------------------------------------
# db_table_damage.sed : four dB table entries raised by 0.25 dB
# -----------------------------------------------------------------------------
# Applied to a copy of rlm_db_table.sv by tests/run_units.sh --damage-db-table.
# Each entry gains 256 in Q.10, which moves any SINR whose noise term reads
# it by 0.25 dB.
s/7'd60:    decibel = 12'd1721;/7'd60:    decibel = 12'd1977;/
s/7'd61:    decibel = 12'd1745;/7'd61:    decibel = 12'd2001;/
s/7'd62:    decibel = 12'd1768;/7'd62:    decibel = 12'd2024;/
s/7'd63:    decibel = 12'd1792;/7'd63:    decibel = 12'd2048;/
