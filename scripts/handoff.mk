# -----------------------------------------------------------------------------
# handoff.mk : scan_en timing and capture masks for integration
# -----------------------------------------------------------------------------
.PHONY: scan-enable-report capture-masks handoff-cases

# This file may be read ahead of the Makefile's own settings, so
# prerequisites name their files directly and recipes use the settings.
HANDOFF_DIR         ?= $(BUILD)/views
HANDOFF_LOGS         = $(HANDOFF_DIR)/logs
HANDOFF_DB          ?= $(BUILD)/final/$(DESIGN).odb
HANDOFF_SPEF        ?= $(BUILD)/final/$(DESIGN).spef
HANDOFF_SDC         ?= $(SDC_SHIFT)
HANDOFF_SIGNOFF     ?= signoff/$(DESIGN).toml
HANDOFF_CONSTRAINTS  = $(wildcard constraints/*)

# -----------------------------------------------------------------------------
# scan_en tree
# -----------------------------------------------------------------------------
# One session a corner, with that corner's libraries alone. The report is
# written only when every corner passes.
SCAN_ENABLE_REPORT   = $(HANDOFF_DIR)/$(DESIGN)_scan_enable.rpt
SCAN_ENABLE_CORNERS := ss tt ff
scan_enable_libs_ss  = $(LIB_FILES)
scan_enable_libs_tt  = $(LIB_FILES_TT)
scan_enable_libs_ff  = $(LIB_FILES_FF)

scan-enable-report: $(SCAN_ENABLE_REPORT)

$(SCAN_ENABLE_REPORT): private PNR_THREADS = 4
$(SCAN_ENABLE_REPORT): $(HANDOFF_DB) $(HANDOFF_SPEF) $(HANDOFF_CONSTRAINTS) $(HANDOFF_SIGNOFF) \
                       scripts/report_scan_enable.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@echo "scan-enable-report: $(HANDOFF_DB) with $(HANDOFF_SPEF), logs in $(HANDOFF_LOGS)"
	@rm -f $@; status=0; \
	$(foreach corner,$(SCAN_ENABLE_CORNERS), \
	  rm -f $(HANDOFF_LOGS)/scan_enable_$(corner).rpt; \
	  SCAN_ENABLE_CORNER=$(corner) SCAN_ENABLE_LIBS="$(scan_enable_libs_$(corner))" \
	    SCAN_ENABLE_DB=$(HANDOFF_DB) SCAN_ENABLE_SPEF=$(HANDOFF_SPEF) SCAN_ENABLE_SDC=$(HANDOFF_SDC) \
	    SCAN_ENABLE_SIGNOFF=$(HANDOFF_SIGNOFF) SCAN_ENABLE_REPORT=$(HANDOFF_LOGS)/scan_enable_$(corner).rpt \
	    $(PNR_RUN) scripts/report_scan_enable.tcl > $(HANDOFF_LOGS)/scan_enable_$(corner).log 2>&1 || status=1; \
	  grep -hE '^(PASS|FAIL|INFO|Error)' $(HANDOFF_LOGS)/scan_enable_$(corner).log;) \
	[ $$status -eq 0 ] || exit 1; \
	for corner in $(SCAN_ENABLE_CORNERS); do \
	  cat $(HANDOFF_LOGS)/scan_enable_$$corner.rpt; echo; \
	done > $@.next && mv $@.next $@
	@echo "scan-enable-report: $@"

# -----------------------------------------------------------------------------
# Capture masks
# -----------------------------------------------------------------------------
CAPTURE_MASKS        = $(HANDOFF_DIR)/$(DESIGN)_capture_masks.txt

capture-masks: $(CAPTURE_MASKS)

$(CAPTURE_MASKS): private PNR_THREADS = 4
$(CAPTURE_MASKS): $(HANDOFF_DB) $(HANDOFF_CONSTRAINTS) flow/clock_domains.tcl scripts/list_capture_masks.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@echo "capture-masks: $(HANDOFF_DB), log in $(HANDOFF_LOGS)/capture_masks.log"
	@CAPTURE_DB=$(HANDOFF_DB) CAPTURE_SDC=$(HANDOFF_SDC) CAPTURE_LIBS="$(LIB_FILES)" CAPTURE_LIST=$@ \
	  $(PNR_RUN) scripts/list_capture_masks.tcl > $(HANDOFF_LOGS)/capture_masks.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|Error)' $(HANDOFF_LOGS)/capture_masks.log; \
	  [ $$status -eq 0 ] || { rm -f $@; exit 1; }
	@echo "capture-masks: $@"

# -----------------------------------------------------------------------------
# Damaged inputs
# -----------------------------------------------------------------------------
# Both scripts must fail on each case. The cases are made from the inputs
# above in a folder of their own.
HANDOFF_CASES        = $(HANDOFF_DIR)/cases

handoff-cases: private PNR_THREADS = 4
handoff-cases:
	@mkdir -p $(HANDOFF_CASES)
	@echo "handoff-cases: logs in $(HANDOFF_CASES)"
	@PNR_RUN="$(PNR_RUN)" CASE_LIBS="$(LIB_FILES)" CASE_DB=$(HANDOFF_DB) CASE_SPEF=$(HANDOFF_SPEF) \
	  CASE_SDC=$(HANDOFF_SDC) CASE_SIGNOFF=$(HANDOFF_SIGNOFF) \
	  tests/cases/handoff_cases.sh $(HANDOFF_CASES)
