# ------------------------------------------------------------
# capture.mk   proof of the gated buffer capture register
# ------------------------------------------------------------

SBY             ?= sby
CAPTURE_WALL    ?= 600
CAPTURE_BUILD   := $(BUILD)/lp/tests/capture
CAPTURE_SOURCES := rtl/common/rdc_sync.sv rtl/common/rdc_clock_gate.sv tb/cells/sg13g2_slgcp_1.v \
                   tests/lp/capture_miter.sv tests/lp/capture_proof.sby
CAPTURE_MUTANTS := capture_enable_early capture_clear_drops

.PHONY: lp-capture-proof lp-capture-proof-bad

# ------------------------------------------------------------
# Proof run
# ------------------------------------------------------------
# $(call capture_proof,RUN_DIR,PATCH)
# The released read side is renamed beside the low-power one, and PATCH,
# where given, is applied to the low-power copy; the patched file goes to
# standard output, since patch writes no file through the build folder's
# link. The proof's status is left in $status and its log in
# RUN_DIR/sby.log.
define capture_proof
	rm -rf $(1) && mkdir -p $(1); \
	cp $(CAPTURE_SOURCES) $(1)/ && \
	sed 's/^module rdc_buffer_rd (/module rdc_buffer_rd_released (/' rtl/top/rdc_buffer_rd.sv \
	  > $(1)/rdc_buffer_rd_released.sv && \
	grep -q '^module rdc_buffer_rd_released (' $(1)/rdc_buffer_rd_released.sv || \
	  { echo "$(1): FAIL  the released read side could not be renamed"; exit 1; }; \
	$(if $(2),patch -s -o - rtl/lp/rdc_buffer_rd.sv < $(2) > $(1)/rdc_buffer_rd.sv && \
	  ! cmp -s rtl/lp/rdc_buffer_rd.sv $(1)/rdc_buffer_rd.sv || \
	  { echo "$(1): FAIL  $(2) did not apply"; exit 1; };,cp rtl/lp/rdc_buffer_rd.sv $(1)/;) \
	( cd $(1) && timeout $(CAPTURE_WALL) $(SBY) -f capture_proof.sby ) > $(1)/sby.log 2>&1; \
	status=$$?; \
	grep -E 'summary: |DONE' $(1)/sby.log
endef

# ------------------------------------------------------------
# Targets
# ------------------------------------------------------------
# Only a finished proof passes; a time-out or an undecided induction
# fails.
lp-capture-proof:
	@$(call capture_proof,$(CAPTURE_BUILD)/proof,); \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS' $(CAPTURE_BUILD)/proof/sby.log; then \
	  echo "lp-capture-proof: PASS"; \
	else \
	  tail -20 $(CAPTURE_BUILD)/proof/sby.log; \
	  echo "lp-capture-proof: FAIL  status $$status ($(CAPTURE_BUILD)/proof/sby.log)"; exit 1; \
	fi

# Each mutant must fail with a trace from reset, so that a mutant which
# only breaks the induction does not count.
lp-capture-proof-bad:
	@for mutant in $(CAPTURE_MUTANTS); do \
	  $(call capture_proof,$(CAPTURE_BUILD)/$$mutant,tests/lp/$$mutant.patch); \
	  if [ $$status -eq 2 ] && grep -q 'DONE (FAIL' $(CAPTURE_BUILD)/$$mutant/sby.log && \
	     [ -s $(CAPTURE_BUILD)/$$mutant/capture_proof/engine_0/trace.vcd ]; then \
	    echo "lp-capture-proof-bad: $$mutant failed as expected"; \
	  else \
	    tail -20 $(CAPTURE_BUILD)/$$mutant/sby.log; \
	    echo "lp-capture-proof-bad: FAIL  $$mutant ended with status $$status and no trace from reset"; exit 1; \
	  fi; \
	done; \
	echo "lp-capture-proof-bad: PASS"
