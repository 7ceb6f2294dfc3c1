# -----------------------------------------------------------------------------
# Makefile : RTL to placed layout of the RLM block
# -----------------------------------------------------------------------------
DESIGN        := rlm_top
BUILD         ?= build
FLOW_HOME     ?= /opt/orfs/flow
SHELL         := /bin/bash

include tools/tools.mk
include scripts/checks.mk
include scripts/views.mk
include scripts/handoff.mk
include scripts/hold_risks.mk
include scripts/eco.mk
include scripts/fast.mk
include scripts/compact.mk
include scripts/lp.mk
include scripts/lp_eco.mk
include scripts/sweep.mk
include scripts/capture.mk

.DEFAULT_GOAL := all
.PHONY: ci ci-function ci-units ci-flow ci-check ci-exceptions ci-scan ci-xreset ci-equivalence ci-early ci-documents \
        all synth floorplan scan_swap global_place scan_stitch place check \
        ci-flow equivalence early test versions clean FORCE

all: place check equivalence

# -----------------------------------------------------------------------------
# Platform
# -----------------------------------------------------------------------------
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM

# Slow corner only. Sequential cells are read in LVT alone, so every flop,
# latch and clock gate is LVT, and the logic may mix LVT, RVT and SLVT.
SEQ_LIB       := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
LOGIC_LIBS    := $(foreach vt,LVT RVT SLVT, \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIB     := $(LIB_DIR)/fakeregfile_128x64.lib
LIB_FILES     := $(SEQ_LIB) $(strip $(LOGIC_LIBS)) $(MACRO_LIB)

TECH_LEF      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS     := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEF     := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# The release is built from the patched copy that carries release 1.1's
# T312 function (scripts/eco.mk).
RTL_FILES     ?= $(ECO_RTL_FILES)
SDC_FILE      ?= constraints/rlm_top_func.sdc
SDC_SHIFT     ?= constraints/rlm_top_shift.sdc
SDC_CAPTURE   ?= constraints/rlm_top_capture.sdc
SDC_SOURCES   := $(wildcard constraints/*.tcl)
SIGNOFF_SDC_DIR ?= /opt/signoff

export DESIGN BUILD PLATFORM_DIR LIB_FILES TECH_LEF CELL_LEFS MACRO_LEF \
       RTL_FILES SDC_FILE SIGNOFF_SDC_DIR FLOW_OPTIONS

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stage depends on the stamp of its inputs, not on their dates. The stamp
# is rewritten only when the hashes or the settings given as $(1) change.
# The scratch file carries the shell's process number, since the CI lanes
# may stamp the same patched copy at once.
define stamp
	@mkdir -p $(@D); next=$@.next.$$$$; \
	{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(strip $(1))'; } > $$next; \
	cmp -s $$next $@ || mv $$next $@; \
	rm -f $$next
endef

# Runs one place-and-route stage script and keeps its log.
define pnr_stage
	@mkdir -p $(BUILD)/$(1)
	@echo "$(1): flow/$(1).tcl, log in $(BUILD)/$(1)/$(1).log"
	@$(PNR_RUN) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
	  || { tail -n 40 $(BUILD)/$(1)/$(1).log; exit 1; }
endef

# FLOW_OPTIONS holds the key=value options of a layout variant, which every
# stage reads and stamps. The release builds without any.
FLOW_OPTIONS  ?=
FLOW_COMMON   := flow/common.tcl flow/clock_domains.tcl flow/bounds.tcl
PNR_SETTINGS   = $(PLATFORM_DIR) $(LIB_FILES) $(CELL_LEFS) $(FLOW_OPTIONS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

synth: $(SYNTH_NETLIST)

# A build may ask synthesis for a longer search or a lower price of the
# faster thresholds (SYNTH_EFFORT, SYNTH_VT_PRICE), to recover area.
SYNTH_EFFORT  ?=
SYNTH_VT_PRICE ?=
export SYNTH_EFFORT SYNTH_VT_PRICE

$(SYNTH_DIR)/inputs.sha: $(RTL_FILES) $(SDC_FILE) $(SDC_SOURCES) $(SYNTH_SCRIPT) FORCE
	$(call stamp,$(RTL_FILES) $(LIB_FILES) $(SYNTH_EFFORT) $(SYNTH_VT_PRICE))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "synth: $(SYNTH_SCRIPT), log in $(SYNTH_DIR)/synth.log"
	@SYNTH_DIR=$(SYNTH_DIR) $(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/cell_summary.rpt

# -----------------------------------------------------------------------------
# Floorplan, power grid and scan flops
# -----------------------------------------------------------------------------
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
scan_swap: $(BUILD)/scan_swap/$(DESIGN).odb

$(BUILD)/floorplan/inputs.sha: $(SYNTH_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl \
                               flow/pdn.tcl flow/pin_order.cfg FORCE
	$(call stamp,$(PNR_SETTINGS))

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha
	$(call pnr_stage,floorplan)

$(BUILD)/scan_swap/inputs.sha: $(BUILD)/floorplan/$(DESIGN).odb $(FLOW_COMMON) \
                               flow/scan_swap.tcl FORCE
	$(call stamp,$(PNR_SETTINGS))

$(BUILD)/scan_swap/$(DESIGN).odb: $(BUILD)/scan_swap/inputs.sha
	$(call pnr_stage,scan_swap)

# -----------------------------------------------------------------------------
# Placement and scan chains
# -----------------------------------------------------------------------------
global_place: $(BUILD)/global_place/$(DESIGN).odb
scan_stitch:  $(BUILD)/scan_stitch/$(DESIGN).odb
place:        $(BUILD)/place/$(DESIGN).png

$(BUILD)/global_place/inputs.sha: $(BUILD)/scan_swap/$(DESIGN).odb $(FLOW_COMMON) \
                                  flow/global_place.tcl FORCE
	$(call stamp,$(PNR_SETTINGS))

$(BUILD)/global_place/$(DESIGN).odb: $(BUILD)/global_place/inputs.sha
	$(call pnr_stage,global_place)

$(BUILD)/scan_stitch/inputs.sha: $(BUILD)/global_place/$(DESIGN).odb $(FLOW_COMMON) \
                                 flow/scan_stitch.tcl flow/spares.tcl FORCE
	$(call stamp,$(PNR_SETTINGS))

$(BUILD)/scan_stitch/$(DESIGN).odb: $(BUILD)/scan_stitch/inputs.sha
	$(call pnr_stage,scan_stitch)

$(BUILD)/place/inputs.sha: $(BUILD)/scan_stitch/$(DESIGN).odb $(SDC_FILE) $(SDC_SOURCES) \
                           $(FLOW_COMMON) flow/place.tcl FORCE
	$(call stamp,$(PNR_SETTINGS))

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha
	$(call pnr_stage,place)

# The router draws no picture, so openroad renders the placed DEF.
$(BUILD)/place/$(DESIGN).png: $(BUILD)/place/$(DESIGN).odb flow/image.tcl
	@IMAGE_DEF=$(BUILD)/place/$(DESIGN).def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads 4 -no_init -no_splash -exit flow/image.tcl > $(BUILD)/place/image.log 2>&1 \
	  || { tail -n 20 $(BUILD)/place/image.log; exit 1; }

# -----------------------------------------------------------------------------
# Clock trees, routing and final views
# -----------------------------------------------------------------------------
.PHONY: cts route final layout

# From the clock tree on, both modes are timed at the slow, typical and fast
# corners, each with the same Vt mix and the macro's one view.
corner_libs    = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib \
                 $(foreach vt,LVT RVT SLVT, \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) \
                 $(MACRO_LIB)
LIB_FILES_TT  := $(strip $(call corner_libs,TT))
LIB_FILES_FF  := $(strip $(call corner_libs,FF))
CORNER_LIBS    = $(LIB_FILES_TT) $(LIB_FILES_FF)
SDC_ALL       := $(SDC_FILE) $(SDC_SHIFT) $(SDC_SOURCES)
# The capture constraints are read by a layout only with the option capture.
SDC_ALL       += $(if $(filter capture=1,$(FLOW_OPTIONS)),$(SDC_CAPTURE))

# The cell GDS are merged into the routed DEF by KLayout. The register file
# macro has no layout, so its empty cell is allowed.
CELL_GDS      := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH  := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_ALLOW_EMPTY := fakeregfile_128x64

export LIB_FILES_TT LIB_FILES_FF SDC_SHIFT SDC_CAPTURE GDS_ALLOW_EMPTY

cts:    $(BUILD)/cts/$(DESIGN).odb
route:  $(BUILD)/route/$(DESIGN).odb
final:  $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).png $(BUILD)/final/$(DESIGN).spef
layout: final

$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(DESIGN).odb $(SDC_ALL) $(FLOW_COMMON) \
                         flow/corners.tcl flow/cts.tcl FORCE
	$(call stamp,$(PNR_SETTINGS) $(CORNER_LIBS))

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha
	$(call pnr_stage,cts)

$(BUILD)/route/inputs.sha: $(BUILD)/cts/$(DESIGN).odb $(SDC_ALL) $(FLOW_COMMON) \
                           flow/corners.tcl flow/route.tcl FORCE
	$(call stamp,$(PNR_SETTINGS) $(CORNER_LIBS))

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha
	$(call pnr_stage,route)

# Clock pins that routing left at the typical corner's slew limit get a
# faster driver of the same footprint, on the extracted routes.
$(BUILD)/clock_eco/inputs.sha: $(BUILD)/route/$(DESIGN).odb $(SDC_FILE) $(SDC_SOURCES) $(FLOW_COMMON) \
                               flow/clock_eco.tcl FORCE
	$(call stamp,$(PNR_SETTINGS) $(LIB_FILES_TT))

$(BUILD)/clock_eco/$(DESIGN).odb: $(BUILD)/clock_eco/inputs.sha
	$(call pnr_stage,clock_eco)

$(BUILD)/final/inputs.sha: $(BUILD)/clock_eco/$(DESIGN).odb $(FLOW_COMMON) flow/final.tcl FORCE
	$(call stamp,$(PNR_SETTINGS))

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha
	$(call pnr_stage,final)

$(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).v: $(BUILD)/final/$(DESIGN).odb

# Parasitics for the project's own checks and the hand-off views
$(BUILD)/final/$(DESIGN).spef: $(BUILD)/final/$(DESIGN).odb flow/extract.tcl
	@echo "extract: flow/extract.tcl, log in $(BUILD)/final/extract.log"
	@$(PNR_RUN) flow/extract.tcl > $(BUILD)/final/extract.log 2>&1 \
	  || { rm -f $@; tail -n 40 $(BUILD)/final/extract.log; exit 1; }

# The technology file names its LEFs relative to the DEF's folder, or the
# streamed GDS loses its vias with a warning only.
$(BUILD)/final/klayout.lyt: $(KLAYOUT_TECH) $(BUILD)/final/$(DESIGN).odb
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) --reference-dir $(BUILD)/final

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).def $(BUILD)/final/klayout.lyt $(CELL_GDS)
	@echo "gds: log in $(BUILD)/final/gds.log"
	@klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/final/$(DESIGN).def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(BUILD)/final/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/final/gds.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(BUILD)/final/gds.log; exit 1; }

# The DEF is written with the database and has no recipe of its own, so
# the picture is made from the database's date.
$(BUILD)/final/$(DESIGN).png: $(BUILD)/final/$(DESIGN).odb flow/image.tcl
	@IMAGE_DEF=$(BUILD)/final/$(DESIGN).def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads 4 -no_init -no_splash -exit flow/image.tcl > $(BUILD)/final/image.log 2>&1 \
	  || { tail -n 20 $(BUILD)/final/image.log; exit 1; }

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# CHECK_STAGE is the placed stage held to the floorplan and scan targets.
CHECK_STAGE   ?= place
CHECK_DEF      = $(BUILD)/$(CHECK_STAGE)/$(DESIGN).def

check: $(BUILD)/$(CHECK_STAGE)/$(DESIGN).odb
	@mkdir -p $(BUILD)/check
	@status=0; \
	for sdc in $(SDC_FILE) $(SDC_SHIFT); do \
	  log=$(BUILD)/check/$(subst /,_,$(CHECK_STAGE))_$$(basename $$sdc .sdc).log; \
	  CHECK_DEF=$(CHECK_DEF) FLOORPLAN_DEF=$(BUILD)/floorplan/$(DESIGN).def CHECK_SDC=$$sdc \
	    CHECK_LAYOUT=$$([ $$sdc = $(SDC_FILE) ] && echo 1 || echo 0) \
	    CHECK_LEGAL=$(if $(filter place,$(CHECK_STAGE)),1,0) \
	    openroad -threads 4 -no_init -no_splash -exit scripts/check_placement.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|Error)' $$log; \
	done; \
	exit $$status

equivalence: $(BUILD)/equivalence/equivalent

$(BUILD)/equivalence/inputs.sha: $(BUILD)/place/$(DESIGN).odb $(RTL_FILES) tools/equivalence.mk FORCE
	$(call stamp,$(RTL_FILES) $(LIB_FILES))

$(BUILD)/equivalence/equivalent: $(BUILD)/equivalence/inputs.sha
	@echo "equivalence: log in $(BUILD)/equivalence/run.log"
	@$(EQUIVALENCE)

EARLY_DEF     ?= $(BUILD)/place/$(DESIGN).def

early: $(EARLY_DEF)
	signoff run signoff/$(DESIGN).toml --early $(EARLY_DEF) -j 4

$(BUILD)/place/$(DESIGN).def: $(BUILD)/place/$(DESIGN).odb
$(BUILD)/scan_stitch/$(DESIGN).def: $(BUILD)/scan_stitch/$(DESIGN).odb

# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------
test:
	bash tests/run_bench.sh $(BUILD)/bench
	bash tests/run_units.sh $(BUILD)/units

# The proofs that the surviving mutants cannot be seen at the ports. They
# take about 3 minutes and run outside CI.
.PHONY: proofs
proofs:
	bash tests/run_proofs.sh $(BUILD)/proofs

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# Each step runs even when an earlier one fails, and the last line counts
# them. Sign-off's function checks run on the sources alone, the early run
# on the placed DEF.
CI_FUNCTION   ?= lock,design,bench,coverage,mutants
CI_STEPS      := function flow check exceptions scan xreset equivalence early documents

# The low-power build's, the grade's and the compact derivative's steps
# share no build files with the others, so each runs in a lane of its own
# once the patched copies exist, and reports at the end. The unit benches
# and the sweep read only the sources and fill the shorter lanes. Each early
# sign-off times nine mode and corner pairs.
CI_LP_STEPS      := lp-function lp-flow lp-check lp-early units
CI_FAST_STEPS    := fast-function fast-flow fast-check fast-early sweep
CI_COMPACT_STEPS := compact-flow compact-check compact-early

# One verdict line a step, and its time in seconds in times.txt
define ci_lane
	for step in $(1); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > $(BUILD)/ci/$$step.log 2>&1; then \
	    echo "PASS  $$step"; \
	  else \
	    echo "FAIL  $$step (log $(BUILD)/ci/$$step.log)"; tail -n 30 $(BUILD)/ci/$$step.log; \
	  fi; \
	  echo "$$step $$(( $$(date +%s) - start ))" >> $(BUILD)/ci/times.txt; \
	done
endef

ci:
	@mkdir -p $(BUILD)/ci; rm -f $(BUILD)/ci/times.txt
	@$(MAKE) --no-print-directory eco-source lp-source lp-eco-source > $(BUILD)/ci/sources.log 2>&1 \
	  || { cat $(BUILD)/ci/sources.log; echo "ci: the patched sources cannot be made"; exit 1; }
	@{ $(call ci_lane,$(CI_LP_STEPS)); } > $(BUILD)/ci/lp_lane.txt 2>&1 & lp_lane=$$!; \
	{ $(call ci_lane,$(CI_FAST_STEPS)); } > $(BUILD)/ci/fast_lane.txt 2>&1 & fast_lane=$$!; \
	{ $(call ci_lane,$(CI_COMPACT_STEPS)); } > $(BUILD)/ci/compact_lane.txt 2>&1 & compact_lane=$$!; \
	{ $(call ci_lane,$(CI_STEPS)); } > $(BUILD)/ci/main_lane.txt 2>&1; \
	wait $$lp_lane $$fast_lane $$compact_lane; \
	lanes="$(BUILD)/ci/main_lane.txt $(BUILD)/ci/fast_lane.txt $(BUILD)/ci/compact_lane.txt $(BUILD)/ci/lp_lane.txt"; \
	cat $$lanes; \
	echo "ci: step times in seconds"; cat $(BUILD)/ci/times.txt; \
	passed=$$(cat $$lanes | grep -cE '^PASS  [[:alnum:]-]+$$'); \
	failed=$$(cat $$lanes | grep -cE '^FAIL  [[:alnum:]-]+ \(log '); \
	expected=$(words $(CI_STEPS) $(CI_FAST_STEPS) $(CI_COMPACT_STEPS) $(CI_LP_STEPS)); \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $$expected ]

ci-function:
	signoff run signoff/$(DESIGN).toml --only $(CI_FUNCTION) -j 4 --out $(BUILD)/signoff/function

ci-flow: $(BUILD)/place/$(DESIGN).png

# The accuracy sweep must also fail on a damaged dB table.
ci-units:
	@mkdir -p $(BUILD)/ci
	bash tests/run_units.sh $(BUILD)/units
	@! bash tests/run_units.sh $(BUILD)/units_damaged --damage-db-table > $(BUILD)/ci/units_damaged.log 2>&1 \
	  || { echo "the sweep passed on a damaged dB table"; exit 1; }
	@echo "the sweep fails on a damaged dB table, log in $(BUILD)/ci/units_damaged.log"

ci-check:
	$(MAKE) check CHECK_STAGE=place

ci-equivalence: equivalence

ci-scan: check-scan

ci-xreset: check-xreset

# Proof that the shift-mode hold exceptions cover capture pins that scan_en
# blocks, on the placed netlist
ci-exceptions: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(BUILD)/check
	CHECK_DEF=$(BUILD)/place/$(DESIGN).def CHECK_SDC=$(SDC_SHIFT) \
	  openroad -threads 4 -no_init -no_splash -exit scripts/check_shift_exceptions.tcl \
	  > $(BUILD)/check/shift_exceptions.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|SHIFT)' $(BUILD)/check/shift_exceptions.log; exit $$status

ci-early: $(EARLY_DEF)
	signoff run signoff/$(DESIGN).toml --early $(EARLY_DEF) -j 4 --out $(BUILD)/signoff/early

ci-documents:
	@for file in README.rst doc/*.rst runs/*.rst tools/README.rst; do \
	  python3 -m docutils --halt=warning $$file /dev/null || { echo "$$file does not parse"; exit 1; }; \
	done

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Each level is built through the final stage, then judged by the sign-off
# command and the project's own checks on the final layout. Each step runs
# even when an earlier one fails, and the last line counts them. A run
# passes only with the verdict SIGNOFF PASS, since the command also exits 0
# when every miss is pending.
#
# The patched copies are made first, since every later build reads them and
# each copy rule deletes its folder. Then two chains of builds that share no
# files run side by side, each layout at its pinned eight threads: the
# release and the grade in one, the low-power build and the compact
# derivative in the other. The steps that read both chains' results come
# last. The ECOs of releases 1.1 and 2.2 are laid out from their own
# commit, since every level is now a layout of its own.
SIGNOFF_OUT   := $(BUILD)/signoff/full

# Each timing session of a sign-off run holds about 2 GB, and a run times
# nine mode and corner pairs, so the two chains' runs take six jobs each to
# stay within the machine's memory.
SIGNOFF_JOBS  := 6
SIGNOFF_CHAIN_A := layout run capture check scan xreset exceptions clocks cells \
                   fast-layout fast-run fast-capture fast-check fast-lef fast-gate-drivers fast-scan \
                   fast-xreset fast-exceptions fast-clocks fast-cells
SIGNOFF_CHAIN_B := lp-layout lp-run lp-capture lp-check lp-scan lp-xreset lp-exceptions lp-clocks \
                   lp-clocks-damaged lp-cells gating-proof hold-proof \
                   compact-layout compact-run compact-capture compact-check compact-scan compact-xreset \
                   compact-exceptions compact-clocks compact-cells compact-gate-drivers
SIGNOFF_JOINT := lp-lef lp-gate-drivers power-split fast-power-split compact-power-split \
                 sweep m7-tracks compact-m7-tracks capture-cases
SIGNOFF_STEPS := sources $(SIGNOFF_CHAIN_A) $(SIGNOFF_CHAIN_B) $(SIGNOFF_JOINT)

.PHONY: signoff signoff-sources signoff-layout signoff-run signoff-check signoff-scan signoff-xreset \
        signoff-exceptions signoff-clocks signoff-cells signoff-m7-tracks

# One verdict line a step, and its time in seconds in times.txt. A failing
# step's log tail may hold check lines that begin with PASS, so only a bare
# verdict line (PASS and the step's name) is counted.
define signoff_chain
	for step in $(1); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory signoff-$$step > $(BUILD)/signoff/steps/$$step.log 2>&1; then \
	    echo "PASS  $$step"; \
	  else \
	    echo "FAIL  $$step (log $(BUILD)/signoff/steps/$$step.log)"; tail -n 30 $(BUILD)/signoff/steps/$$step.log; \
	  fi; \
	  echo "$$step $$(( $$(date +%s) - start ))" >> $(BUILD)/signoff/steps/times.txt; \
	done
endef

signoff:
	@rm -rf $(BUILD)/signoff/steps; mkdir -p $(BUILD)/signoff/steps
	@steps=$(BUILD)/signoff/steps; \
	{ $(call signoff_chain,sources); } > $$steps/sources.txt 2>&1; \
	cat $$steps/sources.txt; \
	if grep -q '^PASS  sources' $$steps/sources.txt; then \
	  echo "signoff: two chains side by side, verdicts at the end"; \
	  { $(call signoff_chain,$(SIGNOFF_CHAIN_B)); } > $$steps/chain_b.txt 2>&1 & chain_b=$$!; \
	  { $(call signoff_chain,$(SIGNOFF_CHAIN_A)); } > $$steps/chain_a.txt 2>&1; \
	  wait $$chain_b; \
	  cat $$steps/chain_a.txt $$steps/chain_b.txt; \
	  { $(call signoff_chain,$(SIGNOFF_JOINT)); } > $$steps/joint.txt 2>&1; \
	  cat $$steps/joint.txt; \
	fi; \
	results=$$(cat $$steps/sources.txt $$steps/chain_a.txt $$steps/chain_b.txt $$steps/joint.txt 2>/dev/null); \
	passed=$$(grep -cE '^PASS  [[:alnum:]-]+$$' <<< "$$results"); \
	failed=$$(( $(words $(SIGNOFF_STEPS)) - passed )); \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The three patched copies, as CI makes them
signoff-sources:
	$(MAKE) --no-print-directory eco-source lp-source lp-eco-source

signoff-layout: final $(BUILD)/final/$(DESIGN).spef

signoff-run:
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)
	@grep -q '"verdict": "PASS"' $(SIGNOFF_OUT)/report.json \
	  || { echo "verdict is not PASS"; exit 1; }

signoff-check:
	$(MAKE) check CHECK_STAGE=final

signoff-scan:
	$(MAKE) check-scan SCAN_STAGE=final

signoff-xreset: check-xreset

# The shift-mode hold exceptions proved again on the final netlist, whose
# hold and repair buffers may stand between scan_en and the enables
signoff-exceptions: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(BUILD)/check
	CHECK_DEF=$(BUILD)/final/$(DESIGN).def CHECK_SDC=$(SDC_SHIFT) \
	  openroad -threads 4 -no_init -no_splash -exit scripts/check_shift_exceptions.tcl \
	  > $(BUILD)/check/final_shift_exceptions.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|SHIFT)' $(BUILD)/check/final_shift_exceptions.log; exit $$status

signoff-clocks: check-clocks

signoff-cells: check-cells

# The free M7 tracks of the three releases' abstracts
signoff-m7-tracks: m7-tracks

# -----------------------------------------------------------------------------
# Housekeeping
# -----------------------------------------------------------------------------
versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan_swap $(BUILD)/global_place \
	       $(BUILD)/scan_stitch $(BUILD)/place $(BUILD)/check $(BUILD)/equivalence \
	       $(BUILD)/cts $(BUILD)/route $(BUILD)/final $(BUILD)/views $(BUILD)/hold_risks \
	       $(BUILD)/data_flow $(BUILD)/eco $(BUILD)/check_scan_eco $(BUILD)/check_xreset_eco \
	       $(BUILD)/check_clocks_eco $(BUILD)/check_cells_eco

FORCE:
