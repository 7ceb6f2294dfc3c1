# -----------------------------------------------------------------------------
# lp.mk : the low-power build at 1.0 GHz, each macro clock gated per bank
# -----------------------------------------------------------------------------
.PHONY: lp-source lp-synth lp-place lp-cts lp-layout lp-check lp-equivalence lp-early \
        lp-views lp-lef lp-hold-risks lp-path-classes lp-congestion-map lp-macro-gates \
        lp-gate-drivers power-split

# The build is release 1.1's patched copy of the sources with the patches of
# lp/ and the hold patches of eco/ applied on top (scripts/lp_eco.mk), built
# by the release's stage rules in a folder of its own at release 1.0's core
# period, with the grade's floorplan options (the passage between the macro
# rows and tie cells in the group bounds) and spare cells. Slew is repaired
# again after the hold repair on the global routes, since a delay cell there
# once drove two macro data pins from 26 um away at 343 ps. The repairs also
# time the capture mode (option capture), since without them scan_en missed
# the clock gates' test enables by 370 ps at SS in capture. M7 is blocked
# over the die margins while it routes (option m7_margins), since its router
# ran an input's wire up the east margin, which its abstract, equal to the
# release's, must leave open.
LP_BUILD       := $(BUILD)/lp
LP_SRC         := $(LP_BUILD)/src
LP_PATCHES     := $(sort $(wildcard lp/*.patch))
LP_OPTIONS     ?= row_gap=10.8 tie_bounds=1 slew_margin=5 hold_slew_repair=1 spares=1 capture=1 \
                  m7_margins=1
LP_SIGNOFF     := signoff/$(DESIGN)_lp.toml
LP_RTL_FILES   := $(patsubst $(ECO_SRC)/%,$(LP_SRC)/%,$(ECO_RTL_FILES))

LP_MAKE         = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) \
                  RTL_FILES="$(LP_ECO_RTL_FILES)" FLOW_OPTIONS="$(LP_OPTIONS)"

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
# Release 1.1's patched copy, then every patch of lp/ in name order. A hunk
# that needs fuzz fails, as does a reject. The copy's stamp is read as well
# as its patch log, which stays the same when a source changes elsewhere.
lp-source: $(LP_SRC)/patched

$(LP_SRC)/inputs.sha: $(ECO_SRC)/patched $(ECO_SRC)/inputs.sha $(LP_PATCHES) FORCE
	$(call stamp,$(LP_PATCHES))

$(LP_SRC)/patched: $(LP_SRC)/inputs.sha
	@rm -rf $(addprefix $(LP_SRC)/,$(ECO_TREES) design.json) $@
	@cp -r $(addprefix $(ECO_SRC)/,$(ECO_TREES)) $(LP_SRC)/
	@: > $@.log
	@for patch in $(LP_PATCHES); do \
	  echo "lp-source: $$patch"; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -r - -d $(LP_SRC) \
	    -i $$(realpath $$patch) >> $@.log 2>&1 \
	    || { cat $@.log; echo "lp-source: $$patch does not apply"; exit 1; }; \
	done
	@! grep -i fuzz $@.log || { echo "lp-source: a patch applies only with fuzz"; exit 1; }
	@mv $@.log $@

$(LP_RTL_FILES): $(LP_SRC)/patched

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
lp-synth: lp-eco-source
	$(LP_MAKE) synth

lp-place: lp-eco-source
	$(LP_MAKE) place

lp-cts: lp-eco-source
	$(LP_MAKE) cts

lp-layout: lp-eco-source
	$(LP_MAKE) final $(LP_BUILD)/final/$(DESIGN).spef

# -----------------------------------------------------------------------------
# Checks and reports
# -----------------------------------------------------------------------------
# LP_STAGE is the stage that the checks read: the placed one in CI, the
# final one at sign-off.
LP_STAGE       ?= place

lp-check: lp-eco-source
	$(LP_MAKE) check CHECK_STAGE=$(LP_STAGE)
	@$(LP_MAKE) lp-spare-case CHECK_STAGE=$(LP_STAGE)

# The placement check must fail on the same layout with one spare module
# taken out: the spares' reach, and the scan chains that lost its flop.
SPARE_CASE_WORK = $(BUILD)/check/spare_case

.PHONY: lp-spare-case
lp-spare-case:
	@mkdir -p $(SPARE_CASE_WORK)
	@CASE_DEF=$(CHECK_DEF) CASE_OUT=$(SPARE_CASE_WORK)/module_removed.def \
	  openroad -threads 4 -no_init -no_splash -exit tests/cases/spares_module_removed.tcl \
	  > $(SPARE_CASE_WORK)/damage.log 2>&1 || { tail -n 20 $(SPARE_CASE_WORK)/damage.log; exit 1; }
	@CHECK_DEF=$(SPARE_CASE_WORK)/module_removed.def FLOORPLAN_DEF=$(BUILD)/floorplan/$(DESIGN).def \
	  CHECK_SDC=$(SDC_FILE) CHECK_LAYOUT=1 CHECK_LEGAL=0 \
	  openroad -threads 4 -no_init -no_splash -exit scripts/check_placement.tcl \
	  > $(SPARE_CASE_WORK)/check.log 2>&1 \
	  && { echo "the placement check passed a layout with a spare module removed"; exit 1; } \
	  || grep -E '^FAIL  spare_reach' $(SPARE_CASE_WORK)/check.log \
	  || { tail -n 30 $(SPARE_CASE_WORK)/check.log; echo "the check failed on the damaged layout for another reason"; exit 1; }
	@grep -h '^removed' $(SPARE_CASE_WORK)/damage.log

lp-equivalence: lp-eco-source
	$(LP_MAKE) equivalence

lp-early: lp-eco-source
	$(LP_MAKE) $(LP_BUILD)/place/$(DESIGN).def
	signoff run $(LP_SIGNOFF) --early $(LP_BUILD)/place/$(DESIGN).def -j 4 --out $(BUILD)/signoff/lp_early

lp-path-classes: lp-eco-source
	$(LP_MAKE) report-path-classes CLASS_STAGE=$(LP_STAGE) \
	  $(if $(filter final,$(LP_STAGE)),CLASS_SPEF=$(LP_BUILD)/final/$(DESIGN).spef)

lp-hold-risks: lp-eco-source
	$(LP_MAKE) hold-risks

lp-congestion-map: lp-eco-source
	$(LP_MAKE) congestion-map

# Macro clock gates, one session a corner and mode: the gate's enable setup,
# the arrivals and slew at each macro clock pin, and setup and hold at the
# macro's inputs. GATE_STAGE place gives ideal clocks at SS in func. The
# rule reads GATE_BUILD's layout under SDC_FILE, so that the grade can use it.
GATE_STAGE     ?= cts
GATE_BUILD     ?= $(LP_BUILD)
GATE_WORK       = $(GATE_BUILD)/macro_gates
GATE_SPEF       = $(if $(filter final,$(GATE_STAGE)),$(GATE_BUILD)/final/$(DESIGN).spef)
GATE_RUNS       = $(if $(filter place,$(GATE_STAGE)),ss_func,ss_func tt_func ff_func ss_shift tt_shift ff_shift \
                    ss_capture tt_capture ff_capture)
gate_libs_ss    = $(LIB_FILES)
gate_libs_tt    = $(LIB_FILES_TT)
gate_libs_ff    = $(LIB_FILES_FF)
gate_sdc_func   = $(SDC_FILE)
gate_sdc_shift  = $(SDC_SHIFT)
gate_sdc_capture = $(SDC_CAPTURE)

.PHONY: macro-gates
lp-macro-gates: lp-eco-source
	@$(MAKE) --no-print-directory macro-gates GATE_BUILD=$(LP_BUILD)

macro-gates:
	@mkdir -p $(GATE_WORK)
	@status=0; \
	for run in $(GATE_RUNS); do \
	  corner=$${run%_*}; mode=$${run#*_}; \
	  case $$corner in ss) libs="$(gate_libs_ss)";; tt) libs="$(gate_libs_tt)";; ff) libs="$(gate_libs_ff)";; esac; \
	  case $$mode in func) sdc=$(gate_sdc_func);; shift) sdc=$(gate_sdc_shift);; \
	    capture) sdc=$(gate_sdc_capture);; esac; \
	  GATE_CORNER=$$corner GATE_MODE=$$mode GATE_LIBS="$$libs" GATE_SDC=$$sdc \
	    GATE_DB=$(GATE_BUILD)/$(GATE_STAGE)/$(DESIGN).odb GATE_SPEF="$(GATE_SPEF)" \
	    GATE_TREE=$(if $(filter place,$(GATE_STAGE)),0,1) \
	    GATE_REPORT=$(GATE_WORK)/$(GATE_STAGE)_$$run.rpt \
	    $(PNR_TOOL) -threads 1 -no_init -no_splash -exit scripts/report_macro_gates.tcl \
	    > $(GATE_WORK)/$(GATE_STAGE)_$$run.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for run in $(GATE_RUNS); do \
	  cat $(GATE_WORK)/$(GATE_STAGE)_$$run.rpt 2>/dev/null || { tail -n 5 $(GATE_WORK)/$(GATE_STAGE)_$$run.log; status=1; }; echo; \
	done; \
	exit $$status

# Every macro clock pin of the final netlist driven by its bank's gate, and
# the check seen to fail on the release's final netlist, whose macro clocks
# are not gated.
GATE_DRIVERS_WORK = $(LP_BUILD)/check
gate_drivers      = GATE_CORNER=ss GATE_MODE=func GATE_LIBS="$(LIB_FILES)" GATE_SDC=$(SDC_FILE) \
                    GATE_SPEF= GATE_TREE=1 GATE_EXPECT=1 GATE_DB=$(1) GATE_REPORT=$(GATE_DRIVERS_WORK)/$(2).rpt \
                    $(PNR_TOOL) -threads 4 -no_init -no_splash -exit scripts/report_macro_gates.tcl \
                    > $(GATE_DRIVERS_WORK)/$(2).log 2>&1

lp-gate-drivers: lp-eco-source
	@mkdir -p $(GATE_DRIVERS_WORK)
	@$(call gate_drivers,$(BUILD)/final/$(DESIGN).odb,gate_drivers_release) \
	  && { cat $(GATE_DRIVERS_WORK)/gate_drivers_release.log; echo "the check passed the release's ungated macros"; exit 1; } \
	  || grep -E '^FAIL  macro_gates' $(GATE_DRIVERS_WORK)/gate_drivers_release.log \
	  || { tail -n 5 $(GATE_DRIVERS_WORK)/gate_drivers_release.log; echo "the check failed on the release for another reason"; exit 1; }
	@$(call gate_drivers,$(LP_BUILD)/final/$(DESIGN).odb,gate_drivers); status=$$?; \
	  grep -E '^(PASS|FAIL|Error)' $(GATE_DRIVERS_WORK)/gate_drivers.log; exit $$status

# -----------------------------------------------------------------------------
# Gating proof
# -----------------------------------------------------------------------------
# The gated pilot buffer equal to release 1.1's at its ports, and the proof
# seen to fail on a gate opened by the wrong enable
.PHONY: gating-proof
gating-proof:
	bash tests/run_gating_proof.sh $(BUILD)/gating_proof
	bash tests/run_gating_proof.sh --damaged $(BUILD)/gating_proof_damaged

# The low-power build's surviving mutants: all seven proofs on the gated copy,
# and the damaged run required to refute its three proofs by a counterexample,
# the ring node's among them on release 1.1's block ID.
.PHONY: proofs-lp
proofs-lp:
	bash tests/run_proofs.sh --lp $(BUILD)/proofs_lp
	@mkdir -p $(BUILD)/proofs_lp_damaged
	@bash tests/run_proofs.sh --lp --damaged $(BUILD)/proofs_lp_damaged > $(BUILD)/proofs_lp_damaged/summary.txt; \
	  status=$$?; cat $(BUILD)/proofs_lp_damaged/summary.txt; \
	  [ $$status = 1 ] && [ $$(grep -c ' FAIL  .* refuted at ' $(BUILD)/proofs_lp_damaged/summary.txt) = 3 ] \
	    && grep -q '^ring_input_position  *FAIL  .* refuted at ring_input_position_miter\.sv:' $(BUILD)/proofs_lp_damaged/summary.txt \
	    && grep -qx '0 passed, 3 failed' $(BUILD)/proofs_lp_damaged/summary.txt \
	    || { echo "the damaged run did not fail as it must"; exit 1; }

# -----------------------------------------------------------------------------
# Power split
# -----------------------------------------------------------------------------
# The release's sign-off against the low-power build's, part by part, with
# the macro clock pins counted from the macro's Liberty view and the
# activity. The report must also fail on damaged copies of the release's
# inputs.
POWER_BEFORE   ?= $(BUILD)/signoff/full
POWER_AFTER    ?= $(BUILD)/signoff/lp
POWER_CASES    ?= $(POWER_BEFORE)
POWER_WORK      = $(BUILD)/power_split

power-split:
	@mkdir -p $(POWER_WORK)
	bash tests/run_power_cases.sh $(POWER_CASES) $(POWER_WORK)/cases
	set -o pipefail; python3 scripts/report_power.py $(POWER_BEFORE) $(POWER_AFTER) | tee $(POWER_WORK)/report.txt

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# The release's view rules on the build's folder, then its abstract against
# release 1.0's, which it must equal for a drop-in. The comparison's failure
# on a moved pin is shown by fast-lef.
lp-views: lp-eco-source
	$(LP_MAKE) views-release HANDOFF_SIGNOFF=$(LP_SIGNOFF) CAPTURE_HOLDS=$(capture_holds_lp)

lp-lef: lp-eco-source
	@$(MAKE) --no-print-directory $(BUILD)/views/$(DESIGN).lef
	@$(LP_MAKE) CAPTURE_HOLDS=$(capture_holds_lp) $(LP_BUILD)/views/$(DESIGN).lef
	tclsh scripts/compare_lef.tcl $(BUILD)/views/$(DESIGN).lef $(LP_BUILD)/views/$(DESIGN).lef

# -----------------------------------------------------------------------------
# Sign-off of the low-power build
# -----------------------------------------------------------------------------
LP_SIGNOFF_OUT := $(BUILD)/signoff/lp

.PHONY: signoff-lp-layout signoff-lp-run signoff-lp-check signoff-lp-scan signoff-lp-xreset \
        signoff-lp-exceptions signoff-lp-clocks signoff-lp-clocks-damaged signoff-lp-cells signoff-lp-lef \
        signoff-lp-gate-drivers \
        signoff-power-split signoff-gating-proof

signoff-lp-layout: lp-layout

signoff-lp-run: lp-eco-source
	signoff run $(LP_SIGNOFF) -j $(SIGNOFF_JOBS) --out $(LP_SIGNOFF_OUT)
	@grep -q '"verdict": "PASS"' $(LP_SIGNOFF_OUT)/report.json \
	  || { echo "verdict is not PASS"; exit 1; }

signoff-lp-check:
	$(MAKE) lp-check LP_STAGE=final

signoff-lp-scan: lp-eco-source
	$(LP_MAKE) check-scan SCAN_STAGE=final

signoff-lp-xreset: lp-eco-source
	$(MAKE) check-xreset RTL_FILES="$(LP_ECO_RTL_FILES)" XRESET_KIT=$(LP_ECO_SRC)/sim/kit_cells.sv \
	  XRESET_WORK=$(BUILD)/check_xreset_lp

signoff-lp-exceptions: lp-eco-source
	@mkdir -p $(LP_BUILD)/check
	CHECK_DEF=$(LP_BUILD)/final/$(DESIGN).def CHECK_SDC=$(SDC_SHIFT) \
	  openroad -threads 4 -no_init -no_splash -exit scripts/check_shift_exceptions.tcl \
	  > $(LP_BUILD)/check/final_shift_exceptions.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|SHIFT)' $(LP_BUILD)/check/final_shift_exceptions.log; exit $$status

signoff-lp-clocks: lp-eco-source
	$(LP_MAKE) check-clocks

signoff-lp-cells: lp-eco-source
	$(LP_MAKE) check-cells

# The clock-pin slew items seen to fail on the base's slowed gate net
signoff-lp-clocks-damaged: lp-eco-source
	$(LP_MAKE) check-clocks-damaged

signoff-lp-lef: lp-lef

signoff-lp-gate-drivers: lp-gate-drivers

signoff-power-split: power-split

signoff-gating-proof: gating-proof

# -----------------------------------------------------------------------------
# Continuous integration of the low-power build
# -----------------------------------------------------------------------------
.PHONY: ci-lp-function ci-lp-flow ci-lp-check ci-lp-early

ci-lp-function: lp-eco-source
	signoff run $(LP_SIGNOFF) --only lock,design,bench -j 4 --out $(BUILD)/signoff/lp_function

ci-lp-flow: lp-place

ci-lp-check: lp-check

ci-lp-early: lp-early
