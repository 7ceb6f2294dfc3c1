# -----------------------------------------------------------------------------
# ring_input_position.sby : mutant 106, ring node input position reset
# -----------------------------------------------------------------------------
[options]
mode prove

[engines]
abc pdr

[script]
# Both copies and the miter
read_slang --top ring_input_position_miter original/rlm_pkg.sv original/rlm_clock_gate.sv original/rlm_ring_node.sv mutant/rlm_pkg.sv mutant/rlm_clock_gate.sv mutant/rlm_ring_node.sv kit_cells.sv ring_input_position_miter.sv
hierarchy -top ring_input_position_miter
proc
memory
flatten
formalff -declockgate
opt_clean
# The mailbox words load only when an access starts, so their enables become
# feedback muxes, which the common start then reaches too.
dffunmap
# Common start of both copies
write_json flat.json
exec -expect-return 0 -- python3 prepare_miter.py flat.json start.json
design -reset
read_json start.json
prep -top ring_input_position_miter

[files]
original
mutant
kit_cells.sv
ring_input_position_miter.sv
prepare_miter.py
