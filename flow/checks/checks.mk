# ------------------------------------------------------------
# checks.mk   reset domains, flat timing and flat clocks
# ------------------------------------------------------------

# ------------------------------------------------------------
# tools and inputs
# ------------------------------------------------------------
SHELL         := /bin/bash
BUILD         ?= build
FLOW_DIR      ?= flow
PDK_ROOT      ?= /opt/pdk
STA           ?= sta
OPENROAD      ?= openroad
CHECK_THREADS ?= 4
CHECKS_DIR    ?= $(BUILD)/checks

PAIR_DIR      ?= $(BUILD)/rdc_pair
TOP_DIR       ?= $(BUILD)/holbeach_rdc
PAIR_SIGNOFF  ?= $(BUILD)/signoff/rdc_pair
TOP_SIGNOFF   ?= $(BUILD)/signoff/holbeach_rdc
FUNC_SDC      ?= constraints/holbeach_rdc.func.sdc
SHIFT_SDC     ?= constraints/holbeach_rdc.shift.sdc

# A case file from tests/cases edits the linked design to show a failure
RESET_CASE    ?=
FLAT_CASE     ?=

# Set to 1 to extract both levels here when the sign-off parasitics are
# older than the final layouts
FLAT_EXTRACT  ?=

CHECK_ENV = PDK_ROOT=$(PDK_ROOT) THREADS=$(CHECK_THREADS) STA=$(STA) OPENROAD=$(OPENROAD) \
            TOP_FINAL_NETLIST=$(TOP_DIR)/7_eco.v PAIR_FINAL_NETLIST=$(PAIR_DIR)/7_eco.v \
            TOP_FINAL_DEF=$(TOP_DIR)/eco/holbeach_rdc.def PAIR_FINAL_DEF=$(PAIR_DIR)/eco/rdc_pair.def \
            PAIR_LEF=$(PAIR_DIR)/views/rdc_pair.lef \
            TOP_SPEF_DIR=$(TOP_SIGNOFF)/parasitics PAIR_SPEF_DIR=$(PAIR_SIGNOFF)/parasitics \
            FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) FLAT_EXTRACT=$(FLAT_EXTRACT) FLOW_HOME=$(FLOW_HOME)

STA_CHECK = $(STA) -threads $(CHECK_THREADS) -no_splash -exit

# ------------------------------------------------------------
# targets
# ------------------------------------------------------------
.PHONY: own-checks check-resets check-flat-timing check-clocks-flat check-views

own-checks: check-resets check-flat-timing check-clocks-flat

check-resets:
	@mkdir -p $(CHECKS_DIR)/resets
	@$(CHECK_ENV) CHECK_DIR=$(CHECKS_DIR)/resets RESET_CASE=$(RESET_CASE) \
	  $(STA_CHECK) $(FLOW_DIR)/checks/reset_domains.tcl 2>&1 | tee $(CHECKS_DIR)/resets/reset_domains.log | \
	  grep -v '^Warning' ; exit $${PIPESTATUS[0]}

# Each mode and corner is a session of its own, timing and utilization
check-flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat
	@$(CHECK_ENV) CHECK_DIR=$(CHECKS_DIR)/flat FLAT_CASE=$(FLAT_CASE) FLAT_CHECKS="timing utilization" \
	  $(STA_CHECK) $(FLOW_DIR)/checks/flat_timing.tcl

check-clocks-flat:
	@mkdir -p $(CHECKS_DIR)/clocks
	@$(CHECK_ENV) CHECK_DIR=$(CHECKS_DIR)/clocks FLAT_CASE=$(FLAT_CASE) FLAT_CHECKS=clocks FLAT_MODES=func \
	  $(STA_CHECK) $(FLOW_DIR)/checks/flat_timing.tcl

# ------------------------------------------------------------
# hand-off views of the top
# ------------------------------------------------------------
# The LEF against the layout's DEF, and the Liberty views against flat
# timing of both levels at the slow and fast corners. VIEWS_LEF and
# VIEWS_FAST_LIB can name a bad input in place of the hand-off's.
HANDOFF_DIR    ?= $(BUILD)/handoff
VIEWS_LEF      ?=
VIEWS_FAST_LIB ?=
VIEWS_DIR      ?= $(CHECKS_DIR)/views
VIEWS_ENV       = PDK_ROOT=$(PDK_ROOT) THREADS=$(CHECK_THREADS) STA=$(STA) OPENROAD=$(OPENROAD) \
                  TOP_HANDOFF=$(HANDOFF_DIR)/holbeach_rdc PAIR_HANDOFF=$(HANDOFF_DIR)/rdc_pair \
                  TOP_DEF=$(TOP_DIR)/eco/holbeach_rdc.def VIEWS_LEF=$(VIEWS_LEF) VIEWS_FAST_LIB=$(VIEWS_FAST_LIB)

check-views:
	@rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	@$(VIEWS_ENV) CHECK_DIR=$(VIEWS_DIR) $(STA_CHECK) $(FLOW_DIR)/checks/views_check.tcl

# Each must fail: the LEF without the pin fmt_ready, and the slow view
# given as the fast one.
.PHONY: check-views-bad-lef check-views-bad-lib

$(BUILD)/tests/cases/holbeach_rdc.lef: $(HANDOFF_DIR)/holbeach_rdc/holbeach_rdc.lef tests/cases/views_lef_pin_missing.sed
	@mkdir -p $(@D)
	sed -f tests/cases/views_lef_pin_missing.sed $< > $@
	@! cmp -s $< $@ || { echo "the LEF edit matched nothing"; rm -f $@; exit 1; }

check-views-bad-lef: $(BUILD)/tests/cases/holbeach_rdc.lef
	@$(MAKE) --no-print-directory check-views VIEWS_LEF=$< VIEWS_DIR=$(CHECKS_DIR)/views_bad_lef

check-views-bad-lib: tests/cases/views_fast_is_slow.env
	@$(MAKE) --no-print-directory check-views VIEWS_DIR=$(CHECKS_DIR)/views_bad_lib $$(grep -v '^#' $<)
