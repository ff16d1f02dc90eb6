# ------------------------------------------------------------
# tests.mk   scan, reset, channel, clock runs and mutant proofs
# ------------------------------------------------------------

TEST_BUILD        := $(GRADE_DIR)/tests
TEST_PYTHON       ?= python3
SCAN_SCRIPT       := tests/scan/scan_chains.py
SCAN_TB           := tests/scan/scan_shift_tb.sv
XRESET_TB         := tests/xreset/xreset_tb.sv

SCAN_PAIR_NETLIST ?= $(GRADE_DIR)/rdc_pair/$(or $(PAIR_FINAL_STAGE),$(FINAL_STAGE),8_capture).v
SCAN_TOP_NETLIST  ?= $(GRADE_DIR)/holbeach_rdc/$(or $(FINAL_STAGE),8_capture).v
SCAN_PAIR_LOG     ?= $(GRADE_DIR)/rdc_pair/logs/3_2_scan_stitch.log
SCAN_TOP_LOG      ?= $(GRADE_DIR)/holbeach_rdc/logs/3_2_scan_stitch.log

.PHONY: tests scan-shift-pair scan-shift-top xreset xreset-status channel-figures
.PHONY: scan-shift-pair-bad scan-shift-top-bad xreset-bad antenna-bad bound-bad

tests: scan-shift-pair scan-shift-top xreset

# ------------------------------------------------------------
# Verdict
# ------------------------------------------------------------
# $(call verdict,NAME,RUN_DIR,SUMMARY_PATTERN)
# Follows a simulation whose exit status is in $status. A check passes
# only on a zero status and its own PASS line, so a run that could not
# start or stopped early fails with a line of its own.
define verdict
	grep -E '$(3)' $(2)/sim.log; \
	if [ $$status -eq 0 ] && grep -q '^$(1): PASS' $(2)/sim.log; then \
	  grep '^$(1): PASS' $(2)/sim.log; \
	elif grep -q '^$(1): FAIL' $(2)/sim.log; then \
	  grep '^$(1): FAIL' $(2)/sim.log; exit 1; \
	else \
	  tail -20 $(2)/sim.log; echo "$(1): FAIL  the simulation did not finish ($(2)/sim.log)"; exit 1; \
	fi
endef

# ------------------------------------------------------------
# Scan shift of a routed netlist
# ------------------------------------------------------------
# $(call scan_shift,TOP,RUN_DIR,NETLISTS,STITCH_LOG,PARAMS)
# The chains are traced in the netlist and held to the flow's stitching
# log; PARAMS, where given, replaces the traced parameters.
define scan_shift
	@rm -rf $(2) && mkdir -p $(2)
	@for file in $(3) $(4) $(5); do \
	  [ -f $$file ] || { echo "scan shift $(1): FAIL  $$file is missing"; exit 1; }; \
	done; \
	$(TEST_PYTHON) $(SCAN_SCRIPT) --top $(1) $(addprefix --liberty ,$(CELL_LIB) $(SRAM_LIB)) --report $(4) \
	  --params $(2)/scan_params.svh --instance $(2)/scan_instance.svh $(3) > $(2)/chains.log 2>&1 || \
	  { cat $(2)/chains.log; echo "scan shift $(1): FAIL  the chains could not be traced, or differ from the stitching log"; exit 1; }; \
	$(if $(5),cp $(5) $(2)/scan_params.svh;) \
	( $(call simulate_cells,$(2),scan_shift_tb,$(abspath $(3) $(SCAN_TB))) ) > $(2)/sim.log 2>&1; \
	status=$$?; \
	$(call verdict,scan shift $(1),$(2),^chain [0-9]|^reset source)
endef

scan-shift-pair:
	$(call scan_shift,rdc_pair,$(TEST_BUILD)/scan_pair,$(SCAN_PAIR_NETLIST),$(SCAN_PAIR_LOG))

scan-shift-top:
	$(call scan_shift,holbeach_rdc,$(TEST_BUILD)/scan_top,$(SCAN_TOP_NETLIST) $(SCAN_PAIR_NETLIST),$(SCAN_TOP_LOG))

# ------------------------------------------------------------
# Unknown outputs after reset, RTL
# ------------------------------------------------------------
# $(call xreset_run,RUN_DIR,RTL_FILES)
define xreset_run
	@rm -rf $(1) && mkdir -p $(1)
	@( $(call simulate_cells,$(1),xreset_tb,$(abspath $(2) $(XRESET_TB))) ) > $(1)/sim.log 2>&1; \
	status=$$?; \
	$(call verdict,xreset,$(1),^ *[0-9.]+ ns )
endef

xreset:
	$(call xreset_run,$(TEST_BUILD)/xreset,$(RTL_FILES))

# The 160 MHz grade's STATUS[3] change, on its patched copy
xreset-status: status-source
	$(call xreset_run,$(TEST_BUILD)/xreset_status,$(addprefix $(STATUS_SRC)/,$(RTL_FILES)))

# ------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------
# Each must fail: a chain length one short, the pair reset 0 of the top
# left free in shift mode, a formatter flop without reset, a gate whose
# diode joins only above its long wire, and a track that goes dark after
# a restart.
CASE_BUILD := $(TEST_BUILD)/cases

scan-shift-pair-bad:
	$(call scan_shift,rdc_pair,$(TEST_BUILD)/scan_pair_bad,$(SCAN_PAIR_NETLIST),$(SCAN_PAIR_LOG),tests/cases/scan_pair_chain_short.svh)

$(CASE_BUILD)/holbeach_rdc.v: $(SCAN_TOP_NETLIST) tests/cases/scan_top_pair_reset_free.sed
	@mkdir -p $(@D)
	sed -f tests/cases/scan_top_pair_reset_free.sed $< > $@
	@! cmp -s $< $@ || { echo "the netlist patch matched nothing"; rm -f $@; exit 1; }

scan-shift-top-bad: $(CASE_BUILD)/holbeach_rdc.v
	$(call scan_shift,holbeach_rdc,$(TEST_BUILD)/scan_top_bad,$< $(SCAN_PAIR_NETLIST),$(SCAN_TOP_LOG))

$(CASE_BUILD)/rtl.stamp: $(RTL_FILES) tests/cases/xreset_parked_no_reset.patch
	@rm -rf $(CASE_BUILD)/rtl && mkdir -p $(CASE_BUILD)
	cp -r rtl $(CASE_BUILD)/rtl
	patch -s -p1 -d $(CASE_BUILD) < tests/cases/xreset_parked_no_reset.patch
	@touch $@

xreset-bad: $(CASE_BUILD)/rtl.stamp
	$(call xreset_run,$(TEST_BUILD)/xreset_bad,$(addprefix $(CASE_BUILD)/,$(RTL_FILES)))

# The antenna check's failure is the expected result here, so this target
# passes only when the check fails on the Metal1 rule.
$(CASE_BUILD)/antenna_case.gds: tests/cases/antenna_diode_above.py
	@mkdir -p $(@D)
	$(ANTENNA_PYTHON) $< $@

antenna-bad: $(CASE_BUILD)/antenna_case.gds
	@if $(MAKE) --no-print-directory antenna-case > $(TEST_BUILD)/antenna_bad.log 2>&1; then \
	  cat $(TEST_BUILD)/antenna_bad.log; echo "antenna-bad: FAIL  the check passed a gate without a diode below"; exit 1; \
	fi; \
	cat $(TEST_BUILD)/antenna_bad.log; \
	grep -q '^antenna antenna_case: FAIL .* nets over the limits' $(TEST_BUILD)/antenna_bad.log && \
	  grep -q '^Ant.b_Metal1 ' $(TEST_BUILD)/antenna_bad.log || \
	  { echo "antenna-bad: FAIL  the check stopped without its verdict"; exit 1; }; \
	echo "antenna-bad: PASS  the check failed as expected"

.PHONY: antenna-case
antenna-case:
	$(call antenna_check,antenna_case,$(CASE_BUILD)/antenna_case.gds,$(TEST_BUILD)/antenna_case,)

# The bound on decided bits is taken over all compared epochs of a track
# in a run. Track 0 goes dark 2,600 samples into each epoch after a
# restart, so it loses lock and does not lock again, and the run must
# fail on that bound.
BOUND_CASE := $(CASE_BUILD)/bound

bound-bad: tests/cases/bound_track_dark.patch
	@rm -rf $(BOUND_CASE) && mkdir -p $(BOUND_CASE)
	@cp -r tb $(BOUND_CASE)/tb
	@patch -s -p1 -d $(BOUND_CASE) < $< || { echo "bound-bad: FAIL  the patch did not apply"; exit 1; }
	@sed 's|^tb/|$(BOUND_CASE)/tb/|' $(TB_FILES) > $(BOUND_CASE)/bench.f
	@$(call verilate,$(BOUND_CASE)/bench.f,$(TB_TOP),$(BOUND_CASE)/obj) > $(BOUND_CASE)/build.log 2>&1 || \
	  { tail -20 $(BOUND_CASE)/build.log; echo "bound-bad: FAIL  the testbench did not build"; exit 1; }
	@prlimit --stack=1000000000 $(BOUND_CASE)/obj/bench +test=stop_restart +seed=3 > $(BOUND_CASE)/sim.log 2>&1; \
	  if grep -E '^ERROR .*track 0: [0-9]+ of [0-9]+ decided bits differ from the written bits after lock' $(BOUND_CASE)/sim.log && \
	     grep -q '^BENCH FAIL' $(BOUND_CASE)/sim.log; then \
	    echo "bound-bad: PASS  the bound failed as expected"; \
	  else \
	    tail -20 $(BOUND_CASE)/sim.log; echo "bound-bad: FAIL  the run did not fail on the bound"; exit 1; \
	  fi

# ------------------------------------------------------------
# Channel figures
# ------------------------------------------------------------
# One run of the channel without stops per seed, eight tracks each. A
# failing run is counted in the figures, not taken as a failure here.
# CHANNEL_OFFSET is the converter offset in ADC codes, and each offset
# keeps its own folder.
CHANNEL_SEEDS  ?= $(shell seq 121 240)
CHANNEL_BITS   ?= 100000
CHANNEL_JOBS   ?= 12
CHANNEL_OFFSET ?= 0
CHANNEL_BUILD  := $(TEST_BUILD)/channel/offset$(CHANNEL_OFFSET)

channel-figures:
	@[[ "$(CHANNEL_OFFSET)" =~ ^-?[0-9]+$$ ]] || \
	  { echo "channel figures: FAIL  CHANNEL_OFFSET must be a whole number of codes, such as 2 or -2"; exit 1; }
	@rm -rf $(CHANNEL_BUILD) && mkdir -p $(CHANNEL_BUILD)/runs
	@$(call verilate,$(TB_FILES),$(TB_TOP),$(CHANNEL_BUILD)/obj) > $(CHANNEL_BUILD)/build.log 2>&1 || \
	  { tail -20 $(CHANNEL_BUILD)/build.log; echo "channel figures: FAIL  the testbench did not build"; exit 1; }
	@printf '%s\n' $(CHANNEL_SEEDS) | xargs -P $(CHANNEL_JOBS) -I{} sh -c \
	  'prlimit --stack=1000000000 $(CHANNEL_BUILD)/obj/bench +test=channel +seed={} +bits=$(CHANNEL_BITS) \
	   +channel_report +afe_offset=$(CHANNEL_OFFSET) > $(CHANNEL_BUILD)/runs/seed{}.log 2>&1'
	@$(TEST_PYTHON) tests/channel/channel_figures.py $(CHANNEL_BUILD)/runs/seed*.log | tee $(CHANNEL_BUILD)/figures.txt; \
	  exit $${PIPESTATUS[0]}

# ------------------------------------------------------------
# Mutant proofs
# ------------------------------------------------------------
# Each mutant is patched into its own copy of the RTL and proved against
# the original on the smallest unit that holds it. Mutant 10 needs the
# stop controller in its unit, because the read side's empty flag is
# combinational from wr_bin_q and differs while rst_fmt_n is low.
MUTANT_BUILD := $(BUILD)/mutants
MUTANT_UNITS := tests/mutants/proof_read_side.sv tests/mutants/proof_read_stop.sv
MUTANT_FILES  = $(addprefix $(MUTANT_BUILD)/$(1)/,$(RTL_FILES)) $(MUTANT_UNITS)

.PHONY: mutant-proofs mutant-proof-top10 mutant-proof-top16 mutant-proof-top99 mutant-proof-bad

mutant-proofs: mutant-proof-top10 mutant-proof-top16 mutant-proof-top99

# $(call mutant_rtl,NAME,PATCH)
define mutant_rtl
	@rm -rf $(MUTANT_BUILD)/$(1) && mkdir -p $(MUTANT_BUILD)/$(1)
	@cp -r rtl $(MUTANT_BUILD)/$(1)/rtl
	@patch -s -p1 -d $(MUTANT_BUILD)/$(1) < $(2) || { echo "mutant $(1): FAIL  the patch did not apply"; exit 1; }
endef

mutant-proof-top10: tests/mutants/top10_wr_bin_q_no_reset.patch
	$(call mutant_rtl,top10,$<)
	$(call mutant_proof,proof_read_stop,$(MUTANT_BUILD)/top10/proof,$(RTL_FILES) $(MUTANT_UNITS),$(call MUTANT_FILES,top10),clk_fmt,test_mode)
	@echo "mutant top10: PASS  equivalent to the original"

mutant-proof-top16: tests/mutants/top16_wr_ptr_sync_no_reset.patch
	$(call mutant_rtl,top16,$<)
	$(call mutant_proof,proof_read_side,$(MUTANT_BUILD)/top16/proof,$(RTL_FILES) $(MUTANT_UNITS),$(call MUTANT_FILES,top16),clk_fmt,test_mode)
	@echo "mutant top16: PASS  equivalent to the original"

mutant-proof-top99: tests/mutants/top99_valid_1_no_reset.patch
	$(call mutant_rtl,top99,$<)
	$(call mutant_proof,rdc_timing,$(MUTANT_BUILD)/top99/proof,$(RTL_FILES) $(MUTANT_UNITS),$(call MUTANT_FILES,top99),clk,)
	@echo "mutant top99: PASS  equivalent to the original"

# Mutant 90, which the testbench kills, must be found to differ
mutant-proof-bad: tests/mutants/top90_commit_under_quiesce.patch
	$(call mutant_rtl,top90,$<)
	$(call mutant_refute,rdc_config_loader,$(MUTANT_BUILD)/top90/proof,$(RTL_FILES) $(MUTANT_UNITS),$(call MUTANT_FILES,top90),clk,)
	@echo "mutant-proof-bad: PASS  the proof failed as expected"
