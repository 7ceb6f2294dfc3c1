# -----------------------------------------------------------------------------
# fast.mk : the 1.1 GHz speed grade
# -----------------------------------------------------------------------------
.PHONY: fast-synth fast-place fast-layout fast-check fast-equivalence fast-early \
        fast-views fast-lef fast-hold-risks fast-path-classes fast-congestion-map

# The grade is release 1.1's RTL, the patched copy that the ECO synthesizes,
# built anew by the release's stage rules in a folder of its own. Its
# functional constraints set the core period and source the release's, and
# its floorplan parts the macro rows of each block by a passage.
FAST_BUILD     := $(BUILD)/fast
FAST_SDC       := constraints/rlm_top_fast_func.sdc
FAST_SOURCES   := $(wildcard constraints/*.tcl) constraints/rlm_top_func.sdc
FAST_OPTIONS   ?= row_gap=10.8 tie_bounds=1 slew_margin=5
FAST_SIGNOFF   := signoff/$(DESIGN)_fast.toml

FAST_MAKE       = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) \
                  RTL_FILES="$(ECO_RTL_FILES)" SDC_FILE=$(FAST_SDC) \
                  SDC_SOURCES="$(FAST_SOURCES)" FLOW_OPTIONS="$(FAST_OPTIONS)"

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
fast-synth: eco-source
	$(FAST_MAKE) synth

fast-place: eco-source
	$(FAST_MAKE) place

fast-layout: eco-source
	$(FAST_MAKE) final $(FAST_BUILD)/final/$(DESIGN).spef

# -----------------------------------------------------------------------------
# Checks and reports
# -----------------------------------------------------------------------------
# FAST_STAGE is the stage that the checks read: the placed one in CI, the
# final one at sign-off.
FAST_STAGE     ?= place

fast-check: eco-source
	$(FAST_MAKE) check CHECK_STAGE=$(FAST_STAGE)

fast-equivalence: eco-source
	$(FAST_MAKE) equivalence

fast-early: eco-source
	$(FAST_MAKE) $(FAST_BUILD)/place/$(DESIGN).def
	signoff run $(FAST_SIGNOFF) --early $(FAST_BUILD)/place/$(DESIGN).def -j 4 --out $(BUILD)/signoff/fast_early

fast-path-classes: eco-source
	$(FAST_MAKE) report-path-classes CLASS_STAGE=$(FAST_STAGE) \
	  $(if $(filter final,$(FAST_STAGE)),CLASS_SPEF=$(FAST_BUILD)/final/$(DESIGN).spef)

fast-hold-risks: eco-source
	$(FAST_MAKE) hold-risks

fast-congestion-map: eco-source
	$(FAST_MAKE) congestion-map

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# The release's view rules on the grade's folder, then the grade's abstract
# against release 1.0's, which it must equal for a drop-in. The comparison
# must also fail on release 1.0's abstract with one pin moved.
fast-views: eco-source
	$(FAST_MAKE) views-release HANDOFF_SIGNOFF=$(FAST_SIGNOFF)

fast-lef: eco-source
	@$(MAKE) --no-print-directory $(BUILD)/views/$(DESIGN).lef
	@$(FAST_MAKE) $(FAST_BUILD)/views/$(DESIGN).lef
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
        signoff-fast-xreset signoff-fast-exceptions signoff-fast-clocks signoff-fast-cells

signoff-fast-layout: fast-layout

signoff-fast-run: eco-source
	signoff run $(FAST_SIGNOFF) -j 8 --out $(FAST_SIGNOFF_OUT)
	@grep -q '"verdict": "PASS"' $(FAST_SIGNOFF_OUT)/report.json \
	  || { echo "verdict is not PASS"; exit 1; }

signoff-fast-check:
	$(MAKE) fast-check FAST_STAGE=final

signoff-fast-lef: fast-lef

signoff-fast-scan: eco-source
	$(FAST_MAKE) check-scan SCAN_STAGE=final

signoff-fast-xreset: eco-source
	$(MAKE) check-xreset RTL_FILES="$(ECO_RTL_FILES)" XRESET_WORK=$(BUILD)/check_xreset_fast

signoff-fast-exceptions: eco-source
	@mkdir -p $(FAST_BUILD)/check
	CHECK_DEF=$(FAST_BUILD)/final/$(DESIGN).def CHECK_SDC=$(SDC_SHIFT) \
	  openroad -threads 4 -no_init -no_splash -exit scripts/check_shift_exceptions.tcl \
	  > $(FAST_BUILD)/check/final_shift_exceptions.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|SHIFT)' $(FAST_BUILD)/check/final_shift_exceptions.log; exit $$status

signoff-fast-clocks: eco-source
	$(FAST_MAKE) check-clocks

signoff-fast-cells: eco-source
	$(FAST_MAKE) check-cells

# -----------------------------------------------------------------------------
# Continuous integration of the grade
# -----------------------------------------------------------------------------
.PHONY: ci-fast-function ci-fast-flow ci-fast-check ci-fast-early

ci-fast-function: eco-source
	signoff run $(FAST_SIGNOFF) --only lock,design,bench -j 4 --out $(BUILD)/signoff/fast_function

ci-fast-flow: fast-place

ci-fast-check: fast-check

ci-fast-early: fast-early
