# -----------------------------------------------------------------------------
# capture.mk : the capture mode's analysis and the levels' exceptions
# -----------------------------------------------------------------------------
.PHONY: capture-analysis capture-exceptions capture-exceptions-cases

# The four levels. Each is named by its layout folder, its final database
# and DEF, the folder of its sign-off run (whose parasitics the analysis
# reads) and, for the release and the grade, which are not repaired in the
# capture mode, the file of capture hold exceptions that its capture
# constraints add. The low-power build and the compact derivative are
# repaired instead and have no such file.
CAPTURE_LEVELS       := release fast lp compact
CAPTURE_FIXED        := release fast
CAPTURE_REPAIRED     := lp compact
CAPTURE_DIR           = $(BUILD)/capture

capture_layout_release = $(BUILD)
capture_layout_fast    = $(BUILD)/fast
capture_layout_lp      = $(BUILD)/lp
capture_layout_compact = $(BUILD)/compact

capture_signoff_release = $(BUILD)/signoff/full
capture_signoff_fast    = $(BUILD)/signoff/fast
capture_signoff_lp      = $(BUILD)/signoff/lp
capture_signoff_compact = $(BUILD)/signoff/compact

capture_holds_release  = constraints/capture/rlm_top.tcl
capture_holds_fast     = constraints/capture/rlm_top_fast.tcl
capture_holds_lp       =
capture_holds_compact  =

# The grade's capture SDC sets its own late edge of scan_en.
capture_sdc_release    = $(SDC_CAPTURE)
capture_sdc_fast       = $(FAST_SDC_CAPTURE)
capture_sdc_lp         = $(SDC_CAPTURE)
capture_sdc_compact    = $(SDC_CAPTURE)

capture_libs_SS        = $(LIB_FILES)
capture_libs_TT        = $(LIB_FILES_TT)
capture_libs_FF        = $(LIB_FILES_FF)

# The sign-off run whose parasitics a level's analysis reads, by default the
# level's own sign-off folder; the first analysis gave its own.
CAPTURE_PARASITICS    ?=
capture_parasitics     = $(if $(CAPTURE_PARASITICS),$(CAPTURE_PARASITICS),$(capture_signoff_$(1)))/parasitics

# -----------------------------------------------------------------------------
# Analysis
# -----------------------------------------------------------------------------
# make capture-analysis-LEVEL times the level's final DEF in the capture mode,
# without any exception file, at SS, TT and FF, one corner a session and the
# three side by side, and writes each corner's failing endpoints and report
# under $(CAPTURE_DIR)/LEVEL. Nothing is rebuilt from here: a missing DEF or
# SPEF fails the session.
capture-analysis: $(addprefix capture-analysis-,$(CAPTURE_LEVELS))

capture-analysis-%:
	@mkdir -p $(CAPTURE_DIR)/$*
	@echo "capture-analysis-$*: $(capture_layout_$*)/final/$(DESIGN).def with $(call capture_parasitics,$*)"
	@pids=; for corner in SS TT FF; do \
	  rm -f $(CAPTURE_DIR)/$*/$$corner.tsv $(CAPTURE_DIR)/$*/$$corner.rpt; \
	  case $$corner in SS) libs="$(capture_libs_SS)";; TT) libs="$(capture_libs_TT)";; FF) libs="$(capture_libs_FF)";; esac; \
	  CAPTURE_CORNER=$$corner CAPTURE_LIBS="$$libs" CAPTURE_DEF=$(capture_layout_$*)/final/$(DESIGN).def \
	    CAPTURE_SPEF=$(call capture_parasitics,$*)/$$corner.spef CAPTURE_SDC=$(capture_sdc_$*) \
	    CAPTURE_TABLE=$(CAPTURE_DIR)/$*/$$corner.tsv CAPTURE_REPORT=$(CAPTURE_DIR)/$*/$$corner.rpt \
	    openroad -threads 2 -no_init -no_splash -exit scripts/report_capture_analysis.tcl \
	    > $(CAPTURE_DIR)/$*/$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in SS TT FF; do grep -hE '^(INFO|Error)' $(CAPTURE_DIR)/$*/$$corner.log; done; \
	exit $$status

# -----------------------------------------------------------------------------
# Exceptions of the layouts without capture repair
# -----------------------------------------------------------------------------
# make capture-exceptions writes the committed exception files of the
# layouts without capture repair from their analyses. make
# capture-exceptions-check-LEVEL writes the level's file again under
# $(CAPTURE_DIR) from a new analysis and fails unless its commands equal the
# committed file's; for a repaired layout it fails on any failing capture.
capture-exceptions: $(addprefix capture-exceptions-write-,$(CAPTURE_FIXED))

capture-exceptions-write-%: capture-analysis-%
	@mkdir -p constraints/capture
	python3 scripts/gen_capture_exceptions.py $* $(capture_layout_$*)/final/$(DESIGN).def \
	  $(capture_holds_$*) $(CAPTURE_DIR)/$*/SS.tsv $(CAPTURE_DIR)/$*/TT.tsv $(CAPTURE_DIR)/$*/FF.tsv

$(addprefix capture-exceptions-check-,$(CAPTURE_REPAIRED)): capture-exceptions-check-%: capture-analysis-%
	@failing=$$(cat $(CAPTURE_DIR)/$*/SS.tsv $(CAPTURE_DIR)/$*/TT.tsv $(CAPTURE_DIR)/$*/FF.tsv \
	  | grep -vc '^#'); \
	if [ "$$failing" = 0 ]; then \
	  echo "PASS  capture: no capture fails setup or hold at SS, TT or FF, and no exception is needed"; \
	else \
	  echo "FAIL  capture: $$failing endpoints fail in capture"; \
	  grep -hv '^#' $(CAPTURE_DIR)/$*/SS.tsv $(CAPTURE_DIR)/$*/TT.tsv $(CAPTURE_DIR)/$*/FF.tsv | head -20; \
	  exit 1; \
	fi

capture-exceptions-check-%: capture-analysis-%
	@python3 scripts/gen_capture_exceptions.py $* $(capture_layout_$*)/final/$(DESIGN).def \
	  $(CAPTURE_DIR)/$*/exceptions.tcl $(CAPTURE_DIR)/$*/SS.tsv $(CAPTURE_DIR)/$*/TT.tsv $(CAPTURE_DIR)/$*/FF.tsv
	@scripts/compare_capture_exceptions.sh $(capture_holds_$*) $(CAPTURE_DIR)/$*/exceptions.tcl

# The comparison seen to fail on damaged copies of the release's committed
# file: a pin added, and a pin taken out. It reads the analysis of
# capture-exceptions-check-release.
CAPTURE_EXCEPTION_CASES := tests/cases/capture_holds_pin_added.sed tests/cases/capture_holds_pin_removed.sed

capture-exceptions-cases:
	@mkdir -p $(CAPTURE_DIR)/cases
	@status=0; \
	for case in $(CAPTURE_EXCEPTION_CASES); do \
	  damaged=$(CAPTURE_DIR)/cases/$$(basename $$case .sed).tcl; \
	  sed -f $$case $(capture_holds_release) > $$damaged; \
	  if cmp -s $$damaged $(capture_holds_release); then \
	    echo "FAIL  $$case leaves the file unchanged"; status=1; continue; \
	  fi; \
	  if scripts/compare_capture_exceptions.sh $$damaged $(CAPTURE_DIR)/release/exceptions.tcl \
	      > $(CAPTURE_DIR)/cases/$$(basename $$case .sed).log 2>&1; then \
	    echo "FAIL  $$case: the comparison passes a damaged file"; status=1; \
	  else \
	    echo "PASS  $$case: the comparison fails, as it must"; \
	  fi; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Sign-off steps
# -----------------------------------------------------------------------------
# After each level's sign-off run: its analysis on that run's parasitics, the
# other layouts' exceptions compared with the committed files (the compact
# derivative must have no failing capture), and the level's mask list with
# the exceptions check.
.PHONY: signoff-capture signoff-fast-capture signoff-lp-capture signoff-compact-capture \
        signoff-capture-cases

signoff-capture:
	$(MAKE) --no-print-directory capture-exceptions-check-release capture-masks-release

signoff-fast-capture:
	$(MAKE) --no-print-directory capture-exceptions-check-fast capture-masks-fast

signoff-lp-capture:
	$(MAKE) --no-print-directory capture-exceptions-check-lp capture-masks-lp

signoff-compact-capture:
	$(MAKE) --no-print-directory capture-exceptions-check-compact capture-masks-compact

# The damaged cases of the comparison and of the mask lists, once both chains
# have run
signoff-capture-cases:
	$(MAKE) --no-print-directory capture-exceptions-cases capture-masks-cases
