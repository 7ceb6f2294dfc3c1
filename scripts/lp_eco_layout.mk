# -----------------------------------------------------------------------------
# lp_eco_layout.mk : release 2.2's metal-only hold ECO on the low-power base
# -----------------------------------------------------------------------------
# Not included by the Makefile. Every level is now laid out whole, and the
# low-power build from the patched copy of scripts/lp_eco.mk. These rules,
# which scripts/lp_eco.mk held, flow/eco_hold.tcl, flow/eco_extract.tcl,
# eco/hold_cut.sv and signoff/rlm_top_lp_eco.toml run at commit 871c45c.
.PHONY: lp-eco-synth lp-eco-cut lp-eco lp-eco-views

LP_ECO_SIGNOFF   := signoff/$(DESIGN)_lp_eco.toml
# The ECO's stage, named from the base's folder for the shared check rules
LP_ECO_STAGE     := ../$(notdir $(LP_ECO_BUILD))/final
LP_ECO_FINAL     := $(LP_ECO_BUILD)/final
LP_BASE_FINAL    := $(LP_BUILD)/final


# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------
# The low-power build's synthesis on the patched copy. Its netlist is the
# reference that sign-off's equivalence proves the ECO's layout against.
LP_ECO_MAKE     = $(MAKE) --no-print-directory BUILD=$(LP_ECO_BUILD) \
                  RTL_FILES="$(LP_ECO_RTL_FILES)" FLOW_OPTIONS="$(LP_OPTIONS)"

lp-eco-synth: lp-eco-source
	$(LP_ECO_MAKE) synth

# -----------------------------------------------------------------------------
# The change at its cut points, mapped onto the spare cell types
# -----------------------------------------------------------------------------
LP_ECO_CUT_RTL  := eco/hold_cut.sv
LP_ECO_CUT_DIR  := $(LP_ECO_BUILD)/cut
LP_ECO_CUT      := $(LP_ECO_CUT_DIR)/hold_cut.v

lp-eco-cut: $(LP_ECO_CUT)

$(LP_ECO_CUT_DIR)/inputs.sha: $(LP_ECO_CUT_RTL) $(SPARE_SYNTH_SCRIPT) flow/spares.tcl FORCE
	$(call stamp,$(LIB_FILES))

$(LP_ECO_CUT): $(LP_ECO_CUT_DIR)/inputs.sha
	@echo "lp-eco-cut: $(LP_ECO_CUT_RTL) on the spare cell types, log in $(LP_ECO_CUT_DIR)/synth.log"
	@CUT_RTL=$(LP_ECO_CUT_RTL) CUT_DIR=$(LP_ECO_CUT_DIR) $(SPARE_SYNTHESIZE) \
	  > $(LP_ECO_CUT_DIR)/synth.log 2>&1 || { tail -n 30 $(LP_ECO_CUT_DIR)/synth.log; exit 1; }
	@cat $(LP_ECO_CUT_DIR)/cell_summary.rpt

# -----------------------------------------------------------------------------
# ECO on the base's final database
# -----------------------------------------------------------------------------
# Only connections change: the cut logic's gates are bound to free spares
# near their pins and only the changed nets are routed. The GDS, SPEF and
# picture are made as for the base.
lp-eco: $(LP_ECO_FINAL)/$(DESIGN).gds $(LP_ECO_FINAL)/$(DESIGN).spef $(LP_ECO_FINAL)/$(DESIGN).png

$(LP_ECO_FINAL)/inputs.sha: $(LP_BASE_FINAL)/$(DESIGN).odb $(LP_ECO_CUT) $(SDC_ALL) $(FLOW_COMMON) \
                            flow/corners.tcl flow/eco_hold.tcl FORCE
	$(call stamp,$(PNR_SETTINGS) $(CORNER_LIBS) $(LP_OPTIONS))

$(LP_ECO_FINAL)/$(DESIGN).odb: private PNR_THREADS = 8
$(LP_ECO_FINAL)/$(DESIGN).odb: $(LP_ECO_FINAL)/inputs.sha
	@echo "lp-eco: flow/eco_hold.tcl, log in $(LP_ECO_FINAL)/eco.log"
	@BUILD=$(LP_BUILD) ECO_CUT=$(LP_ECO_CUT) ECO_OUT=$(LP_ECO_FINAL) FLOW_OPTIONS="$(LP_OPTIONS)" \
	  $(PNR_RUN) flow/eco_hold.tcl > $(LP_ECO_FINAL)/eco.log 2>&1 \
	  || { tail -n 40 $(LP_ECO_FINAL)/eco.log; exit 1; }
	@cat $(LP_ECO_FINAL)/eco.rpt

$(LP_ECO_FINAL)/$(DESIGN).def $(LP_ECO_FINAL)/$(DESIGN).v: $(LP_ECO_FINAL)/$(DESIGN).odb

$(LP_ECO_FINAL)/$(DESIGN).spef: private PNR_THREADS = 8
$(LP_ECO_FINAL)/$(DESIGN).spef: $(LP_ECO_FINAL)/$(DESIGN).odb flow/eco_extract.tcl
	@echo "lp-eco extract: flow/eco_extract.tcl, log in $(LP_ECO_FINAL)/extract.log"
	@BUILD=$(LP_BUILD) ECO_STAGE=$(LP_ECO_STAGE) $(PNR_RUN) flow/eco_extract.tcl \
	  > $(LP_ECO_FINAL)/extract.log 2>&1 \
	  || { rm -f $@; tail -n 40 $(LP_ECO_FINAL)/extract.log; exit 1; }

$(LP_ECO_FINAL)/klayout.lyt: $(KLAYOUT_TECH) $(LP_ECO_FINAL)/$(DESIGN).odb
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) --reference-dir $(LP_ECO_FINAL)

$(LP_ECO_FINAL)/$(DESIGN).gds: $(LP_ECO_FINAL)/$(DESIGN).def $(LP_ECO_FINAL)/klayout.lyt $(CELL_GDS)
	@echo "lp-eco gds: log in $(LP_ECO_FINAL)/gds.log"
	@klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(LP_ECO_FINAL)/$(DESIGN).def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(LP_ECO_FINAL)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LP_ECO_FINAL)/gds.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(LP_ECO_FINAL)/gds.log; exit 1; }

$(LP_ECO_FINAL)/$(DESIGN).png: $(LP_ECO_FINAL)/$(DESIGN).odb flow/image.tcl
	@IMAGE_DEF=$(LP_ECO_FINAL)/$(DESIGN).def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads 4 -no_init -no_splash -exit flow/image.tcl > $(LP_ECO_FINAL)/image.log 2>&1 \
	  || { tail -n 20 $(LP_ECO_FINAL)/image.log; exit 1; }

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# The release's view rules on the ECO's folder. Its final files are made by
# the ECO rules, so the inner make takes them as they are.
LP_ECO_VIEW_FILES = $(addprefix $(LP_ECO_FINAL)/$(DESIGN),.odb .def .v .gds .spef)

lp-eco-views: lp-eco
	$(MAKE) --no-print-directory views-release BUILD=$(LP_ECO_BUILD) HANDOFF_SIGNOFF=$(LP_ECO_SIGNOFF) \
	  FLOW_OPTIONS="$(LP_OPTIONS)" CAPTURE_HOLDS=$(capture_holds_lp-eco) $(addprefix -o ,$(LP_ECO_VIEW_FILES))

# -----------------------------------------------------------------------------
# Sign-off of the ECO
# -----------------------------------------------------------------------------
LP_ECO_SIGNOFF_OUT := $(BUILD)/signoff/lp_eco

.PHONY: signoff-lp-eco-layout signoff-lp-eco-run signoff-lp-eco-check signoff-lp-eco-scan \
        signoff-lp-eco-xreset signoff-lp-eco-exceptions signoff-lp-eco-clocks signoff-lp-eco-cells

signoff-lp-eco-layout: lp-eco lp-eco-synth

signoff-lp-eco-run: lp-eco-source
	signoff run $(LP_ECO_SIGNOFF) -j $(SIGNOFF_JOBS) --out $(LP_ECO_SIGNOFF_OUT)
	@grep -q '"verdict": "PASS"' $(LP_ECO_SIGNOFF_OUT)/report.json \
	  || { echo "verdict is not PASS"; exit 1; }

signoff-lp-eco-check: lp-source
	$(LP_MAKE) check CHECK_STAGE=$(LP_ECO_STAGE)

signoff-lp-eco-scan: lp-source
	$(LP_MAKE) check-scan SCAN_STAGE=$(LP_ECO_STAGE) SCAN_WORK=$(BUILD)/check_scan_lp_eco

signoff-lp-eco-xreset: lp-eco-source
	$(MAKE) check-xreset RTL_FILES="$(LP_ECO_RTL_FILES)" XRESET_KIT=$(LP_ECO_SRC)/sim/kit_cells.sv \
	  XRESET_WORK=$(BUILD)/check_xreset_lp_eco

signoff-lp-eco-exceptions: $(LP_ECO_FINAL)/$(DESIGN).odb
	@mkdir -p $(LP_ECO_BUILD)/check
	CHECK_DEF=$(LP_ECO_FINAL)/$(DESIGN).def CHECK_SDC=$(SDC_SHIFT) \
	  openroad -threads 4 -no_init -no_splash -exit scripts/check_shift_exceptions.tcl \
	  > $(LP_ECO_BUILD)/check/final_shift_exceptions.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|SHIFT)' $(LP_ECO_BUILD)/check/final_shift_exceptions.log; exit $$status

signoff-lp-eco-clocks: lp-source
	$(LP_MAKE) check-clocks CLOCK_STAGE=$(LP_ECO_STAGE) CLOCK_SPEF=$(LP_ECO_FINAL)/$(DESIGN).spef \
	  CLOCK_WORK=$(BUILD)/check_clocks_lp_eco

signoff-lp-eco-cells: lp-source
	$(LP_MAKE) check-cells CLOCK_STAGE=$(LP_ECO_STAGE) CELLS_WORK=$(BUILD)/check_cells_lp_eco

# -----------------------------------------------------------------------------
# Continuous integration of the ECO's function
# -----------------------------------------------------------------------------
.PHONY: ci-lp-eco-function

ci-lp-eco-function: lp-eco-source
	signoff run $(LP_ECO_SIGNOFF) --only lock,design,bench -j 4 --out $(BUILD)/signoff/lp_eco_function
