# -----------------------------------------------------------------------------
# compact.mk : the compact derivative at 1.0 GHz in a slot 10% smaller
# -----------------------------------------------------------------------------
.PHONY: compact-synth compact-place compact-route compact-layout compact-check \
        compact-equivalence compact-early compact-views compact-hold-risks \
        compact-path-classes compact-congestion-map compact-macro-gates compact-gate-drivers

# The derivative builds from the same patched copy as the grade and the low-
# power build's hold ECO (the T312 patch, the cut points, the gating patch,
# then the hold patches), by the release's stage rules in a folder of its
# own at release 1.0's core period. Its layout takes the low-power build's
# options (the passage between the macro rows, tie cells in the group bounds,
# slew repaired after hold repair, and spare cells) and the grade's last slew
# repair of the scan_en tree, and four of its own: the slot's core of 3,024
# sites by 372 rows, the placement density that the denser rows need, the
# starting utilization that the placement check holds it to, and
# routability-driven placement, which cleared the one overflowing edge of the
# first global route, where lane cells had spread into the rows north of
# group 2's block. It is the one open base, so the capture mode's scenes join
# its repairs after the clock tree (option capture).
COMPACT_BUILD     := $(BUILD)/compact
COMPACT_CORE      := 163.296x100.44
COMPACT_OPTIONS   ?= row_gap=10.8 tie_bounds=1 slew_margin=5 hold_slew_repair=1 spares=1 \
                     scan_en_slew=1 core=$(COMPACT_CORE) density=0.72 utilization=59.0 routability=1 \
                     capture=1
COMPACT_SIGNOFF   := signoff/$(DESIGN)_compact.toml
COMPACT_RTL_FILES  = $(LP_ECO_RTL_FILES)

COMPACT_MAKE       = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) \
                     RTL_FILES="$(COMPACT_RTL_FILES)" FLOW_OPTIONS="$(COMPACT_OPTIONS)"

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
compact-synth: lp-eco-source
	$(COMPACT_MAKE) synth

compact-floorplan: lp-eco-source
	$(COMPACT_MAKE) floorplan

compact-place: lp-eco-source
	$(COMPACT_MAKE) place

compact-cts: lp-eco-source
	$(COMPACT_MAKE) cts

compact-route: lp-eco-source
	$(COMPACT_MAKE) route

compact-layout: lp-eco-source
	$(COMPACT_MAKE) final $(COMPACT_BUILD)/final/$(DESIGN).spef

# -----------------------------------------------------------------------------
# Checks and reports
# -----------------------------------------------------------------------------
# COMPACT_STAGE is the stage that the checks read: the placed one in CI, the
# final one at sign-off.
COMPACT_STAGE     ?= place

compact-check: lp-eco-source
	$(COMPACT_MAKE) check CHECK_STAGE=$(COMPACT_STAGE)
	@$(COMPACT_MAKE) lp-spare-case CHECK_STAGE=$(COMPACT_STAGE)
	@$(COMPACT_MAKE) compact-check-cases CHECK_STAGE=$(COMPACT_STAGE)

# The placement check must fail on the same layout with two west-edge ports
# swapped, on it again when the slot stated is release 1.0's core, and when
# the floorplan's netlist has grown by 5%.
COMPACT_CASE_WORK = $(BUILD)/check/compact_cases
compact_case_check = CHECK_DEF=$(1) FLOORPLAN_DEF=$(BUILD)/floorplan/$(DESIGN).def CHECK_SDC=$(SDC_FILE) \
                     CHECK_LAYOUT=1 CHECK_LEGAL=0 \
                     openroad -threads 4 -no_init -no_splash -exit scripts/check_placement.tcl > $(2) 2>&1

.PHONY: compact-check-cases
compact-check-cases:
	@mkdir -p $(COMPACT_CASE_WORK)
	@CASE_DEF=$(CHECK_DEF) CASE_OUT=$(COMPACT_CASE_WORK)/pins_swapped.def \
	  openroad -threads 4 -no_init -no_splash -exit tests/cases/pins_swapped.tcl \
	  > $(COMPACT_CASE_WORK)/pins_swapped_damage.log 2>&1 \
	  || { tail -n 20 $(COMPACT_CASE_WORK)/pins_swapped_damage.log; exit 1; }
	@$(call compact_case_check,$(COMPACT_CASE_WORK)/pins_swapped.def,$(COMPACT_CASE_WORK)/pins_swapped.log) \
	  && { echo "the placement check passed a layout with two ports swapped"; exit 1; } \
	  || grep -E '^FAIL  pin_order' $(COMPACT_CASE_WORK)/pins_swapped.log \
	  || { tail -n 30 $(COMPACT_CASE_WORK)/pins_swapped.log; echo "the check failed on swapped ports for another reason"; exit 1; }
	@grep -h '^swapped' $(COMPACT_CASE_WORK)/pins_swapped_damage.log
	@FLOW_OPTIONS="$(patsubst core=%,core=172.422x106.11,$(FLOW_OPTIONS))" \
	  $(call compact_case_check,$(CHECK_DEF),$(COMPACT_CASE_WORK)/release_core.log) \
	  && { echo "the placement check passed the derivative against release 1.0's core"; exit 1; } \
	  || [ $$(grep -cE '^FAIL  (core|outline) ' $(COMPACT_CASE_WORK)/release_core.log) = 2 ] \
	  || { tail -n 30 $(COMPACT_CASE_WORK)/release_core.log; echo "the check did not fail core and outline"; exit 1; }
	@grep -E '^FAIL  (core|outline) ' $(COMPACT_CASE_WORK)/release_core.log
	@awk -f tests/cases/floorplan_grown.awk $(BUILD)/floorplan/$(DESIGN).def > $(COMPACT_CASE_WORK)/floorplan_grown.def
	@CHECK_DEF=$(CHECK_DEF) FLOORPLAN_DEF=$(COMPACT_CASE_WORK)/floorplan_grown.def CHECK_SDC=$(SDC_FILE) \
	  CHECK_LAYOUT=1 CHECK_LEGAL=0 openroad -threads 4 -no_init -no_splash -exit scripts/check_placement.tcl \
	  > $(COMPACT_CASE_WORK)/floorplan_grown.log 2>&1 \
	  && { echo "the placement check passed a netlist grown by 5%"; exit 1; } \
	  || grep -E '^FAIL  utilization ' $(COMPACT_CASE_WORK)/floorplan_grown.log \
	  || { tail -n 30 $(COMPACT_CASE_WORK)/floorplan_grown.log; echo "the check failed on the grown netlist for another reason"; exit 1; }

compact-equivalence: lp-eco-source
	$(COMPACT_MAKE) equivalence

compact-early: lp-eco-source
	$(COMPACT_MAKE) $(COMPACT_BUILD)/place/$(DESIGN).def
	signoff run $(COMPACT_SIGNOFF) --early $(COMPACT_BUILD)/place/$(DESIGN).def -j 4 \
	  --out $(BUILD)/signoff/compact_early

compact-path-classes: lp-eco-source
	$(COMPACT_MAKE) report-path-classes CLASS_STAGE=$(COMPACT_STAGE) \
	  $(if $(filter final,$(COMPACT_STAGE)),CLASS_SPEF=$(COMPACT_BUILD)/final/$(DESIGN).spef)

compact-hold-risks: lp-eco-source
	$(COMPACT_MAKE) hold-risks

compact-congestion-map: lp-eco-source
	$(COMPACT_MAKE) congestion-map

compact-macro-gates: lp-eco-source
	@$(MAKE) --no-print-directory macro-gates GATE_BUILD=$(COMPACT_BUILD)

compact-gate-drivers: GATE_DRIVERS_WORK = $(COMPACT_BUILD)/check
compact-gate-drivers: lp-eco-source
	@mkdir -p $(GATE_DRIVERS_WORK)
	@$(call gate_drivers,$(COMPACT_BUILD)/final/$(DESIGN).odb,gate_drivers); status=$$?; \
	  grep -E '^(PASS|FAIL|Error)' $(GATE_DRIVERS_WORK)/gate_drivers.log; exit $$status

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# The release's view rules on the derivative's folder. Its abstract has an
# outline of its own, so it is not compared with release 1.0's; the
# placement check holds its pin edges and order.
compact-views: lp-eco-source
	$(COMPACT_MAKE) views-release HANDOFF_SIGNOFF=$(COMPACT_SIGNOFF) CAPTURE_HOLDS=$(capture_holds_compact)

# Free M7 tracks over the derivative's die, at least a third of its tracks.
# The count must also fail on its abstract with M7 blocked over the die
# margins, which leaves the two bands alone short of the count.
COMPACT_M7_REQUIRED := 873
COMPACT_M7_CASE     := tests/cases/lef_m7_margins_blocked_compact.sed
COMPACT_M7_LOGS      = $(COMPACT_BUILD)/views/logs

compact-m7-tracks: lp-eco-source
	@$(COMPACT_MAKE) CAPTURE_HOLDS=$(capture_holds_compact) $(COMPACT_BUILD)/views/$(DESIGN).lef
	@mkdir -p $(COMPACT_M7_LOGS)
	@sed -f $(COMPACT_M7_CASE) $(COMPACT_BUILD)/views/$(DESIGN).lef > $(COMPACT_M7_LOGS)/m7_margins_blocked.lef
	@cmp -s $(COMPACT_BUILD)/views/$(DESIGN).lef $(COMPACT_M7_LOGS)/m7_margins_blocked.lef \
	  && { echo "the margin case changed nothing in the abstract"; exit 1; } || true
	@tclsh scripts/count_m7_tracks.tcl $(COMPACT_M7_LOGS)/m7_margins_blocked.lef $(COMPACT_BUILD)/final/$(DESIGN).def \
	  $(TECH_LEF) $(COMPACT_M7_REQUIRED) > $(COMPACT_M7_LOGS)/m7_margins_blocked.log 2>&1 \
	  && { cat $(COMPACT_M7_LOGS)/m7_margins_blocked.log; echo "the count passed an abstract with its margins blocked"; exit 1; } \
	  || grep -E '^FAIL  m7_tracks  [0-9]+ free' $(COMPACT_M7_LOGS)/m7_margins_blocked.log \
	  || { cat $(COMPACT_M7_LOGS)/m7_margins_blocked.log; echo "the count failed on blocked margins for another reason"; exit 1; }
	tclsh scripts/count_m7_tracks.tcl $(COMPACT_BUILD)/views/$(DESIGN).lef $(COMPACT_BUILD)/final/$(DESIGN).def \
	  $(TECH_LEF) $(COMPACT_M7_REQUIRED) > $(COMPACT_M7_LOGS)/m7_tracks.log 2>&1; status=$$?; \
	  cat $(COMPACT_M7_LOGS)/m7_tracks.log; exit $$status

# -----------------------------------------------------------------------------
# Sign-off of the derivative
# -----------------------------------------------------------------------------
COMPACT_SIGNOFF_OUT := $(BUILD)/signoff/compact

.PHONY: signoff-compact-layout signoff-compact-run signoff-compact-check signoff-compact-scan \
        signoff-compact-xreset signoff-compact-exceptions signoff-compact-clocks signoff-compact-cells \
        signoff-compact-gate-drivers signoff-compact-power-split signoff-compact-m7-tracks

signoff-compact-layout: compact-layout

signoff-compact-run: lp-eco-source
	signoff run $(COMPACT_SIGNOFF) -j $(SIGNOFF_JOBS) --out $(COMPACT_SIGNOFF_OUT)
	@grep -q '"verdict": "PASS"' $(COMPACT_SIGNOFF_OUT)/report.json \
	  || { echo "verdict is not PASS"; exit 1; }

signoff-compact-check:
	$(MAKE) compact-check COMPACT_STAGE=final

signoff-compact-scan: lp-eco-source
	$(COMPACT_MAKE) check-scan SCAN_STAGE=final

signoff-compact-xreset: lp-eco-source
	$(MAKE) check-xreset RTL_FILES="$(COMPACT_RTL_FILES)" XRESET_KIT=$(LP_ECO_SRC)/sim/kit_cells.sv \
	  XRESET_WORK=$(BUILD)/check_xreset_compact

signoff-compact-exceptions: lp-eco-source
	@mkdir -p $(COMPACT_BUILD)/check
	CHECK_DEF=$(COMPACT_BUILD)/final/$(DESIGN).def CHECK_SDC=$(SDC_SHIFT) \
	  openroad -threads 4 -no_init -no_splash -exit scripts/check_shift_exceptions.tcl \
	  > $(COMPACT_BUILD)/check/final_shift_exceptions.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|SHIFT)' $(COMPACT_BUILD)/check/final_shift_exceptions.log; exit $$status

signoff-compact-clocks: lp-eco-source
	$(COMPACT_MAKE) check-clocks

signoff-compact-cells: lp-eco-source
	$(COMPACT_MAKE) check-cells

signoff-compact-gate-drivers: compact-gate-drivers

# The derivative's power against the low-power base's, part by part. The
# damaged cases need ungated macro clocks, so they take release 1.1's run.
signoff-compact-power-split:
	$(MAKE) power-split POWER_BEFORE=$(LP_SIGNOFF_OUT) POWER_AFTER=$(COMPACT_SIGNOFF_OUT) \
	  POWER_CASES=$(SIGNOFF_OUT) POWER_WORK=$(BUILD)/power_split_compact

signoff-compact-m7-tracks: compact-m7-tracks

# -----------------------------------------------------------------------------
# Continuous integration of the derivative
# -----------------------------------------------------------------------------
.PHONY: ci-compact-flow ci-compact-check ci-compact-early

ci-compact-flow: compact-place

ci-compact-check: compact-check

ci-compact-early: compact-early

# -----------------------------------------------------------------------------
# Surviving mutants of the derivative
# -----------------------------------------------------------------------------
# The derivative's source and period are those of the hold ECO's level, so
# its mutants leave the same seven survivors, and their proofs are run as
# they stand. The damaged run must refute three of them.
.PHONY: proofs-compact
proofs-compact:
	bash tests/run_proofs.sh --lp-eco $(BUILD)/proofs_compact
	@mkdir -p $(BUILD)/proofs_compact_damaged
	@bash tests/run_proofs.sh --lp-eco --damaged $(BUILD)/proofs_compact_damaged > $(BUILD)/proofs_compact_damaged/summary.txt; \
	  status=$$?; cat $(BUILD)/proofs_compact_damaged/summary.txt; \
	  [ $$status = 1 ] && [ $$(grep -c ' FAIL  .* refuted at ' $(BUILD)/proofs_compact_damaged/summary.txt) = 3 ] \
	    && grep -q '^ring_input_position  *FAIL  .* refuted at ring_input_position_miter\.sv:' $(BUILD)/proofs_compact_damaged/summary.txt \
	    && grep -qx '0 passed, 3 failed' $(BUILD)/proofs_compact_damaged/summary.txt \
	    || { echo "the damaged run did not fail as it must"; exit 1; }
