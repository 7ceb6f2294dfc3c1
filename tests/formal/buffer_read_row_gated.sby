# -----------------------------------------------------------------------------
# buffer_read_row_gated.sby : mutant 5 on the gated pilot buffer
# -----------------------------------------------------------------------------
[options]
mode prove

[engines]
abc pdr

[script]
# Both gated copies and the miter
read_slang --top buffer_read_row_miter original/rlm_pkg.sv original/rlm_clock_gate.sv original/rlm_sram_128x64.sv original/rlm_pilot_buffer.sv mutant/rlm_pkg.sv mutant/rlm_clock_gate.sv mutant/rlm_sram_128x64.sv mutant/rlm_pilot_buffer.sv kit_cells.sv address_macro.sv buffer_read_row_miter.sv
hierarchy -top buffer_read_row_miter
proc
memory
flatten
formalff -declockgate
# Turn the enables that replace the macro gates back into multiplexers.
# A flop that holds through its own enable would keep the mutant's power-up
# value past the first step, where prepare_miter.py reads the original's.
dffunmap
opt_clean
# Common start of both copies
write_json flat.json
exec -expect-return 0 -- python3 prepare_miter.py flat.json start.json
design -reset
read_json start.json
prep -top buffer_read_row_miter

[files]
original
mutant
kit_cells.sv
address_macro.sv
buffer_read_row_miter.sv
prepare_miter.py
