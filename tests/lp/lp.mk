# ------------------------------------------------------------
# lp.mk   proofs of the low-power grade's RTL
# ------------------------------------------------------------

LP_PROOF_BUILD := $(BUILD)/lp/tests
SBY            ?= sby

.PHONY: lp-asperity-proof lp-asperity-proof-bad

# ------------------------------------------------------------
# Asperity detector against the released one
# ------------------------------------------------------------
# $(call asperity_proof,RUN_DIR,LP_FILE)
# The released module is renamed in a copy so that both can be read
# together. The clock gate is the testbench's model of the kit cell.
# The exit status of sby is left in RUN_DIR/status and its log in
# RUN_DIR/sby.log.
define asperity_proof
	@rm -rf $(1) && mkdir -p $(1)/in
	@sed 's/^module rdc_asperity (/module rdc_asperity_released (/' rtl/pair/rdc_asperity.sv > $(1)/in/rdc_asperity_released.sv
	@grep -q '^module rdc_asperity_released (' $(1)/in/rdc_asperity_released.sv || \
	  { echo "asperity proof: FAIL  the released module was not renamed"; exit 1; }
	@cp $(2) $(1)/in/rdc_asperity.sv
	@cp tests/lp/asperity_miter.sv rtl/common/rdc_clock_gate.sv tb/cells/sg13g2_slgcp_1.v $(1)/in/
	@cp tests/lp/asperity_proof.sby $(1)/in/
	@cd $(1)/in && { $(SBY) -f -d ../run asperity_proof.sby > ../sby.log 2>&1; echo $$? > ../status; }
	@grep -E 'summary: (engine|successful|counterexample|  failed)|DONE' $(1)/sby.log || true
endef

lp-asperity-proof:
	$(call asperity_proof,$(LP_PROOF_BUILD)/asperity,rtl/lp/rdc_asperity.sv)
	@if [ "$$(cat $(LP_PROOF_BUILD)/asperity/status)" = 0 ] && \
	    grep -q 'summary: successful proof by k-induction' $(LP_PROOF_BUILD)/asperity/sby.log; then \
	  echo "lp-asperity-proof: PASS  every output equal on every cycle from reset"; \
	else \
	  tail -20 $(LP_PROOF_BUILD)/asperity/sby.log; \
	  echo "lp-asperity-proof: FAIL  sby status $$(cat $(LP_PROOF_BUILD)/asperity/status), the proof did not close"; exit 1; \
	fi

# ------------------------------------------------------------
# Bad input
# ------------------------------------------------------------
# The head entry gates of the mutant open whenever the pointer selects
# them, sample or not. The target passes only on a counterexample from
# reset (sby status 2, FAIL); an undecided run or an error fails it.

lp-asperity-proof-bad: tests/lp/asperity_head_gate_no_valid.patch
	@rm -rf $(LP_PROOF_BUILD)/asperity_bad_rtl && mkdir -p $(LP_PROOF_BUILD)/asperity_bad_rtl/rtl/lp
	@cp rtl/lp/rdc_asperity.sv $(LP_PROOF_BUILD)/asperity_bad_rtl/rtl/lp/
	@patch -s -p1 -d $(LP_PROOF_BUILD)/asperity_bad_rtl < $< || \
	  { echo "lp-asperity-proof-bad: FAIL  the patch did not apply"; exit 1; }
	$(call asperity_proof,$(LP_PROOF_BUILD)/asperity_bad,$(LP_PROOF_BUILD)/asperity_bad_rtl/rtl/lp/rdc_asperity.sv)
	@if [ "$$(cat $(LP_PROOF_BUILD)/asperity_bad/status)" = 2 ] && \
	    grep -q 'summary: counterexample trace \[basecase\]: ' $(LP_PROOF_BUILD)/asperity_bad/sby.log && \
	    [ -s $(LP_PROOF_BUILD)/asperity_bad/run/engine_0/trace.vcd ]; then \
	  echo "lp-asperity-proof-bad: PASS  the proof failed as expected"; \
	else \
	  tail -20 $(LP_PROOF_BUILD)/asperity_bad/sby.log; \
	  echo "lp-asperity-proof-bad: FAIL  sby status $$(cat $(LP_PROOF_BUILD)/asperity_bad/status) and no counterexample from reset"; exit 1; \
	fi
