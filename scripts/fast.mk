# -----------------------------------------------------------------------------
# fast.mk : the 1.1 GHz speed grade
# -----------------------------------------------------------------------------
.PHONY: fast-synth fast-place fast-layout fast-check fast-equivalence fast-early \
        fast-views fast-lef fast-hold-risks fast-path-classes fast-congestion-map

# The grade's base is the patched copy that the low-power build's hold ECO
# is proved against (the T312 patch, the cut points, the gating patch, then
# the hold patches), built anew by the release's stage rules in a folder of
# its own. Its functional constraints set the core period and source the
# release's. Its layout options are the low-power build's (the passage
# between the macro rows, tie cells in the group bounds, slew repaired after
# hold repair, and spare cells), and the last slew repair also sees the
# scan_en tree, twice, the second time on the places that the bounds gave
# its buffers. Release 2.0's layout of the grade, from release 1.1's RTL, is
# built from its own commit.
FAST_BUILD     := $(BUILD)/fast
FAST_SDC       := constraints/rlm_top_fast_func.sdc
FAST_SDC_CAPTURE := constraints/rlm_top_fast_capture.sdc
FAST_SOURCES   := $(wildcard constraints/*.tcl) constraints/rlm_top_func.sdc
FAST_OPTIONS   ?= row_gap=10.8 tie_bounds=1 slew_margin=5 hold_slew_repair=1 spares=1 \
                  scan_en_slew=2 m7_margins=1
FAST_EFFORT    ?= high
FAST_SIGNOFF   := signoff/$(DESIGN)_fast.toml
FAST_RTL_FILES  = $(LP_ECO_RTL_FILES)

FAST_MAKE       = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) SYNTH_EFFORT=$(FAST_EFFORT) \
                  RTL_FILES="$(FAST_RTL_FILES)" SDC_FILE=$(FAST_SDC) SDC_CAPTURE=$(FAST_SDC_CAPTURE) \
                  SDC_SOURCES="$(FAST_SOURCES)" FLOW_OPTIONS="$(FAST_OPTIONS)"

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
fast-synth: lp-eco-source
	$(FAST_MAKE) synth

fast-place: lp-eco-source
	$(FAST_MAKE) place

fast-layout: lp-eco-source
	$(FAST_MAKE) final $(FAST_BUILD)/final/$(DESIGN).spef

# -----------------------------------------------------------------------------
# Checks and reports
# -----------------------------------------------------------------------------
# FAST_STAGE is the stage that the checks read: the placed one in CI, the
# final one at sign-off.
FAST_STAGE     ?= place

fast-check: lp-eco-source
	$(FAST_MAKE) check CHECK_STAGE=$(FAST_STAGE)
	@$(FAST_MAKE) lp-spare-case CHECK_STAGE=$(FAST_STAGE)

fast-equivalence: lp-eco-source
	$(FAST_MAKE) equivalence

fast-early: lp-eco-source
	$(FAST_MAKE) $(FAST_BUILD)/place/$(DESIGN).def
	signoff run $(FAST_SIGNOFF) --early $(FAST_BUILD)/place/$(DESIGN).def -j 4 --out $(BUILD)/signoff/fast_early

fast-path-classes: lp-eco-source
	$(FAST_MAKE) report-path-classes CLASS_STAGE=$(FAST_STAGE) \
	  $(if $(filter final,$(FAST_STAGE)),CLASS_SPEF=$(FAST_BUILD)/final/$(DESIGN).spef)

fast-hold-risks: lp-eco-source
	$(FAST_MAKE) hold-risks

fast-congestion-map: lp-eco-source
	$(FAST_MAKE) congestion-map

# The macro clock gates at SS, TT and FF in both modes, and every macro
# clock pin of the final netlist driven by its bank's gate. The latter is
# seen to fail on release 1.1's ungated macros by lp-gate-drivers.
.PHONY: fast-macro-gates fast-gate-drivers
fast-macro-gates: lp-eco-source
	@$(MAKE) --no-print-directory macro-gates GATE_BUILD=$(FAST_BUILD) SDC_FILE=$(FAST_SDC)

fast-gate-drivers: GATE_DRIVERS_WORK = $(FAST_BUILD)/check
fast-gate-drivers: SDC_FILE = $(FAST_SDC)
fast-gate-drivers: lp-eco-source
	@mkdir -p $(GATE_DRIVERS_WORK)
	@$(call gate_drivers,$(FAST_BUILD)/final/$(DESIGN).odb,gate_drivers); status=$$?; \
	  grep -E '^(PASS|FAIL|Error)' $(GATE_DRIVERS_WORK)/gate_drivers.log; exit $$status

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# The release's view rules on the grade's folder, then the grade's abstract
# against release 1.0's, which it must equal for a drop-in. The comparison
# must also fail on release 1.0's abstract with one pin moved.
fast-views: lp-eco-source
	$(FAST_MAKE) views-release HANDOFF_SIGNOFF=$(FAST_SIGNOFF) CAPTURE_HOLDS=$(capture_holds_fast)

fast-lef: lp-eco-source
	@$(MAKE) --no-print-directory $(BUILD)/views/$(DESIGN).lef
	@$(FAST_MAKE) CAPTURE_HOLDS=$(capture_holds_fast) $(FAST_BUILD)/views/$(DESIGN).lef
	@mkdir -p $(FAST_BUILD)/views/logs
	@sed -f tests/cases/lef_moved_pin.sed $(BUILD)/views/$(DESIGN).lef > $(FAST_BUILD)/views/logs/moved_pin.lef
	@! tclsh scripts/compare_lef.tcl $(BUILD)/views/$(DESIGN).lef $(FAST_BUILD)/views/logs/moved_pin.lef \
	  > $(FAST_BUILD)/views/logs/lef_moved_pin.log 2>&1 \
	  || { cat $(FAST_BUILD)/views/logs/lef_moved_pin.log; echo "the comparison passed an abstract with a moved pin"; exit 1; }
	@echo "the comparison fails on a moved pin, log in $(FAST_BUILD)/views/logs/lef_moved_pin.log"
	tclsh scripts/compare_lef.tcl $(BUILD)/views/$(DESIGN).lef $(FAST_BUILD)/views/$(DESIGN).lef

# -----------------------------------------------------------------------------
# Sign-off of the grade
# -----------------------------------------------------------------------------
# The grade's layout is judged by its own configuration and by the project's
# checks, as release 1.0's is.
FAST_SIGNOFF_OUT := $(BUILD)/signoff/fast

.PHONY: signoff-fast-layout signoff-fast-run signoff-fast-check signoff-fast-lef signoff-fast-scan \
        signoff-fast-xreset signoff-fast-exceptions signoff-fast-clocks signoff-fast-cells \
        signoff-fast-gate-drivers signoff-fast-power-split

signoff-fast-layout: fast-layout

signoff-fast-run: lp-eco-source
	signoff run $(FAST_SIGNOFF) -j $(SIGNOFF_JOBS) --out $(FAST_SIGNOFF_OUT)
	@grep -q '"verdict": "PASS"' $(FAST_SIGNOFF_OUT)/report.json \
	  || { echo "verdict is not PASS"; exit 1; }

signoff-fast-check:
	$(MAKE) fast-check FAST_STAGE=final

signoff-fast-lef: fast-lef

signoff-fast-scan: lp-eco-source
	$(FAST_MAKE) check-scan SCAN_STAGE=final

signoff-fast-xreset: lp-eco-source
	$(MAKE) check-xreset RTL_FILES="$(FAST_RTL_FILES)" XRESET_KIT=$(LP_ECO_SRC)/sim/kit_cells.sv \
	  XRESET_WORK=$(BUILD)/check_xreset_fast

signoff-fast-exceptions: lp-eco-source
	@mkdir -p $(FAST_BUILD)/check
	CHECK_DEF=$(FAST_BUILD)/final/$(DESIGN).def CHECK_SDC=$(SDC_SHIFT) \
	  openroad -threads 4 -no_init -no_splash -exit scripts/check_shift_exceptions.tcl \
	  > $(FAST_BUILD)/check/final_shift_exceptions.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|SHIFT)' $(FAST_BUILD)/check/final_shift_exceptions.log; exit $$status

signoff-fast-clocks: lp-eco-source
	$(FAST_MAKE) check-clocks

signoff-fast-cells: lp-eco-source
	$(FAST_MAKE) check-cells

signoff-fast-gate-drivers: fast-gate-drivers

# The grade's power against the low-power build's at 1.0 GHz, part by part.
# The damaged cases need ungated macro clocks, so they take release 1.1's run.
signoff-fast-power-split:
	$(MAKE) power-split POWER_BEFORE=$(LP_SIGNOFF_OUT) POWER_AFTER=$(FAST_SIGNOFF_OUT) \
	  POWER_CASES=$(SIGNOFF_OUT) POWER_WORK=$(BUILD)/power_split_fast

# -----------------------------------------------------------------------------
# Continuous integration of the grade
# -----------------------------------------------------------------------------
.PHONY: ci-fast-function ci-fast-flow ci-fast-check ci-fast-early

ci-fast-function: lp-eco-source
	signoff run $(FAST_SIGNOFF) --only lock,design,bench -j 4 --out $(BUILD)/signoff/fast_function

ci-fast-flow: fast-place

ci-fast-check: fast-check

ci-fast-early: fast-early

# -----------------------------------------------------------------------------
# Surviving mutants of the grade
# -----------------------------------------------------------------------------
# At 0.909091 ns the grade's mutants leave the same seven survivors as the
# hold ECO's level on the same copy, so its proofs are run as they stand,
# and the damaged run must refute three of them.
.PHONY: proofs-fast
proofs-fast:
	bash tests/run_proofs.sh --lp-eco $(BUILD)/proofs_fast
	@mkdir -p $(BUILD)/proofs_fast_damaged
	@bash tests/run_proofs.sh --lp-eco --damaged $(BUILD)/proofs_fast_damaged > $(BUILD)/proofs_fast_damaged/summary.txt; \
	  status=$$?; cat $(BUILD)/proofs_fast_damaged/summary.txt; \
	  [ $$status = 1 ] && [ $$(grep -c ' FAIL  .* refuted at ' $(BUILD)/proofs_fast_damaged/summary.txt) = 3 ] \
	    && grep -q '^ring_input_position  *FAIL  .* refuted at ring_input_position_miter\.sv:' $(BUILD)/proofs_fast_damaged/summary.txt \
	    && grep -qx '0 passed, 3 failed' $(BUILD)/proofs_fast_damaged/summary.txt \
	    || { echo "the damaged run did not fail as it must"; exit 1; }
