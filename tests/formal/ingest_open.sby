# -----------------------------------------------------------------------------
# ingest_open.sby : mutant 111, ingest open without its handshake's busy
# -----------------------------------------------------------------------------
[tasks]
lemma
miter

[options]
mode prove
multiclock on
miter: depth 2

[engines]
lemma: abc pdr
miter: smtbmc z3

[script]
# Both copies, with the RTL's own checks left out
read_slang --ignore-assertions --top front_end_path --top mut_front_end_path original/rlm_pkg.sv original/rlm_clock_gate.sv original/rlm_reset_sync.sv original/rlm_sync.sv original/rlm_handshake.sv original/rlm_ingest.sv original/rlm_arbiter.sv original/front_end_path.sv mutant/rlm_pkg.sv mutant/rlm_clock_gate.sv mutant/rlm_reset_sync.sv mutant/rlm_sync.sv mutant/rlm_handshake.sv mutant/rlm_ingest.sv mutant/rlm_arbiter.sv mutant/front_end_path.sv kit_cells.sv
# Miter and its input rules
lemma: read_slang -D LEMMA --top ingest_open_miter original/rlm_pkg.sv ingest_open_miter.sv
miter: read_slang --top ingest_open_miter original/rlm_pkg.sv ingest_open_miter.sv
hierarchy -top ingest_open_miter
proc
memory
flatten
delete t:$print
formalff -declockgate
clk2fflogic
opt_clean
# Common start of both copies
miter: write_json flat.json
miter: exec -expect-return 0 -- python3 prepare_miter.py flat.json start.json --assert-state
miter: design -reset
miter: read_json start.json
prep -top ingest_open_miter

[files]
original
mutant
kit_cells.sv
ingest_open_miter.sv
prepare_miter.py
