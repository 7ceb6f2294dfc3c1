# -----------------------------------------------------------------------------
# hold_risks.mk : hold reports on the macros, trees and pilot buses
# -----------------------------------------------------------------------------
.PHONY: hold-risks

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# The layout is not rebuilt from here. A missing database, SPEF or report
# fails its session instead.
HOLD_STAGE      ?= final
HOLD_DB         ?= $(BUILD)/$(HOLD_STAGE)/$(DESIGN).odb
HOLD_SPEF       ?= $(BUILD)/final/$(DESIGN).spef
HOLD_CONGESTION ?= $(BUILD)/route/congestion_repaired.rpt
HOLD_SDC_FUNC   ?= $(SDC_FILE)
HOLD_SDC_SHIFT  ?= $(SDC_SHIFT)
HOLD_MACRO      ?= fakeregfile_128x64
HOLD_WORK       ?= $(BUILD)/hold_risks

hold_libs_ss     = $(LIB_FILES)
hold_libs_tt     = $(LIB_FILES_TT)
hold_libs_ff     = $(LIB_FILES_FF)
hold_sdc_func    = $(HOLD_SDC_FUNC)
hold_sdc_shift   = $(HOLD_SDC_SHIFT)

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
# One corner and mode a session. The functional session at FF writes its
# hold cells with their slacks, and the shift session at FF reads them to
# find the cells that only shift needs, so it must come first.
HOLD_RUNS       := ff_func ss_shift tt_shift ff_shift
hold_table_ff    = $(HOLD_WORK)/ff_hold_cells.txt

hold-risks: private PNR_THREADS = 4
hold-risks:
	@mkdir -p $(HOLD_WORK)
	@echo "hold-risks: $(HOLD_DB) with $(HOLD_SPEF), reports in $(HOLD_WORK)"
	@rm -f $(foreach run,$(HOLD_RUNS),$(HOLD_WORK)/$(run).rpt) $(hold_table_ff)
	@status=0; \
	$(foreach run,$(HOLD_RUNS), \
	  HOLD_CORNER=$(firstword $(subst _, ,$(run))) HOLD_MODE=$(lastword $(subst _, ,$(run))) \
	    HOLD_LIBS="$(hold_libs_$(firstword $(subst _, ,$(run))))" \
	    HOLD_SDC=$(hold_sdc_$(lastword $(subst _, ,$(run)))) \
	    HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_SPEF) HOLD_MACRO=$(HOLD_MACRO) \
	    HOLD_CONGESTION=$(if $(filter func,$(lastword $(subst _, ,$(run)))),$(HOLD_CONGESTION)) \
	    HOLD_CELL_TABLE=$(hold_table_$(firstword $(subst _, ,$(run)))) \
	    HOLD_REPORT=$(HOLD_WORK)/$(run).rpt \
	    $(PNR_RUN) scripts/report_hold_risks.tcl > $(HOLD_WORK)/$(run).log 2>&1 || status=1; \
	  grep -hE '^(INFO|FAIL|Error)' $(HOLD_WORK)/$(run).log;) \
	exit $$status
