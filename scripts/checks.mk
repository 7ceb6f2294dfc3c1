# -----------------------------------------------------------------------------
# checks.mk : own checks beyond the sign-off command
# -----------------------------------------------------------------------------
.PHONY: check-scan check-xreset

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
XRESET_FILES   = $(RTL_FILES) macros/fakeregfile_128x64.sv sim/kit_cells.sv \
                 tests/xreset/xreset_tb.sv

check-xreset:
	@echo "check-xreset: RTL, log in $(XRESET_WORK)/sim.log"
	@SIMULATE="$(call simulate,xreset_tb,$(XRESET_WORK)/files.f)" \
	  scripts/check_xreset.sh $(XRESET_WORK) $(XRESET_FILES)
