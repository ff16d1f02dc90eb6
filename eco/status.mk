# ------------------------------------------------------------
# status.mk   patched copy and synthesis for STATUS[3]
# ------------------------------------------------------------

# The change of the 160 MHz grade is a patch on a copy of the RTL, the
# model and the testbench; the checkout's own files stay as released.
STATUS_DIR     := $(GRADE_DIR)/status
STATUS_SRC     := $(STATUS_DIR)/src
STATUS_PATCHES := eco/status_rtl.patch eco/status_tb.patch
STATUS_COPIED  := $(RTL_FILES) $(wildcard model/*.sv) $(wildcard tb/*.sv tb/*.f tb/cells/*.v)

.PHONY: status-source status-synth-pair

$(STATUS_SRC)/applied.txt: $(STATUS_PATCHES) $(STATUS_COPIED)
	@rm -rf $(STATUS_SRC) && mkdir -p $(STATUS_SRC)
	@tar cf - $(STATUS_COPIED) | tar xf - -C $(STATUS_SRC)
	@for file in $(STATUS_PATCHES); do \
	  patch -p1 -s -d $(STATUS_SRC) --no-backup-if-mismatch < $$file || \
	    { echo "status source: FAIL  $$file does not apply"; exit 1; }; \
	done
	@for file in $(STATUS_PATCHES); do sha256sum $$file; done > $@
	@echo "status source: $(STATUS_SRC), patched by $(STATUS_PATCHES)"

status-source: $(STATUS_SRC)/applied.txt

# The patched partition's synthesis, which the change's sign-off
# compares its netlist with
STATUS_PAIR_SYNTH := $(STATUS_DIR)/rdc_pair/synth

$(STATUS_PAIR_SYNTH)/rdc_pair.v: $(STATUS_SRC)/applied.txt $(PAIR_SDC) tools/synth.tcl
	$(call synthesize,rdc_pair,$(STATUS_PAIR_SYNTH),$(PAIR_SDC),$(addprefix $(STATUS_SRC)/,$(COMMON_RTL) $(PAIR_RTL)))

status-synth-pair: $(STATUS_PAIR_SYNTH)/rdc_pair.v
