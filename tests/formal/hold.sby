# -----------------------------------------------------------------------------
# hold.sby : indication unit with the hold disabled against release 2.1
# -----------------------------------------------------------------------------
[tasks]
proof
outputs

[options]
proof: mode prove
proof: depth 2
outputs: mode bmc
outputs: depth 6

[engines]
proof: smtbmc z3
outputs: abc bmc3

[script]
# Both copies and the miter
read_slang --top hold_miter original/rlm_pkg.sv original/rlm_sync.sv original/rlm_clock_gate.sv original/rlm_indication.sv patched/rlm_pkg.sv patched/rlm_sync.sv patched/rlm_clock_gate.sv patched/rlm_indication.sv kit_cells.sv hold_miter.sv
hierarchy -top hold_miter
proc
memory
flatten
# The queue entries' clock gates become enables on clk, which leaves one clock.
# Enables are then unmapped into multiplexers, because a flop that holds its
# value inside the cell would keep its own start value past the common start.
formalff -declockgate
dffunmap
opt_clean
select -assert-none t:$dlatch
select -assert-none t:$*ff* t:$dff %d
select -assert-none t:$dff %x:+[CLK] t:$dff %d w:clk %d
# Common start of both copies, and in the proof every flop pair asserted equal
write_json flat.json
proof: exec -expect-return 0 -- python3 prepare_miter.py flat.json start.json --mutant patched --assert-state
outputs: exec -expect-return 0 -- python3 prepare_miter.py flat.json start.json --mutant patched
design -reset
read_json start.json
prep -top hold_miter

[files]
original
patched
kit_cells.sv
hold_miter.sv
prepare_miter.py
