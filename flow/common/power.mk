# ------------------------------------------------------------
# power.mk   sign-off power by class, unit and cell type
# ------------------------------------------------------------

PYTHON              ?= python3
PDK_ROOT            ?= /opt/pdk
BUILD               ?= build
POWER_UNITS         ?= flow/common/power_units.py

# ------------------------------------------------------------
# Inputs
# ------------------------------------------------------------
# LEVEL is rdc_pair or holbeach_rdc. SIGNOFF_DIR is the sign-off folder
# of the level's final configuration, DEF the layout that it read, and
# OUT the stem of the .rst and .csv written. RUN names the run and commit
# in the outputs' first line.
LEVEL               ?= rdc_pair
SIGNOFF_DIR         ?= $(BUILD)/signoff/$(LEVEL)_eco
DEF                 ?= $(BUILD)/$(LEVEL)/capture/$(LEVEL).def
OUT                 ?= $(BUILD)/power/$(LEVEL)
RUN                 ?=

# The typical corner, at which the sign-off command takes power
POWER_KIT_DIR       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_CELL_LIB      ?= $(POWER_KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM_LIB      ?= $(POWER_KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

# The top counts each partition with the power of the partition's own run
POWER_PARTITION_LIB ?= $(BUILD)/rdc_pair/views_capture/rdc_pair_typ.lib
PARTITION_REPORT    ?= $(BUILD)/signoff/rdc_pair_eco/report.json

POWER_MACROS = $(if $(filter holbeach_rdc,$(LEVEL)),--liberty $(POWER_SRAM_LIB) --liberty $(POWER_PARTITION_LIB) \
                 --macro-report rdc_pair=$(PARTITION_REPORT))

.PHONY: power-units power-units-bad

POWER_UNITS_RUN = $(PYTHON) $(POWER_UNITS) --level $(LEVEL) --signoff-dir $(1) --def $(DEF) \
                  --liberty $(POWER_CELL_LIB) $(POWER_MACROS) --run "$(RUN)" --out $(2)

power-units:
	$(call POWER_UNITS_RUN,$(SIGNOFF_DIR),$(OUT))

# ------------------------------------------------------------
# Bad input
# ------------------------------------------------------------
# The same run with instances.tsv cut in the middle of a line. This
# target passes only where the script stops with its own message about
# that file, so a crash or a missing input does not pass.
POWER_BAD_DIR       ?= $(dir $(OUT))power_units_bad
POWER_FILE     = $(firstword $(wildcard $(SIGNOFF_DIR)/$(1) $(SIGNOFF_DIR)/power/$(1)))

power-units-bad:
	@rm -rf $(POWER_BAD_DIR) && mkdir -p $(POWER_BAD_DIR)
	@test -n "$(call POWER_FILE,instances.tsv)" || { echo "power-units-bad: no instances.tsv in $(SIGNOFF_DIR)"; exit 1; }
	cp $(call POWER_FILE,report.json) $(call POWER_FILE,power.log) $(POWER_BAD_DIR)/
	head -c $$(( $$(stat -c %s $(call POWER_FILE,instances.tsv)) / 2 )) $(call POWER_FILE,instances.tsv) \
	  > $(POWER_BAD_DIR)/instances.tsv
	@$(call POWER_UNITS_RUN,$(POWER_BAD_DIR),$(POWER_BAD_DIR)/$(LEVEL)) > $(POWER_BAD_DIR)/run.log 2>&1; \
	status=$$?; cat $(POWER_BAD_DIR)/run.log; \
	if [ $$status -eq 1 ] && grep -q '^power_units: .*instances.tsv' $(POWER_BAD_DIR)/run.log; then \
	  echo "power-units-bad: PASS  the script fails on a cut instances.tsv"; \
	else \
	  echo "power-units-bad: FAIL  the script did not stop on a cut instances.tsv (exit $$status)"; exit 1; \
	fi
