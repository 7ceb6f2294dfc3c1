# -----------------------------------------------------------------------------
# lp_eco.mk : release 2.2's patched copy, with the hold after radio link
#             failure
# -----------------------------------------------------------------------------
.PHONY: lp-eco-source hold-proof

# The low-power build's patched copy with the hold patches on top: the
# model's first, then the RTL's, then the bench's.
LP_ECO_BUILD     := $(BUILD)/lp_eco
LP_ECO_SRC       := $(LP_ECO_BUILD)/src
LP_ECO_PATCHES   := eco/hold_model.patch eco/hold_rtl.patch eco/hold_bench.patch
LP_ECO_RTL_FILES := $(patsubst $(LP_SRC)/%,$(LP_ECO_SRC)/%,$(LP_RTL_FILES))

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
# The low-power copy's stamp is read as well as its patch log, as there.
lp-eco-source: $(LP_ECO_SRC)/patched

$(LP_ECO_SRC)/inputs.sha: $(LP_SRC)/patched $(LP_SRC)/inputs.sha $(LP_ECO_PATCHES) FORCE
	$(call stamp,$(LP_ECO_PATCHES))

$(LP_ECO_SRC)/patched: $(LP_ECO_SRC)/inputs.sha
	@rm -rf $(addprefix $(LP_ECO_SRC)/,$(ECO_TREES) design.json) $@
	@cp -r $(addprefix $(LP_SRC)/,$(ECO_TREES)) $(LP_ECO_SRC)/
	@: > $@.log
	@for patch in $(LP_ECO_PATCHES); do \
	  echo "lp-eco-source: $$patch"; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -r - -d $(LP_ECO_SRC) \
	    -i $$(realpath $$patch) >> $@.log 2>&1 \
	    || { cat $@.log; echo "lp-eco-source: $$patch does not apply"; exit 1; }; \
	done
	@! grep -i fuzz $@.log || { echo "lp-eco-source: a patch applies only with fuzz"; exit 1; }
	@mv $@.log $@

$(LP_ECO_RTL_FILES): $(LP_ECO_SRC)/patched

# -----------------------------------------------------------------------------
# Hold disabled against release 2.1
# -----------------------------------------------------------------------------
# The proof of the indication unit from any hold value, then the damaged run
# that must be refuted.
hold-proof: lp-eco-source
	bash tests/run_hold_proof.sh $(BUILD)/hold_proof
	bash tests/run_hold_proof.sh --damaged $(BUILD)/hold_proof_damaged

.PHONY: signoff-hold-proof

signoff-hold-proof: hold-proof

# -----------------------------------------------------------------------------
# Surviving mutants
# -----------------------------------------------------------------------------
# The new level's seven survivors are the low-power build's, in units that
# the hold patches leave alone: all seven proofs on the patched copy, and
# the damaged run required to refute its three proofs by a counterexample.
.PHONY: proofs-lp-eco
proofs-lp-eco:
	bash tests/run_proofs.sh --lp-eco $(BUILD)/proofs_lp_eco
	@mkdir -p $(BUILD)/proofs_lp_eco_damaged
	@bash tests/run_proofs.sh --lp-eco --damaged $(BUILD)/proofs_lp_eco_damaged > $(BUILD)/proofs_lp_eco_damaged/summary.txt; \
	  status=$$?; cat $(BUILD)/proofs_lp_eco_damaged/summary.txt; \
	  [ $$status = 1 ] && [ $$(grep -c ' FAIL  .* refuted at ' $(BUILD)/proofs_lp_eco_damaged/summary.txt) = 3 ] \
	    && grep -q '^ring_input_position  *FAIL  .* refuted at ring_input_position_miter\.sv:' $(BUILD)/proofs_lp_eco_damaged/summary.txt \
	    && grep -qx '0 passed, 3 failed' $(BUILD)/proofs_lp_eco_damaged/summary.txt \
	    || { echo "the damaged run did not fail as it must"; exit 1; }

