# -----------------------------------------------------------------------------
# sweep.mk : bench runs over clock periods and seeds
# -----------------------------------------------------------------------------
.PHONY: bench-sweep bench-sweep-short bench-order-damage bench-hold-damage bench-fault-cases ci-sweep \
        signoff-sweep

# The benches of release 1.0, release 1.1, the grade and the low-power build,
# each built once under $(SWEEP_DIR). The script makes eco-source, lp-source
# and lp-eco-source first. A run that outlasts SWEEP_SECONDS is a failure.
SWEEP_DIR      = $(BUILD)/sweep
SWEEP_JOBS    ?= 8
SWEEP_SECONDS ?= 120
SWEEP_RUN      = bash tests/run_sweep.sh -j $(SWEEP_JOBS) -t $(SWEEP_SECONDS)

bench-sweep:
	$(SWEEP_RUN) $(SWEEP_DIR)

bench-sweep-short:
	$(SWEEP_RUN) --short $(SWEEP_DIR)

# The noise run must fail on RTL that takes a T312 request ahead of the
# strobe of its own cycle.
bench-order-damage:
	bash tests/run_order_damage.sh -j $(SWEEP_JOBS) $(BUILD)/order_damage

# The grade's hold runs in the short form must fail on RTL whose hold mask
# ignores the hold enable.
HOLD_DAMAGE    = tests/cases/hold_mask_without_enable.sed

bench-hold-damage:
	$(SWEEP_RUN) --short --damage $(HOLD_DAMAGE) $(SWEEP_DIR)/hold_damage

# Each one-line RTL fault of tests/run_fault_cases.sh must fail its bench run
# on rlm_top's sources, where the same run passes on the good copy.
bench-fault-cases:
	bash tests/run_fault_cases.sh -j $(SWEEP_JOBS) $(BUILD)/fault_cases

# -----------------------------------------------------------------------------
# CI and sign-off steps
# -----------------------------------------------------------------------------
ci-sweep: bench-sweep-short bench-order-damage bench-hold-damage bench-fault-cases

signoff-sweep: bench-sweep bench-order-damage bench-hold-damage bench-fault-cases
