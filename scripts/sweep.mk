# -----------------------------------------------------------------------------
# sweep.mk : bench runs over clock periods and seeds
# -----------------------------------------------------------------------------
.PHONY: bench-sweep bench-sweep-short bench-order-damage ci-sweep signoff-sweep

# The benches of release 1.0, release 1.1 and the low-power build, each built
# once under $(SWEEP_DIR). The script makes eco-source and lp-source first.
# A run that outlasts SWEEP_SECONDS is a failure.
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
	bash tests/run_order_damage.sh $(BUILD)/order_damage

# -----------------------------------------------------------------------------
# CI and sign-off steps
# -----------------------------------------------------------------------------
ci-sweep: bench-sweep-short bench-order-damage

signoff-sweep: bench-sweep bench-order-damage
