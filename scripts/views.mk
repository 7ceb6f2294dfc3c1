# -----------------------------------------------------------------------------
# views.mk : hand-off views of the routed block
# -----------------------------------------------------------------------------
.PHONY: views views-release views-capture-case

# This file is read ahead of the Makefile's own settings, so prerequisites
# name their files directly and recipes use the settings.
VIEWS_DIR      = $(BUILD)/views
VIEW_LOGS      = $(VIEWS_DIR)/logs
VIEW_FINAL     = $(BUILD)/final/$(DESIGN)
VIEW_MODES     = func shift
VIEW_CORNERS   = ss tt ff
VIEW_SESSION   = $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef _pins.txt _func.sdc _shift.sdc _capture.sdc)
VIEW_COPIES    = $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .v .spef) $(VIEWS_DIR)/pin_order.cfg
VIEW_LIBERTY   = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
                   $(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).lib))

VIEW_LIBS_ss   = $(LIB_FILES)
VIEW_LIBS_tt   = $(LIB_FILES_TT)
VIEW_LIBS_ff   = $(LIB_FILES_FF)
VIEW_SDC_func  = $(SDC_FILE)
VIEW_SDC_shift = $(SDC_SHIFT)

# Every level's views rule names its capture hold exceptions in
# CAPTURE_HOLDS (capture_holds_LEVEL of scripts/capture.mk), empty for the
# compact derivative. Without it the file follows the name of the layout
# folder, as scripts/handoff.mk sets it for the capture masks.

# Release 1.0's views in $(BUILD)/views, then release 1.1's, made by the
# same rules from the ECO layout, and the 1.1 GHz grade's, the low-power
# build's, its hold ECO's and the compact derivative's in their own folders.
views: views-release fast-views lp-views compact-views views-capture-case

# The scan_en report and the capture masks go with the netlist
# (scripts/handoff.mk).
views-release: $(VIEW_COPIES) $(VIEW_SESSION) $(VIEW_LIBERTY) scan-enable-report capture-masks
	@mkdir -p $(VIEW_LOGS)
	@tclsh scripts/check_views.tcl $(VIEWS_DIR) $(DESIGN) "$(CAPTURE_HOLDS)" > $(VIEW_LOGS)/check.log 2>&1; \
	  status=$$?; cat $(VIEW_LOGS)/check.log; exit $$status

# -----------------------------------------------------------------------------
# Damaged capture constraints
# -----------------------------------------------------------------------------
# The view check must fail on release 1.0's capture SDC with scan_en held by
# case analysis, and with one pin dropped from its hold exception. Each case
# is checked in a folder of links to the views, with only the capture SDC
# edited, and must fail at the item that its name gives.
VIEW_CAPTURE_CASES = tests/cases/views_capture_scan_en.sed tests/cases/views_capture_holds.sed
VIEW_CASE_DIR      = $(VIEW_LOGS)/capture_cases

views-capture-case: views-release
	@status=0; \
	for case in $(VIEW_CAPTURE_CASES); do \
	  item=$$(basename $$case .sed | sed 's/^views_//'); \
	  folder=$(VIEW_CASE_DIR)/$$item; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  for file in $(VIEWS_DIR)/$(DESIGN)*; do ln -s $$(realpath $$file) $$folder/; done; \
	  rm $$folder/$(DESIGN)_capture.sdc; \
	  sed -f $$case $(VIEWS_DIR)/$(DESIGN)_capture.sdc > $$folder/$(DESIGN)_capture.sdc; \
	  if cmp -s $(VIEWS_DIR)/$(DESIGN)_capture.sdc $$folder/$(DESIGN)_capture.sdc; then \
	    echo "FAIL  $$case changes nothing in the capture SDC"; status=1; continue; \
	  fi; \
	  if tclsh scripts/check_views.tcl $$folder $(DESIGN) "$(CAPTURE_HOLDS)" > $$folder/check.log 2>&1; then \
	    echo "FAIL  $$case: the view check passed, log in $$folder/check.log"; status=1; \
	  elif line=$$(grep -m 1 "^FAIL  $$item " $$folder/check.log); then \
	    echo "PASS  $$case: $$line"; \
	  else \
	    echo "FAIL  $$case: the view check failed without a FAIL line for $$item, log in $$folder/check.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Final stage files
# -----------------------------------------------------------------------------
$(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef: \
    $(VIEWS_DIR)/%: $(BUILD)/final/%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/pin_order.cfg: flow/pin_order.cfg
	@mkdir -p $(@D)
	cp $< $@

# -----------------------------------------------------------------------------
# Abstract, pin list and constraints
# -----------------------------------------------------------------------------
$(VIEW_SESSION) &: $(VIEW_FINAL).odb $(VIEW_FINAL).spef $(wildcard constraints/* constraints/capture/*) \
                   flow/common.tcl flow/corners.tcl flow/views.tcl
	@mkdir -p $(VIEW_LOGS)
	@echo "views: flow/views.tcl, log in $(VIEW_LOGS)/views.log"
	@VIEWS_DIR=$(VIEWS_DIR) CAPTURE_HOLDS=$(CAPTURE_HOLDS) $(PNR_RUN) flow/views.tcl > $(VIEW_LOGS)/views.log 2>&1 \
	  || { rm -f $(VIEW_SESSION); tail -n 40 $(VIEW_LOGS)/views.log; exit 1; }

# -----------------------------------------------------------------------------
# Timing models
# -----------------------------------------------------------------------------
# One session a mode and corner, with that corner's libraries alone. The stem
# is the mode and corner, as in shift_ss.
view_mode      = $(word 1,$(subst _, ,$*))
view_corner    = $(word 2,$(subst _, ,$*))

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEW_FINAL).odb $(VIEW_FINAL).spef $(wildcard constraints/*) \
                              flow/common.tcl flow/timing_model.tcl
	@mkdir -p $(VIEW_LOGS)
	@echo "views: $(view_mode) $(view_corner) timing model, log in $(VIEW_LOGS)/timing_model_$*.log"
	@VIEWS_DIR=$(VIEWS_DIR) VIEW_MODE=$(view_mode) VIEW_CORNER=$(view_corner) \
	  VIEW_SDC=$(VIEW_SDC_$(view_mode)) VIEW_LIB_FILES="$(VIEW_LIBS_$(view_corner))" \
	  $(PNR_RUN) flow/timing_model.tcl > $(VIEW_LOGS)/timing_model_$*.log 2>&1 \
	  || { rm -f $@; tail -n 40 $(VIEW_LOGS)/timing_model_$*.log; exit 1; }

# -----------------------------------------------------------------------------
# Free M7 tracks
# -----------------------------------------------------------------------------
# The abstracts of the release, the grade and the low-power build, each
# counted on the M7 grid of its own final DEF. The count must also fail on
# the release's abstract with M7 blocked over the die margins again.
.PHONY: m7-tracks

M7_TRACKS_REQUIRED := 921
M7_TRACK_LAYOUTS    = $(BUILD) $(BUILD)/fast $(BUILD)/lp
M7_CASE             = tests/cases/lef_m7_margins_blocked.sed

m7-tracks: eco-source lp-source lp-eco-source
	@$(MAKE) --no-print-directory $(BUILD)/views/$(DESIGN).lef
	@$(FAST_MAKE) CAPTURE_HOLDS=$(capture_holds_fast) $(FAST_BUILD)/views/$(DESIGN).lef
	@$(LP_MAKE) CAPTURE_HOLDS=$(capture_holds_lp) $(LP_BUILD)/views/$(DESIGN).lef
	@status=0; \
	for layout in $(M7_TRACK_LAYOUTS); do \
	  mkdir -p $$layout/views/logs; \
	  echo "m7-tracks: $$layout/views/$(DESIGN).lef"; \
	  tclsh scripts/count_m7_tracks.tcl $$layout/views/$(DESIGN).lef $$layout/final/$(DESIGN).def \
	    $(TECH_LEF) $(M7_TRACKS_REQUIRED) > $$layout/views/logs/m7_tracks.log 2>&1 || status=1; \
	  cat $$layout/views/logs/m7_tracks.log; \
	done; \
	blocked=$(VIEW_LOGS)/m7_margins_blocked; \
	sed -f $(M7_CASE) $(VIEWS_DIR)/$(DESIGN).lef > $$blocked.lef; \
	if tclsh scripts/count_m7_tracks.tcl $$blocked.lef $(VIEW_FINAL).def $(TECH_LEF) $(M7_TRACKS_REQUIRED) \
	     > $$blocked.log 2>&1; then \
	  cat $$blocked.log; echo "the count passed an abstract with its margins blocked"; status=1; \
	elif grep -E '^FAIL  m7_tracks  [0-9]+ free' $$blocked.log; then \
	  echo "the count fails on blocked margins, log in $$blocked.log"; \
	else \
	  cat $$blocked.log; echo "the count failed on blocked margins for another reason"; status=1; \
	fi; \
	exit $$status
