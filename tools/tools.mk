# -----------------------------------------------------------------------------
# tools.mk : tool commands behind each flow step
# -----------------------------------------------------------------------------
SYNTH_TOOL     := gatesyn
PNR_TOOL       := laypnr
EQUIV_TOOL     := eqcheck
SIM_TOOL       := poppy

TOOL_VERSIONS   = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; \
                  $(EQUIV_TOOL) --version; $(SIM_TOOL) --version

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The script takes DESIGN, RTL_FILES, LIB_FILES, SDC_FILE, SIGNOFF_SDC_DIR
# and SYNTH_DIR from the environment.
SYNTH_SCRIPT    = tools/synth.tcl
SYNTHESIZE      = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# A metal-only change on the spare cell types. The script takes CUT_RTL,
# CUT_DIR and LIB_FILES from the environment.
SPARE_SYNTH_SCRIPT = tools/synth_spares.tcl
SPARE_SYNTHESIZE   = $(SYNTH_TOOL) $(SPARE_SYNTH_SCRIPT)

# -----------------------------------------------------------------------------
# Place and route
# -----------------------------------------------------------------------------
# One stage script a session. Eight threads at most, as other jobs share
# the machine.
PNR_THREADS    ?= 8
PNR_RUN         = $(PNR_TOOL) -threads $(PNR_THREADS) -no_init -no_splash -exit

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
# $(call simulate,TOP,FILE_LIST) compiles and runs in four states, and exits
# non-zero on an error or a failed assertion.
SIM_THREADS    ?= 4
simulate        = $(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
                  --seed 1 --top $(1) -f $(2)

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
include tools/equivalence.mk
