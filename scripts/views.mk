# -----------------------------------------------------------------------------
# views.mk : hand-off views of the routed block
# -----------------------------------------------------------------------------
.PHONY: views

# This file is read ahead of the Makefile's own settings, so prerequisites
# name their files directly and recipes use the settings.
VIEWS_DIR      = $(BUILD)/views
VIEW_LOGS      = $(VIEWS_DIR)/logs
VIEW_FINAL     = $(BUILD)/final/$(DESIGN)
VIEW_CORNERS   = ss tt ff
VIEW_SESSION   = $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef _pins.txt _func.sdc _shift.sdc)
VIEW_COPIES    = $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .v .spef) $(VIEWS_DIR)/pin_order.cfg
VIEW_LIBERTY   = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)

VIEW_LIBS_ss   = $(LIB_FILES)
VIEW_LIBS_tt   = $(LIB_FILES_TT)
VIEW_LIBS_ff   = $(LIB_FILES_FF)

views: $(VIEW_COPIES) $(VIEW_SESSION) $(VIEW_LIBERTY)
	@mkdir -p $(VIEW_LOGS)
	@tclsh scripts/check_views.tcl $(VIEWS_DIR) $(DESIGN) > $(VIEW_LOGS)/check.log 2>&1; \
	  status=$$?; cat $(VIEW_LOGS)/check.log; exit $$status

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
$(VIEW_SESSION) &: $(VIEW_FINAL).odb $(VIEW_FINAL).spef $(wildcard constraints/*) \
                   flow/common.tcl flow/corners.tcl flow/views.tcl
	@mkdir -p $(VIEW_LOGS)
	@echo "views: flow/views.tcl, log in $(VIEW_LOGS)/views.log"
	@$(PNR_RUN) flow/views.tcl > $(VIEW_LOGS)/views.log 2>&1 \
	  || { rm -f $(VIEW_SESSION); tail -n 40 $(VIEW_LOGS)/views.log; exit 1; }

# -----------------------------------------------------------------------------
# Timing models
# -----------------------------------------------------------------------------
# One session a corner, with that corner's libraries alone
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEW_FINAL).odb $(VIEW_FINAL).spef $(wildcard constraints/*) \
                              flow/common.tcl flow/timing_model.tcl
	@mkdir -p $(VIEW_LOGS)
	@echo "views: $* timing model, log in $(VIEW_LOGS)/timing_model_$*.log"
	@VIEW_CORNER=$* VIEW_LIB_FILES="$(VIEW_LIBS_$*)" \
	  $(PNR_RUN) flow/timing_model.tcl > $(VIEW_LOGS)/timing_model_$*.log 2>&1 \
	  || { rm -f $@; tail -n 40 $(VIEW_LOGS)/timing_model_$*.log; exit 1; }
