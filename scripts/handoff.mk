# -----------------------------------------------------------------------------
# handoff.mk : scan_en timing and capture masks for integration
# -----------------------------------------------------------------------------
.PHONY: scan-enable-report capture-masks capture-masks-all capture-masks-cases handoff-cases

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
# The masks are the flops excepted in the capture constraints: SDC_CAPTURE,
# then the level's own hold exceptions, if it has a file. The views rules of
# every level run here with BUILD set to the level's folder, so the default
# file follows that folder's name.
CAPTURE_MASKS        = $(HANDOFF_DIR)/$(DESIGN)_capture_masks.txt
capture_holds_folder = $(if $(filter compact lp,$(1)),, \
                         $(if $(filter fast,$(1)),constraints/capture/$(DESIGN)_$(1).tcl, \
                           constraints/capture/$(DESIGN).tcl))
CAPTURE_HOLDS       ?= $(strip $(call capture_holds_folder,$(notdir $(BUILD))))

capture-masks: $(CAPTURE_MASKS)

$(CAPTURE_MASKS): private PNR_THREADS = 4
$(CAPTURE_MASKS): $(HANDOFF_DB) $(HANDOFF_CONSTRAINTS) $(CAPTURE_HOLDS) flow/clock_domains.tcl \
                  scripts/list_capture_masks.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@echo "capture-masks: $(HANDOFF_DB) with $(SDC_CAPTURE) $(CAPTURE_HOLDS), log in $(HANDOFF_LOGS)/capture_masks.log"
	@CAPTURE_DB=$(HANDOFF_DB) CAPTURE_CONSTRAINTS="$(SDC_CAPTURE) $(CAPTURE_HOLDS)" CAPTURE_LIBS="$(LIB_FILES)" \
	  CAPTURE_LIST=$@ $(PNR_RUN) scripts/list_capture_masks.tcl > $(HANDOFF_LOGS)/capture_masks.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|Error)' $(HANDOFF_LOGS)/capture_masks.log; \
	  [ $$status -eq 0 ] || { rm -f $@; exit 1; }
	@echo "capture-masks: $@"

# -----------------------------------------------------------------------------
# Capture masks of each level
# -----------------------------------------------------------------------------
# make capture-masks-LEVEL lists the masks of one level of scripts/capture.mk
# under $(CAPTURE_DIR)/LEVEL. The database is named in the recipe alone,
# because as a prerequisite a changed layout stamp would start a rebuild of
# the layout. A level without an exception file must list no flop.
capture-masks-all:
	@status=0; passed=0; \
	for level in $(CAPTURE_LEVELS); do \
	  output=$$($(MAKE) --no-print-directory capture-masks-$$level 2>&1) || status=1; \
	  if result=$$(grep -E '^(PASS|FAIL)  capture-masks-' <<< "$$output"); then \
	    echo "$$result"; \
	  else \
	    echo "FAIL  capture-masks-$$level: no result"; echo "$$output" | tail -5; status=1; \
	  fi; \
	  grep -q '^PASS' <<< "$$result" && passed=$$((passed + 1)); \
	done; \
	echo "capture-masks-all: $$passed of $(words $(CAPTURE_LEVELS)) levels pass"; \
	exit $$status

capture-masks-%: private PNR_THREADS = 4
capture-masks-%:
	@if [ -z "$(filter $*,$(CAPTURE_LEVELS))" ]; then \
	  echo "FAIL  capture-masks-$*: no such level, the levels are $(CAPTURE_LEVELS)"; exit 1; \
	fi
	@mkdir -p $(CAPTURE_DIR)/$*
	@rm -f $(CAPTURE_DIR)/$*/capture_masks.txt
	@list=$(CAPTURE_DIR)/$*/capture_masks.txt; log=$(CAPTURE_DIR)/$*/capture_masks.log; \
	CAPTURE_DB=$(capture_layout_$*)/final/$(DESIGN).odb CAPTURE_CONSTRAINTS="$(capture_sdc_$*) $(capture_holds_$*)" \
	  CAPTURE_LIBS="$(LIB_FILES)" CAPTURE_LIST=$$list \
	  $(PNR_RUN) scripts/list_capture_masks.tcl > $$log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|Error)' $$log; \
	if [ $$status -ne 0 ] || [ ! -f $$list ]; then \
	  first=$$(grep -m 1 -E '^(FAIL|Error)' $$log | sed -E 's/^FAIL +//; s/ {2,}/ /'); \
	  echo "FAIL  capture-masks-$*: $${first:-the session ended without a result}, log $$log"; exit 1; \
	fi; \
	flops=$$(grep -cEv '^(#|[[:space:]]*$$)' $$list); \
	if [ -z "$(strip $(capture_holds_$*))" ] && [ "$$flops" -ne 0 ]; then \
	  echo "FAIL  capture-masks-$*: $$flops flops listed for a level without exceptions"; rm -f $$list; exit 1; \
	fi; \
	echo "PASS  capture-masks-$*: $$flops flops in $$list"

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
	  CASE_CAPTURE_SDC=$(SDC_CAPTURE) CASE_CAPTURE_HOLDS=$(CAPTURE_HOLDS) \
	  tests/cases/handoff_cases.sh $(HANDOFF_CASES)

# The exceptions check and the list check on release 1.0's database and
# exception file, each damaged once
CAPTURE_MASK_CASES  ?= $(CAPTURE_DIR)/mask_cases

capture-masks-cases: private PNR_THREADS = 4
capture-masks-cases:
	@mkdir -p $(CAPTURE_MASK_CASES)
	@echo "capture-masks-cases: logs in $(CAPTURE_MASK_CASES)"
	@PNR_RUN="$(PNR_RUN)" CASE_LIBS="$(LIB_FILES)" CASE_DB=$(capture_layout_release)/final/$(DESIGN).odb \
	  CASE_CAPTURE_SDC=$(SDC_CAPTURE) CASE_CAPTURE_HOLDS=$(capture_holds_release) \
	  tests/cases/capture_masks_cases.sh $(CAPTURE_MASK_CASES)
