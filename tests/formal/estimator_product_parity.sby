# -----------------------------------------------------------------------------
# estimator_product_parity.sby : mutant 90, product stage parity stuck at 1
# -----------------------------------------------------------------------------
[tasks]
pipeline lemma
reload lemma pdr
estimator part
mapper part
stage0 stage part
stage1 stage part
stage2 stage part
stage3 stage part
stage4 stage part
stage5 stage part
stage6 stage part
stage7 stage part
stage8 stage part
stage9 stage part
miter

[options]
mode prove
~pdr: depth 1

[engines]
# The pipeline lemma is inductive in one step and needs no PDR, whose search
# for the same facts took 3 to 12 minutes a task and varied from run to run.
pdr: abc pdr
# z3 decides each task within a minute when it takes the unrolled step afresh
# and can preprocess it whole, while run incrementally it had not decided one
# mapper stage after ten minutes
~pdr: smtbmc --unroll z3 -- --noincr

[script]
# Both copies, with the RTL's own checks left out
read_slang --best-effort-hierarchy --ignore-assertions --top core_grid_path --top mut_core_grid_path original/rlm_pkg.sv original/rlm_clock_gate.sv original/rlm_arbiter.sv original/rlm_gold.sv original/rlm_lane.sv original/rlm_estimator.sv original/rlm_db_table.sv original/rlm_db_sum_table.sv original/rlm_mapper.sv original/core_grid_path.sv mutant/rlm_pkg.sv mutant/rlm_clock_gate.sv mutant/rlm_arbiter.sv mutant/rlm_gold.sv mutant/rlm_lane.sv mutant/rlm_estimator.sv mutant/rlm_db_table.sv mutant/rlm_db_sum_table.sv mutant/rlm_mapper.sv mutant/core_grid_path.sv kit_cells.sv
# Miter and its input rules
pipeline: read_slang -D LEMMA -G LEMMAS=1 --top estimator_product_parity_miter original/rlm_pkg.sv handover_rules.sv read_pipeline_invariant.sv estimator_product_parity_miter.sv
reload: read_slang -D LEMMA -G LEMMAS=2 --top estimator_product_parity_miter original/rlm_pkg.sv handover_rules.sv read_pipeline_invariant.sv estimator_product_parity_miter.sv
~lemma: read_slang --top estimator_product_parity_miter original/rlm_pkg.sv handover_rules.sv estimator_product_parity_miter.sv
hierarchy -top estimator_product_parity_miter
proc
memory
flatten
delete t:$print
formalff -declockgate
# Probes, common start and shared state
write_json flat.json
lemma: exec -expect-return 0 -- python3 prepare_miter.py flat.json start.json --probes-only
~lemma: exec -expect-return 0 -- python3 prepare_miter.py flat.json start.json --share-products --shared-state --equal-when "u_mapper.stage_valid[0]:u_mapper\.(corr_re_count|corr_im_count|power_pairs|power_s1|degenerate_s1)" --equal-when "u_mapper.stage_valid[1]:u_mapper\.(corr_re_mant|corr_im_mant|power_pairs_mant|power_mant|degenerate_s2)" --equal-when "u_mapper.stage_valid[2]:u_mapper\.(re_high_square|re_cross|re_low_square|im_high_square|im_cross|im_low_square|product_high|product_low|total_high|total_low|degenerate_s3)" --equal-when "u_mapper.stage_valid[3]:u_mapper\.(signal_term|noise_term|total_term|degenerate_s4)" --equal-when "u_mapper.stage_valid[4]:u_mapper\.(signal_fraction|noise_fraction|total_fraction|base_octaves|gap_octaves|floor_s5|ceiling_s5)" --equal-when "u_mapper.stage_valid[5]:u_mapper\.(base_db|gap_db|floor_s6|ceiling_s6)" --equal-when "u_mapper.stage_valid[6]:u_mapper\.(sinr|floor_s7)" --equal-when "u_mapper.stage_valid[7]:u_mapper\.(filtered_s8|floor_s8)" --equal-when "u_mapper.stage_valid[8]:u_mapper\.(bler_low|bler_high|bler_fraction|filtered_s9|floor_s9)" --equal-when "u_mapper.stage_valid[9]:u_mapper\.(bler|filtered_s10|floor_s10)" --separate "u_estimator\.(valid_sum|valid_total|tag_sum|total_parity|res_power|res_corr_re|res_corr_im|res_pilots|res_pairs)|u_mapper\.(stage_valid|corr_.*_count|power_pairs|power_s1|degenerate_s[1-4]|.*_mant|.*_square|.*_cross|product_.*|total_high|total_low|.*_term|.*_fraction|.*_octaves|floor_s.*|ceiling_s.*|base_db|gap_db|sinr|filtered_s.*|bler_.*|bler)"
design -reset
read_json start.json
prep -top estimator_product_parity_miter
# Checks of each task
# A task assumes the checks proved by the tasks before it. The mapper stages are
# proved one per task, which keeps each induction step small.
part: chformal -assert -remove c:outputs_* c:state_agrees
estimator: chformal -assert -remove c:mapper_* c:agrees_when_u_mapper_*
mapper: chformal -assert -remove c:agrees_when_u_mapper_*
mapper: chformal -assert -assert2assume c:estimator_*
stage: chformal -assert -assert2assume c:estimator_* c:mapper_*
stage0: chformal -assert -remove c:agrees_when_u_mapper_stage_valid_[123456789]
stage1: chformal -assert -assert2assume c:agrees_when_u_mapper_stage_valid_0
stage1: chformal -assert -remove c:agrees_when_u_mapper_stage_valid_[23456789]
stage2: chformal -assert -assert2assume c:agrees_when_u_mapper_stage_valid_[01]
stage2: chformal -assert -remove c:agrees_when_u_mapper_stage_valid_[3456789]
stage3: chformal -assert -assert2assume c:agrees_when_u_mapper_stage_valid_[012]
stage3: chformal -assert -remove c:agrees_when_u_mapper_stage_valid_[456789]
stage4: chformal -assert -assert2assume c:agrees_when_u_mapper_stage_valid_[0123]
stage4: chformal -assert -remove c:agrees_when_u_mapper_stage_valid_[56789]
stage5: chformal -assert -assert2assume c:agrees_when_u_mapper_stage_valid_[01234]
stage5: chformal -assert -remove c:agrees_when_u_mapper_stage_valid_[6789]
stage6: chformal -assert -assert2assume c:agrees_when_u_mapper_stage_valid_[012345]
stage6: chformal -assert -remove c:agrees_when_u_mapper_stage_valid_[789]
stage7: chformal -assert -assert2assume c:agrees_when_u_mapper_stage_valid_[0123456]
stage7: chformal -assert -remove c:agrees_when_u_mapper_stage_valid_[89]
stage8: chformal -assert -assert2assume c:agrees_when_u_mapper_stage_valid_[01234567]
stage8: chformal -assert -remove c:agrees_when_u_mapper_stage_valid_9
stage9: chformal -assert -assert2assume c:agrees_when_u_mapper_stage_valid_[012345678]
miter: chformal -assert -assert2assume c:estimator_* c:mapper_* c:agrees_when_*

[files]
original
mutant
kit_cells.sv
handover_rules.sv
read_pipeline_invariant.sv
estimator_product_parity_miter.sv
prepare_miter.py
