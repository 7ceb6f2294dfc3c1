# -----------------------------------------------------------------------------
# eco.mk : functional ECO on the routed release layout
# -----------------------------------------------------------------------------
.PHONY: eco-source eco-synth eco

ECO_DIR        := $(BUILD)/eco
ECO_SRC        := $(ECO_DIR)/src
# Release 1.1's T312 patches; the hold patches of release 2.2 go on the
# low-power copy (lp_eco.mk).
ECO_PATCHES    := eco/bench.patch eco/model.patch eco/rtl.patch
ECO_TREES      := rtl model tb macros sim
ECO_COPIED     := $(sort $(shell find $(ECO_TREES) -type f)) design.json

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
# The sources are copied and every patch is applied in name order. A hunk
# that needs fuzz fails, as does a reject.
eco-source: $(ECO_SRC)/patched

$(ECO_SRC)/inputs.sha: $(ECO_COPIED) $(ECO_PATCHES) FORCE
	$(call stamp,$(ECO_PATCHES))

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha
	@rm -rf $(addprefix $(ECO_SRC)/,$(ECO_TREES) design.json) $@
	@cp -r $(ECO_TREES) design.json $(ECO_SRC)/
	@: > $@.log
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-source: $$patch"; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -r - -d $(ECO_SRC) \
	    -i $$(realpath $$patch) >> $@.log 2>&1 \
	    || { cat $@.log; echo "eco-source: $$patch does not apply"; exit 1; }; \
	done
	@! grep -i fuzz $@.log || { echo "eco-source: a patch applies only with fuzz"; exit 1; }
	@mv $@.log $@

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------
# Release 1.0's script and settings, with the RTL read from the patched copy.
# A file that a patch adds is listed from the patch itself, since the copy
# does not exist yet when make reads this file.
ECO_SYNTH_DIR  := $(ECO_DIR)/synth
ECO_NETLIST    := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_NEW_RTL    := $(if $(ECO_PATCHES),$(shell sed -n 's|^+++ [^/]*/\(rtl/[^[:space:]]*\.sv\).*|\1|p' $(ECO_PATCHES)))
ECO_RTL_FILES  := $(addprefix $(ECO_SRC)/,rtl/rlm_pkg.sv \
                    $(filter-out rtl/rlm_pkg.sv,$(sort $(wildcard rtl/*.sv) $(ECO_NEW_RTL))))

eco-synth: $(ECO_NETLIST)

$(ECO_RTL_FILES): $(ECO_SRC)/patched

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
