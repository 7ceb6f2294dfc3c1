# -----------------------------------------------------------------------------
# eco_layout.mk : release 1.1's ECO on release 1.0's routed layout
# -----------------------------------------------------------------------------
# Not included by the Makefile. Every level is now laid out whole, and the
# release from the patched copy of scripts/eco.mk. These rules, which
# scripts/eco.mk and scripts/views.mk held, flow/eco.tcl, flow/eco_extract.tcl
# and signoff/rlm_top_eco.toml run at commit 871c45c.
.PHONY: eco-synth eco views-eco

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------
# Release 1.0's script and settings, with the RTL read from the patched copy.
ECO_SYNTH_DIR  := $(ECO_DIR)/synth
ECO_NETLIST    := $(ECO_SYNTH_DIR)/$(DESIGN).v

eco-synth: $(ECO_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_RTL_FILES) $(SDC_FILE) $(SDC_SOURCES) $(SYNTH_SCRIPT) FORCE
	$(call stamp,$(ECO_RTL_FILES) $(LIB_FILES))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	@echo "eco-synth: $(SYNTH_SCRIPT), log in $(ECO_SYNTH_DIR)/synth.log"
	@SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" $(SYNTHESIZE) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/cell_summary.rpt

# -----------------------------------------------------------------------------
# ECO on the final database
# -----------------------------------------------------------------------------
# Release 1.0's final database takes the cones of the new netlist, then its
# GDS and SPEF are made as for the release.
ECO_FINAL      := $(ECO_DIR)/final

eco: $(ECO_FINAL)/$(DESIGN).gds $(ECO_FINAL)/$(DESIGN).spef $(ECO_FINAL)/$(DESIGN).png

$(ECO_FINAL)/inputs.sha: $(BUILD)/final/$(DESIGN).odb $(SYNTH_NETLIST) $(ECO_NETLIST) \
                         $(BUILD)/scan_stitch/chains.rpt $(SDC_ALL) $(FLOW_COMMON) \
                         flow/corners.tcl flow/eco.tcl FORCE
	$(call stamp,$(PNR_SETTINGS) $(CORNER_LIBS))

$(ECO_FINAL)/$(DESIGN).odb: private PNR_THREADS = 8
$(ECO_FINAL)/$(DESIGN).odb: $(ECO_FINAL)/inputs.sha
	@echo "eco: flow/eco.tcl, log in $(ECO_FINAL)/eco.log"
	@ECO_NETLIST=$(ECO_NETLIST) ECO_STAGE=eco/final $(PNR_RUN) flow/eco.tcl \
	  > $(ECO_FINAL)/eco.log 2>&1 \
	  || { tail -n 40 $(ECO_FINAL)/eco.log; exit 1; }
	@cat $(ECO_FINAL)/eco.rpt

$(ECO_FINAL)/$(DESIGN).def $(ECO_FINAL)/$(DESIGN).v $(ECO_FINAL)/chains.rpt: $(ECO_FINAL)/$(DESIGN).odb
$(BUILD)/scan_stitch/chains.rpt: $(BUILD)/scan_stitch/$(DESIGN).odb

$(ECO_FINAL)/$(DESIGN).spef: private PNR_THREADS = 8
$(ECO_FINAL)/$(DESIGN).spef: $(ECO_FINAL)/$(DESIGN).odb flow/eco_extract.tcl
	@echo "eco extract: flow/eco_extract.tcl, log in $(ECO_FINAL)/extract.log"
	@$(PNR_RUN) flow/eco_extract.tcl > $(ECO_FINAL)/extract.log 2>&1 \
	  || { rm -f $@; tail -n 40 $(ECO_FINAL)/extract.log; exit 1; }

$(ECO_FINAL)/klayout.lyt: $(KLAYOUT_TECH) $(ECO_FINAL)/$(DESIGN).odb
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) --reference-dir $(ECO_FINAL)

$(ECO_FINAL)/$(DESIGN).gds: $(ECO_FINAL)/$(DESIGN).def $(ECO_FINAL)/klayout.lyt $(CELL_GDS)
	@echo "eco gds: log in $(ECO_FINAL)/gds.log"
	@klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO_FINAL)/$(DESIGN).def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(ECO_FINAL)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_FINAL)/gds.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(ECO_FINAL)/gds.log; exit 1; }

# The picture of the ECO layout, drawn as the release's
$(ECO_FINAL)/$(DESIGN).png: $(ECO_FINAL)/$(DESIGN).odb flow/image.tcl
	@IMAGE_DEF=$(ECO_FINAL)/$(DESIGN).def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads 4 -no_init -no_splash -exit flow/image.tcl > $(ECO_FINAL)/image.log 2>&1 \
	  || { tail -n 20 $(ECO_FINAL)/image.log; exit 1; }

# -----------------------------------------------------------------------------
# Views of the ECO layout
# -----------------------------------------------------------------------------
# The same rules run on the ECO's folder. Its final files are made by the
# ECO rules, so the inner make takes them as they are and never reaches for
# the release stages under that folder.
ECO_VIEW_FILES = $(addprefix $(BUILD)/eco/final/$(DESIGN),.odb .def .v .gds .spef)

views-eco: eco
	$(MAKE) --no-print-directory views-release BUILD=$(BUILD)/eco HANDOFF_SIGNOFF=signoff/$(DESIGN)_eco.toml \
	  CAPTURE_HOLDS=$(capture_holds_eco) $(addprefix -o ,$(ECO_VIEW_FILES))
