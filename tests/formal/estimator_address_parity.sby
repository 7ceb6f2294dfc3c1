# -----------------------------------------------------------------------------
# estimator_address_parity.sby : mutant 21, address stage parity compare
# -----------------------------------------------------------------------------
[tasks]
pipeline lemma
miter

[options]
mode prove
depth 1

[engines]
# The pipeline invariant is inductive in one step and needs no PDR, whose
# search for the address stage's fact alone took 72 to 573 s in different runs
pipeline: smtbmc --unroll z3 -- --noincr
miter: smtbmc z3

[script]
# Both copies, with the RTL's own checks left out
read_slang --ignore-assertions --top core_grant_path --top mut_core_grant_path original/rlm_pkg.sv original/rlm_clock_gate.sv original/rlm_arbiter.sv original/rlm_gold.sv original/rlm_lane.sv original/rlm_estimator.sv original/core_grant_path.sv mutant/rlm_pkg.sv mutant/rlm_clock_gate.sv mutant/rlm_arbiter.sv mutant/rlm_gold.sv mutant/rlm_lane.sv mutant/rlm_estimator.sv mutant/core_grant_path.sv kit_cells.sv
# Miter and its input rules
lemma: read_slang -D LEMMA --top estimator_address_parity_miter original/rlm_pkg.sv handover_rules.sv read_pipeline_invariant.sv estimator_address_parity_miter.sv
miter: read_slang --top estimator_address_parity_miter original/rlm_pkg.sv handover_rules.sv estimator_address_parity_miter.sv
hierarchy -top estimator_address_parity_miter
proc
memory
flatten
delete t:$print
formalff -declockgate
miter: opt_clean
# Probes, common start and shared state
write_json flat.json
lemma: exec -expect-return 0 -- python3 prepare_miter.py flat.json start.json --probes-only
miter: exec -expect-return 0 -- python3 prepare_miter.py flat.json start.json --shared-state
design -reset
read_json start.json
prep -top estimator_address_parity_miter

[files]
original
mutant
kit_cells.sv
handover_rules.sv
read_pipeline_invariant.sv
estimator_address_parity_miter.sv
prepare_miter.py
