# -----------------------------------------------------------------------------
# equivalence.mk : equivalence of the placed netlist and the RTL
# -----------------------------------------------------------------------------
# The candidate is the last netlist of the CI flow, after placement.
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real build folder with its inputs one folder below.
EQ_DIR         = $(BUILD)/equivalence
EQ_NETLIST     = $(BUILD)/place/$(DESIGN).v
EQ_CLOCKS      = core_clk, fe1_clk, fe2_clk, ring_clk, scan_clk
EQ_WALL_S     ?= 1800
EQ_THREADS    ?= 4

# The scan outputs are tied low in the RTL and driven by the chains in the
# netlist, so both sides lose them. With scan_en held low the chains are
# invisible, and with several clocks the glitch rule is off.
define EQ_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(LIB_FILES)))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(EQ_CLOCKS)]
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: $(EQ_THREADS)
budget_wall_s: $(EQ_WALL_S)
report_json: report.json
log_file: eqcheck.log
endef
export EQ_JOB
comma := ,

EQUIVALENCE = \
	rm -rf $(EQ_DIR)/in $(EQ_DIR)/equivalent && mkdir -p $(EQ_DIR)/in && \
	$(SYNTH_TOOL) ref --top $(DESIGN) $(foreach lib,$(LIB_FILES),--lib $(lib)) \
	  --remove-port scan_out -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 && \
	perl -0pe 's/(module\s+$(DESIGN)\s*\((?:(?!\);).)*?),\s*scan_out\b/$$1/s; \
	           s/\boutput\s+\[7:0\]\s+scan_out;/wire [7:0] scan_out;/' \
	  $(EQ_NETLIST) > $(EQ_DIR)/in/net.v && \
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages && \
	echo "$$EQ_JOB" > $(EQ_DIR)/job.yaml && \
	( cd $$(realpath $(EQ_DIR)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 ); \
	status=$$?; grep -h "Verdict" $(EQ_DIR)/run.log || tail -n 5 $(EQ_DIR)/run.log; \
	[ $$status -eq 0 ] && touch $(EQ_DIR)/equivalent
