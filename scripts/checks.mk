# -----------------------------------------------------------------------------
# checks.mk : own checks beyond the sign-off command
# -----------------------------------------------------------------------------
.PHONY: check-scan check-xreset check-clocks check-cells

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------
# SCAN_STAGE names the layout stage whose netlist is shifted. The chain
# lengths come from the stitching report, since later stages only add
# buffers between the flops.
SCAN_STAGE    ?= place
SCAN_DEF       = $(BUILD)/$(SCAN_STAGE)/$(DESIGN).def
SCAN_CHAINS    = $(BUILD)/scan_stitch/chains.rpt
SCAN_WORK      = $(BUILD)/check_scan
SCAN_LIBS      = $(filter-out $(MACRO_LIB),$(LIB_FILES))

check-scan: $(BUILD)/$(SCAN_STAGE)/$(DESIGN).odb
	@echo "check-scan: $(SCAN_STAGE) netlist, log in $(SCAN_WORK)/sim.log"
	@CELL_LIBS="$(SCAN_LIBS)" SIMULATE="$(call simulate,scan_tb,$(SCAN_WORK)/files.f)" \
	  scripts/check_scan.sh $(SCAN_DEF) $(SCAN_CHAINS) $(SCAN_WORK)

# -----------------------------------------------------------------------------
# Reset from an unknown state
# -----------------------------------------------------------------------------
XRESET_WORK    = $(BUILD)/check_xreset
XRESET_KIT     = sim/kit_cells.sv
XRESET_FILES   = $(RTL_FILES) macros/fakeregfile_128x64.sv $(XRESET_KIT) \
                 tests/xreset/xreset_tb.sv

check-xreset:
	@echo "check-xreset: RTL, log in $(XRESET_WORK)/sim.log"
	@SIMULATE="$(call simulate,xreset_tb,$(XRESET_WORK)/files.f)" \
	  scripts/check_xreset.sh $(XRESET_WORK) $(XRESET_FILES)

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
# Each corner is timed in a session of its own with only its own Liberty,
# because corners loaded together mix their latencies. The trees are judged
# in the functional mode and reported in the shift mode. The clock pins of
# gates and macros are held in both modes to sign-off's slew limit for
# register clock pins, at the corner where sign-off applies it.
CLOCK_STAGE        ?= final
CLOCK_DB            = $(BUILD)/$(CLOCK_STAGE)/$(DESIGN).odb
CLOCK_SPEF         ?= $(BUILD)/final/$(DESIGN).spef
CLOCK_WORK          = $(BUILD)/check_clocks
CLOCK_INSERTION_PS := 350
CLOCK_SKEW_PS      := 80
CLOCK_PIN_SLEW_PS  := 60
CLOCK_SLEW_CORNERS := tt
CLOCK_CORNERS      := ss tt ff
clock_libs_ss       = $(LIB_FILES)
clock_libs_tt       = $(LIB_FILES_TT)
clock_libs_ff       = $(LIB_FILES_FF)

check-clocks: private PNR_THREADS = 4
check-clocks: $(CLOCK_DB) $(CLOCK_SPEF)
	@mkdir -p $(CLOCK_WORK)
	@echo "check-clocks: $(CLOCK_DB) with $(CLOCK_SPEF), tables in $(CLOCK_WORK)"
	@status=0; \
	$(foreach corner,$(CLOCK_CORNERS), \
	  rm -f $(CLOCK_WORK)/$(corner).rpt; \
	  for mode in func shift; do \
	    log=$(CLOCK_WORK)/$(corner)_$$mode.log; \
	    CLOCK_CORNER=$(corner) CLOCK_MODE=$$mode CLOCK_LIBS="$(clock_libs_$(corner))" \
	      CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_REPORT=$(CLOCK_WORK)/$(corner).rpt \
	      CLOCK_INSERTION_PS=$(CLOCK_INSERTION_PS) CLOCK_SKEW_PS=$(CLOCK_SKEW_PS) \
	      CLOCK_PIN_SLEW_PS=$(CLOCK_PIN_SLEW_PS) CLOCK_SLEW_CORNERS="$(CLOCK_SLEW_CORNERS)" \
	      $(PNR_RUN) scripts/check_clocks.tcl > $$log 2>&1 || status=1; \
	  done; \
	  [ -f $(CLOCK_WORK)/$(corner).rpt ] && cat $(CLOCK_WORK)/$(corner).rpt && echo; \
	  grep -hE '^(PASS|FAIL|INFO|Error)' $(CLOCK_WORK)/$(corner)_func.log $(CLOCK_WORK)/$(corner)_shift.log; \
	  echo;) \
	exit $$status

# The slew items seen to fail at TT on a copy of the SPEF whose first net
# into a clock gate has eight times its resistance and capacitance. Every
# gate on that net must be listed over the limit.
CLOCK_DAMAGE_WORK   = $(CLOCK_WORK)/damaged

.PHONY: check-clocks-damaged
check-clocks-damaged: private PNR_THREADS = 4
check-clocks-damaged: $(CLOCK_DB) $(CLOCK_SPEF)
	@mkdir -p $(CLOCK_DAMAGE_WORK)
	@awk -f tests/cases/clock_gate_slow_net.awk $(CLOCK_SPEF) \
	  > $(CLOCK_DAMAGE_WORK)/$(DESIGN).spef 2> $(CLOCK_DAMAGE_WORK)/slowed.txt
	@cat $(CLOCK_DAMAGE_WORK)/slowed.txt
	@rm -f $(CLOCK_DAMAGE_WORK)/tt.rpt
	@CLOCK_CORNER=tt CLOCK_MODE=func CLOCK_LIBS="$(clock_libs_tt)" \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_DAMAGE_WORK)/$(DESIGN).spef CLOCK_REPORT=$(CLOCK_DAMAGE_WORK)/tt.rpt \
	  CLOCK_INSERTION_PS=$(CLOCK_INSERTION_PS) CLOCK_SKEW_PS=$(CLOCK_SKEW_PS) \
	  CLOCK_PIN_SLEW_PS=$(CLOCK_PIN_SLEW_PS) CLOCK_SLEW_CORNERS="$(CLOCK_SLEW_CORNERS)" \
	  $(PNR_RUN) scripts/check_clocks.tcl > $(CLOCK_DAMAGE_WORK)/tt_func.log 2>&1; status=$$?; \
	  rm -f $(CLOCK_DAMAGE_WORK)/$(DESIGN).spef; \
	  grep -E '^(PASS|FAIL|Error)' $(CLOCK_DAMAGE_WORK)/tt_func.log; \
	  [ $$status = 1 ] && grep -q '^FAIL  tt func gate slew' $(CLOCK_DAMAGE_WORK)/tt_func.log \
	    || { echo "the check did not fail on the slowed gate net"; exit 1; }; \
	  for gate in $$(sed -n 's/.*, gates //p' $(CLOCK_DAMAGE_WORK)/slowed.txt); do \
	    grep -E '^gate ' $(CLOCK_DAMAGE_WORK)/tt.rpt | grep -qF " ps  $$gate/" \
	      || { echo "$$gate is not listed over the limit"; exit 1; }; \
	  done; \
	  echo "check-clocks-damaged: the slew check failed as it must"

# -----------------------------------------------------------------------------
# Hold cells and SLVT share
# -----------------------------------------------------------------------------
# Counted on the database that check-clocks reads
HOLD_AREA_PCT      := 8
SLVT_CELL_PCT      := 32
CELLS_WORK          = $(BUILD)/check_cells

check-cells: private PNR_THREADS = 4
check-cells: $(CLOCK_DB)
	@mkdir -p $(CELLS_WORK)
	@echo "check-cells: $(CLOCK_DB), log in $(CELLS_WORK)/cells.log"
	@rm -f $(CELLS_WORK)/cells.rpt
	@CELLS_DB=$(CLOCK_DB) CELLS_REPORT=$(CELLS_WORK)/cells.rpt \
	  HOLD_AREA_PCT=$(HOLD_AREA_PCT) SLVT_CELL_PCT=$(SLVT_CELL_PCT) \
	  $(PNR_RUN) scripts/check_cells.tcl > $(CELLS_WORK)/cells.log 2>&1; status=$$?; \
	  [ -f $(CELLS_WORK)/cells.rpt ] && cat $(CELLS_WORK)/cells.rpt && echo; \
	  grep -E '^(PASS|FAIL|Error)' $(CELLS_WORK)/cells.log; \
	  exit $$status

# -----------------------------------------------------------------------------
# Data flow at the macro blocks
# -----------------------------------------------------------------------------
# Distances from each macro's pins to the registers on its paths, and the
# nets that leave each block, on a placed or routed stage. A report only.
FLOW_STAGE         ?= final
FLOW_WORK           = $(BUILD)/data_flow

.PHONY: report-data-flow
report-data-flow: $(BUILD)/$(FLOW_STAGE)/$(DESIGN).odb
	@mkdir -p $(FLOW_WORK)
	@FLOW_DEF=$(BUILD)/$(FLOW_STAGE)/$(DESIGN).def FLOW_REPORT=$(FLOW_WORK)/$(FLOW_STAGE).rpt \
	  FLOW_CONGESTION="$(BUILD)/route/congestion.rpt $(BUILD)/route/congestion_repaired.rpt" \
	  openroad -threads 4 -no_init -no_splash -exit scripts/report_data_flow.tcl \
	  > $(FLOW_WORK)/$(FLOW_STAGE).log 2>&1 || { tail -n 20 $(FLOW_WORK)/$(FLOW_STAGE).log; exit 1; }
	@cat $(FLOW_WORK)/$(FLOW_STAGE).rpt

# -----------------------------------------------------------------------------
# Setup by path class
# -----------------------------------------------------------------------------
# Worst setup slack of each class of paths on a stage, in functional mode at
# the slow corner. A report only.
CLASS_STAGE        ?= place
CLASS_SPEF         ?=
CLASS_WORK          = $(BUILD)/path_classes

.PHONY: report-path-classes
report-path-classes: private PNR_THREADS = 4
report-path-classes: $(BUILD)/$(CLASS_STAGE)/$(DESIGN).odb
	@mkdir -p $(CLASS_WORK)
	@CLASS_STAGE=$(CLASS_STAGE) CLASS_SPEF=$(CLASS_SPEF) CLASS_REPORT=$(CLASS_WORK)/$(CLASS_STAGE).rpt \
	  $(PNR_RUN) scripts/report_path_classes.tcl > $(CLASS_WORK)/$(CLASS_STAGE).log 2>&1 \
	  || { tail -n 20 $(CLASS_WORK)/$(CLASS_STAGE).log; exit 1; }
	@cat $(CLASS_WORK)/$(CLASS_STAGE).rpt

# -----------------------------------------------------------------------------
# Congestion map
# -----------------------------------------------------------------------------
# The gcell edges over capacity at the end of the first global route, drawn
# over the floorplan's macros and M7 bands. A picture only.
PYTHON_EXE         ?= python3

.PHONY: congestion-map
congestion-map: $(BUILD)/route/$(DESIGN).odb
	$(PYTHON_EXE) scripts/draw_congestion.py $(BUILD)/cts/$(DESIGN).def $(BUILD)/route/congestion.rpt \
	  $(BUILD)/route/congestion.png
