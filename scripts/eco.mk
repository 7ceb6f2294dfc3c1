# -----------------------------------------------------------------------------
# eco.mk : release 1.1's patched copy of the sources
# -----------------------------------------------------------------------------
.PHONY: eco-source

ECO_DIR        := $(BUILD)/eco
ECO_SRC        := $(ECO_DIR)/src
# Release 1.1's T312 patches; the hold patches of release 2.2 go on the
# low-power copy (lp_eco.mk).
ECO_PATCHES    := eco/bench.patch eco/model.patch eco/rtl.patch
ECO_TREES      := rtl model tb macros sim
ECO_COPIED     := $(sort $(shell find $(ECO_TREES) -type f)) design.json

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
# The sources are copied and every patch is applied in name order. A hunk
# that needs fuzz fails, as does a reject.
eco-source: $(ECO_SRC)/patched

$(ECO_SRC)/inputs.sha: $(ECO_COPIED) $(ECO_PATCHES) FORCE
	$(call stamp,$(ECO_PATCHES))

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha
	@rm -rf $(addprefix $(ECO_SRC)/,$(ECO_TREES) design.json) $@
	@cp -r $(ECO_TREES) design.json $(ECO_SRC)/
	@: > $@.log
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-source: $$patch"; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -r - -d $(ECO_SRC) \
	    -i $$(realpath $$patch) >> $@.log 2>&1 \
	    || { cat $@.log; echo "eco-source: $$patch does not apply"; exit 1; }; \
	done
	@! grep -i fuzz $@.log || { echo "eco-source: a patch applies only with fuzz"; exit 1; }
	@mv $@.log $@

# -----------------------------------------------------------------------------
# RTL of the patched copy
# -----------------------------------------------------------------------------
# A file that a patch adds is listed from the patch itself, since the copy
# does not exist yet when make reads this file.
ECO_NEW_RTL    := $(if $(ECO_PATCHES),$(shell sed -n 's|^+++ [^/]*/\(rtl/[^[:space:]]*\.sv\).*|\1|p' $(ECO_PATCHES)))
ECO_RTL_FILES  := $(addprefix $(ECO_SRC)/,rtl/rlm_pkg.sv \
                    $(filter-out rtl/rlm_pkg.sv,$(sort $(wildcard rtl/*.sv) $(ECO_NEW_RTL))))

$(ECO_RTL_FILES): $(ECO_SRC)/patched
