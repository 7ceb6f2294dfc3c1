# -----------------------------------------------------------------------------
# bank_write_enable.sby : mutant 14, macro write enable of the gated banks
# -----------------------------------------------------------------------------
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
# Both gated copies, stand-in and miter
read_slang --top bank_write_enable_miter original/rlm_pkg.sv original/rlm_clock_gate.sv original/rlm_sram_128x64.sv original/rlm_pilot_buffer.sv mutant/rlm_pkg.sv mutant/rlm_clock_gate.sv mutant/rlm_sram_128x64.sv mutant/rlm_pilot_buffer.sv kit_cells.sv watched_row_macro.sv bank_write_enable_miter.sv
hierarchy -top bank_write_enable_miter
proc
flatten
# The gate latches stay, because the mutation only shows at an edge that a
# gate lets through, and each clock gets free edges of its own.
clk2fflogic
opt_clean
# Common start of both copies
write_json flat.json
exec -expect-return 0 -- python3 prepare_miter.py flat.json start.json
design -reset
read_json start.json
prep -top bank_write_enable_miter

[files]
original
mutant
kit_cells.sv
watched_row_macro.sv
bank_write_enable_miter.sv
prepare_miter.py
