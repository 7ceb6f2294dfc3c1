# -----------------------------------------------------------------------------
# gating.sby : gated macro clocks of the pilot buffer
# -----------------------------------------------------------------------------
[tasks]
data
pins

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
# Both copies, stand-in and miter
data: read_slang -D DATA --top gating_miter original/rlm_pkg.sv original/rlm_clock_gate.sv original/rlm_sram_128x64.sv original/rlm_pilot_buffer.sv gated/rlm_pkg.sv gated/rlm_clock_gate.sv gated/rlm_sram_128x64.sv gated/rlm_pilot_buffer.sv kit_cells.sv watched_row_macro.sv gating_miter.sv
pins: read_slang -D PINS --top gating_miter original/rlm_pkg.sv original/rlm_clock_gate.sv original/rlm_sram_128x64.sv original/rlm_pilot_buffer.sv gated/rlm_pkg.sv gated/rlm_clock_gate.sv gated/rlm_sram_128x64.sv gated/rlm_pilot_buffer.sv kit_cells.sv watched_row_macro.sv gating_miter.sv
hierarchy -top gating_miter
proc
flatten
# The gate latches stay as they are, since the proof is about them, and each
# clock gets free edges of its own.
clk2fflogic
opt_clean
# Common start of both copies
# The original's read register gate latches stay unpaired, because the gated
# copy's sit in g_weak. No edge passes a gate before its clock has been low,
# so their power-up values are never seen.
write_json flat.json
exec -expect-return 0 -- python3 prepare_miter.py flat.json start.json --mutant gated
design -reset
read_json start.json
prep -top gating_miter

[files]
original
gated
kit_cells.sv
watched_row_macro.sv
gating_miter.sv
prepare_miter.py
