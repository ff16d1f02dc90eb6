# ------------------------------------------------------------
# checks.mk   reset domains, flat timing, clocks and antennas
# ------------------------------------------------------------

# ------------------------------------------------------------
# tools and inputs
# ------------------------------------------------------------
SHELL         := /bin/bash
BUILD         ?= build
GRADE_DIR     ?= $(BUILD)
FLOW_DIR      ?= flow
PDK_ROOT      ?= /opt/pdk
STA           ?= sta
OPENROAD      ?= openroad
CHECK_THREADS ?= 4
CHECKS_DIR    ?= $(BUILD)/checks

PAIR_DIR      ?= $(GRADE_DIR)/rdc_pair
TOP_DIR       ?= $(GRADE_DIR)/holbeach_rdc
FINAL_STAGE   ?= 8_capture
FINAL_FOLDER  ?= capture
FINAL_VIEWS   ?= views_capture
SIGNOFF_SUFFIX ?= _eco

# The partition's stage and folder, and the top's GDS, may differ from
# the top's own, as in a change that lies inside the partition.
PAIR_FINAL_STAGE  ?= $(FINAL_STAGE)
PAIR_FINAL_FOLDER ?= $(FINAL_FOLDER)
TOP_GDS_FOLDER    ?= $(FINAL_FOLDER)
PAIR_SIGNOFF  ?= $(BUILD)/signoff/rdc_pair$(SIGNOFF_SUFFIX)
TOP_SIGNOFF   ?= $(BUILD)/signoff/holbeach_rdc$(SIGNOFF_SUFFIX)
FUNC_SDC      ?= constraints/holbeach_rdc.func.sdc
SHIFT_SDC     ?= constraints/holbeach_rdc.shift.sdc
CAPTURE_SDC   ?= constraints/holbeach_rdc.capture.sdc

# A case file from tests/cases edits the linked design to show a failure
RESET_CASE    ?=
FLAT_CASE     ?=
HOLD_CASE     ?=

# Hold to keep at the partition pins, when the top is timed from the
# partition's views, for their difference from flat timing (0.139 ns at
# most, run 13)
PAIR_HOLD_MARGIN ?= 0.15

# The cells' Liberty of the flat check: kit (the kit's, which the flow
# reads) or signoff (the revision that the sign-off command reads)
FLAT_LIBRARY  ?= kit
FLAT_CELL_LIB_DIR = $(if $(filter signoff,$(FLAT_LIBRARY)),$(FLOW_HOME)/platforms/ihp-sg13g2/lib,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib)

# Set to 1 to extract both levels here when the sign-off parasitics are
# older than the final layouts
FLAT_EXTRACT  ?=

CHECK_ENV = PDK_ROOT=$(PDK_ROOT) THREADS=$(CHECK_THREADS) STA=$(STA) OPENROAD=$(OPENROAD) \
            TOP_FINAL_NETLIST=$(TOP_DIR)/$(FINAL_STAGE).v PAIR_FINAL_NETLIST=$(PAIR_DIR)/$(PAIR_FINAL_STAGE).v \
            TOP_FINAL_DEF=$(TOP_DIR)/$(FINAL_FOLDER)/holbeach_rdc.def PAIR_FINAL_DEF=$(PAIR_DIR)/$(PAIR_FINAL_FOLDER)/rdc_pair.def \
            PAIR_LEF=$(PAIR_DIR)/$(FINAL_VIEWS)/rdc_pair.lef \
            TOP_SPEF_DIR=$(TOP_SIGNOFF)/parasitics PAIR_SPEF_DIR=$(PAIR_SIGNOFF)/parasitics \
            FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) CAPTURE_SDC=$(CAPTURE_SDC) FLAT_EXTRACT=$(FLAT_EXTRACT) FLOW_HOME=$(FLOW_HOME) \
            FLAT_CELL_LIB_DIR=$(FLAT_CELL_LIB_DIR)

STA_CHECK = $(STA) -threads $(CHECK_THREADS) -no_splash -exit

# ------------------------------------------------------------
# targets
# ------------------------------------------------------------
.PHONY: check-sdc-136 check-sdc-136-bad
.PHONY: check-flat-signoff-library
.PHONY: own-checks check-resets check-flat-timing check-clocks-flat check-hierarchy-hold check-views check-flat-capture-bad check-shift-ports check-shift-ports-bad

# The 160 MHz grade is timed flat with both cell library revisions.
own-checks: check-resets check-flat-timing check-clocks-flat check-hierarchy-hold check-shift-ports \
            $(if $(GRADE),check-flat-signoff-library)

check-resets:
	@mkdir -p $(CHECKS_DIR)/resets
	@$(CHECK_ENV) CHECK_DIR=$(CHECKS_DIR)/resets RESET_CASE=$(RESET_CASE) \
	  $(STA_CHECK) $(FLOW_DIR)/checks/reset_domains.tcl 2>&1 | tee $(CHECKS_DIR)/resets/reset_domains.log | \
	  grep -v '^Warning' ; exit $${PIPESTATUS[0]}

# Each mode and corner is a session of its own, timing and utilization
FLAT_MODES ?= func shift capture

FLAT_DIR ?= $(CHECKS_DIR)/flat$(if $(filter signoff,$(FLAT_LIBRARY)),_signoff_library)

check-flat-timing:
	@mkdir -p $(FLAT_DIR)
	@$(CHECK_ENV) CHECK_DIR=$(FLAT_DIR) FLAT_CASE=$(FLAT_CASE) FLAT_CHECKS="timing utilization" \
	  FLAT_MODES="$(FLAT_MODES)" $(STA_CHECK) $(FLOW_DIR)/checks/flat_timing.tcl

# The flat check with the cells' Liberty that the sign-off command reads
check-flat-signoff-library:
	@$(MAKE) --no-print-directory check-flat-timing FLAT_LIBRARY=signoff

# The capture check's bad input: the layouts of release 1.0, before the
# capture ECO, with their own sign-off parasitics. This target passes
# only where the flat check fails on them.
check-flat-capture-bad:
	@if $(MAKE) --no-print-directory check-flat-timing FLAT_MODES=capture \
	    FINAL_STAGE=7_eco FINAL_FOLDER=eco FINAL_VIEWS=views SIGNOFF_SUFFIX= \
	    CHECKS_DIR=$(CHECKS_DIR)/release_1_0; then \
	  echo "check-flat-capture-bad: FAIL  the capture check passed release 1.0's layouts"; exit 1; \
	else \
	  echo "check-flat-capture-bad: PASS  the capture check fails on release 1.0's layouts"; \
	fi

# Whether any shift path runs between two clock ports' trees; the case
# file makes one chain do so, and the check must then fail.
SHIFT_PORTS_CASE ?=

check-shift-ports:
	@mkdir -p $(CHECKS_DIR)/shift_ports
	@$(CHECK_ENV) CHECK_DIR=$(CHECKS_DIR)/shift_ports SHIFT_PORTS_CASE=$(SHIFT_PORTS_CASE) \
	  $(STA_CHECK) $(FLOW_DIR)/checks/shift_ports.tcl 2>&1 | grep '^shift ports:' ; exit $${PIPESTATUS[0]}

check-shift-ports-bad:
	@if $(MAKE) --no-print-directory check-shift-ports SHIFT_PORTS_CASE=tests/cases/shift_chain_mixed.tcl \
	    CHECKS_DIR=$(CHECKS_DIR)/shift_ports_bad; then \
	  echo "check-shift-ports-bad: FAIL  the check passed a chain that mixes two ports"; exit 1; \
	else \
	  echo "check-shift-ports-bad: PASS  the check fails on a chain that mixes two ports"; \
	fi

check-clocks-flat:
	@mkdir -p $(CHECKS_DIR)/clocks
	@$(CHECK_ENV) CHECK_DIR=$(CHECKS_DIR)/clocks FLAT_CASE=$(FLAT_CASE) FLAT_CHECKS=clocks FLAT_MODES=func \
	  $(STA_CHECK) $(FLOW_DIR)/checks/flat_timing.tcl

# Hold at the partition pins from the fast views against flat timing
check-hierarchy-hold:
	@mkdir -p $(CHECKS_DIR)/hold
	@$(CHECK_ENV) CHECK_DIR=$(CHECKS_DIR)/hold HOLD_CASE=$(HOLD_CASE) PAIR_HOLD_MARGIN=$(PAIR_HOLD_MARGIN) \
	  PAIR_VIEW_FAST=$(PAIR_DIR)/$(FINAL_VIEWS)/rdc_pair_fast.lib \
	  $(STA_CHECK) $(FLOW_DIR)/checks/hierarchy_hold.tcl 2>&1 | grep -v '^Warning' ; exit $${PIPESTATUS[0]}

# ------------------------------------------------------------
# strict antenna deck on each level's GDS
# ------------------------------------------------------------
KLAYOUT           ?= klayout
ANTENNA_PYTHON    ?= $(or $(PYTHON_EXE),python3)
ANTENNA_DIR       ?= $(CHECKS_DIR)/antenna
ANTENNA_THREADS   ?= 2
KIT_ANTENNA_DECK  ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
KIT_REF           := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ANTENNA_PAIR_GDS  ?= $(PAIR_DIR)/$(PAIR_FINAL_FOLDER)/rdc_pair.gds
ANTENNA_TOP_GDS   ?= $(TOP_DIR)/$(TOP_GDS_FOLDER)/holbeach_rdc.gds

# The kit's limits stand: a cumulative ratio of 200 on metal and 20 on
# vias, and no marker of any other rule.
ANTENNA_METAL_LIMIT ?= 200
ANTENNA_VIA_LIMIT   ?= 20

# The deck lists every gate from half the kit's limits up, so that the
# summary shows the nets nearest to them. The verdict applies the limits
# above to that list.
ANTENNA_LIST_METAL ?= 100
ANTENNA_LIST_VIA   ?= 10
KIT_ANTENNA_RULES  ?= $(dir $(KIT_ANTENNA_DECK))sg13g2_tech_default.json

ANTENNA_VIEWS = --cells $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                --lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                --lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# $(call antenna_check,TOPCELL,GDS,RUN_DIR,NET_OPTIONS)
# The deck is built afresh from the kit's on each run, and each edit
# must have matched, or the run would silently be the kit's own check.
# The report is removed first, so that a stopped run leaves none to read.
define antenna_check
	@mkdir -p $(3)
	@command -v $(KLAYOUT) > /dev/null || { echo "antenna $(1): FAIL  $(KLAYOUT) is not installed"; exit 1; }
	@[ -r $(KIT_ANTENNA_DECK) ] || { echo "antenna $(1): FAIL  no kit deck $(KIT_ANTENNA_DECK)"; exit 1; }
	@[ -s $(2) ] || { echo "antenna $(1): FAIL  no GDS $(2)"; exit 1; }
	@sed -e 's/"Ant_b": [0-9.]*,/"Ant_b": $(ANTENNA_LIST_METAL),/' -e 's/"Ant_d": [0-9.]*,/"Ant_d": $(ANTENNA_LIST_VIA),/' \
	  $(KIT_ANTENNA_RULES) > $(3)/$(1)_rules.json
	@grep -qF '"Ant_b": $(ANTENNA_LIST_METAL),' $(3)/$(1)_rules.json && \
	  grep -qF '"Ant_d": $(ANTENNA_LIST_VIA),' $(3)/$(1)_rules.json || \
	  { echo "antenna $(1): FAIL  no antenna rules in $(KIT_ANTENNA_RULES)"; exit 1; }
	@sed -f $(FLOW_DIR)/checks/antenna_strict.sed \
	  -e "s|^ *script_dir = .*|script_dir = '$(dir $(KIT_ANTENNA_DECK))'|" \
	  $(KIT_ANTENNA_DECK) > $(3)/$(1)_strict.drc
	@grep -qF "put('has_diode', 0)" $(3)/$(1)_strict.drc && \
	  grep -qF '{ "d" => diode, var =>' $(3)/$(1)_strict.drc && \
	  grep -qF 'area(d) > 0.16 ? 0 : area(' $(3)/$(1)_strict.drc || \
	  { echo "antenna $(1): FAIL  the strict edits no longer match the kit's deck"; exit 1; }
	@rm -f $(3)/$(1).lyrdb $(3)/$(1).summary
	@echo "antenna $(1): deck on $(2), log in $(3)/$(1).log"
	@start=$$SECONDS; \
	  $(KLAYOUT) -b -r $(3)/$(1)_strict.drc -rd input=$(abspath $(2)) -rd topcell=$(1) \
	    -rd report=$(abspath $(3))/$(1).lyrdb -rd drc_json_default=$(abspath $(3))/$(1)_rules.json \
	    -rd threads=$(ANTENNA_THREADS) > $(3)/$(1).log 2>&1 || \
	  { tail -20 $(3)/$(1).log; echo "antenna $(1): FAIL  the deck stopped"; exit 1; }; \
	  echo "antenna $(1): deck took $$((SECONDS - start)) s"
	@$(ANTENNA_PYTHON) $(FLOW_DIR)/checks/antenna.py --name $(1) --report $(3)/$(1).lyrdb \
	  --log $(3)/$(1).log --summary $(3)/$(1).summary --rules $(abspath $(3))/$(1)_rules.json $(ANTENNA_VIEWS) $(4) \
	  --metal-limit $(ANTENNA_METAL_LIMIT) --via-limit $(ANTENNA_VIA_LIMIT)
endef

.PHONY: antenna antenna-pair antenna-top

antenna: antenna-pair antenna-top

antenna-pair:
	$(call antenna_check,rdc_pair,$(ANTENNA_PAIR_GDS),$(ANTENNA_DIR),--def $(PAIR_DIR)/$(PAIR_FINAL_FOLDER)/rdc_pair.def)

antenna-top:
	$(call antenna_check,holbeach_rdc,$(ANTENNA_TOP_GDS),$(ANTENNA_DIR),--def $(TOP_DIR)/$(FINAL_FOLDER)/holbeach_rdc.def \
	  --lef $(PAIR_DIR)/$(FINAL_VIEWS)/rdc_pair.lef --block rdc_pair=$(PAIR_DIR)/$(PAIR_FINAL_FOLDER)/rdc_pair.def)

# ------------------------------------------------------------
# hand-off views of the top
# ------------------------------------------------------------
# The LEF against the layout's DEF, and the Liberty views against flat
# timing of both levels at the slow and fast corners. VIEWS_LEF and
# VIEWS_FAST_LIB can name a bad input in place of the hand-off's.
HANDOFF_DIR    ?= $(GRADE_DIR)/handoff
VIEWS_LEF      ?=
VIEWS_FAST_LIB ?=
VIEWS_DIR      ?= $(CHECKS_DIR)/views
VIEWS_ENV       = PDK_ROOT=$(PDK_ROOT) THREADS=$(CHECK_THREADS) STA=$(STA) OPENROAD=$(OPENROAD) \
                  TOP_HANDOFF=$(HANDOFF_DIR)/holbeach_rdc PAIR_HANDOFF=$(HANDOFF_DIR)/rdc_pair \
                  TOP_DEF=$(TOP_DIR)/$(FINAL_FOLDER)/holbeach_rdc.def VIEWS_LEF=$(VIEWS_LEF) VIEWS_FAST_LIB=$(VIEWS_FAST_LIB)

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

# ------------------------------------------------------------
# sample clock study
# ------------------------------------------------------------
# The final layouts timed at other sample periods, func mode, slow
# corner, per level and flat, with the sign-off command's cell library
# and with the kit's. Timing results are figures, not a verdict: the
# target fails only where an input or a report is missing, a constraint
# other than the sample clocks moved, or the reference at 7.35 ns departs
# from the figures of run 22: the sign-off command's at each level, which
# reads the platform's cell library, and the own flat check's, which
# reads the kit's.
STUDY_DIR        ?= $(BUILD)/study
STUDY_LEVELS     ?= pair top flat
STUDY_PERIODS    ?= 7.35 6.25
STUDY_LIBRARIES  ?= signoff kit
STUDY_REFERENCES ?= pair signoff 1.332 top signoff 1.044 flat kit 0.923
STUDY_PAIR_SPEF  ?= $(PAIR_SIGNOFF)/parasitics/slow_1p08V_125C.spef
STUDY_TOP_SPEF   ?= $(TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef
STUDY_KIT_LIB    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

STUDY_ENV = STA=$(STA) THREADS=$(CHECK_THREADS) STUDY_DIR=$(STUDY_DIR) \
            PAIR_FINAL_NETLIST=$(PAIR_DIR)/$(PAIR_FINAL_STAGE).v TOP_FINAL_NETLIST=$(TOP_DIR)/$(FINAL_STAGE).v \
            PAIR_SPEF=$(STUDY_PAIR_SPEF) TOP_SPEF=$(STUDY_TOP_SPEF) \
            PAIR_VIEW_SLOW=$(PAIR_DIR)/$(FINAL_VIEWS)/rdc_pair_slow.lib \
            SRAM_LIB_SLOW=$(STUDY_KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
            KIT_CELL_LIB=$(STUDY_KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            SIGNOFF_CELL_LIB=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            PAIR_FUNC_SDC=constraints/rdc_pair.func.sdc TOP_FUNC_SDC=$(FUNC_SDC) \
            STUDY_LEVELS="$(STUDY_LEVELS)" STUDY_PERIODS="$(STUDY_PERIODS)" \
            STUDY_LIBRARIES="$(STUDY_LIBRARIES)" STUDY_REFERENCES="$(STUDY_REFERENCES)"

.PHONY: study-160 study-160-bad

study-160:
	@rm -rf $(STUDY_DIR) && mkdir -p $(STUDY_DIR)
	@$(STUDY_ENV) $(STA_CHECK) scripts/sample_clock_study.tcl

# The study's bad input: the partition's parasitics missing. This
# target passes only where the study then fails, and on that file.
study-160-bad:
	@mkdir -p $(STUDY_DIR)_bad
	@if $(MAKE) --no-print-directory study-160 STUDY_PAIR_SPEF=$(STUDY_DIR)_bad/missing.spef \
	    STUDY_DIR=$(STUDY_DIR)_bad > $(STUDY_DIR)_bad.log 2>&1; then \
	  cat $(STUDY_DIR)_bad.log; echo "study-160-bad: FAIL  the study ran without the partition's parasitics"; exit 1; \
	fi
	@cat $(STUDY_DIR)_bad.log
	@grep -q '^sample clock study: FAIL  missing .*/missing.spef' $(STUDY_DIR)_bad.log || \
	  { echo "study-160-bad: FAIL  the study stopped for another reason"; exit 1; }
	@echo "study-160-bad: PASS  the study fails without the partition's parasitics"

# ------------------------------------------------------------
# the 136 MHz grade's constraints as written back by the timer
# ------------------------------------------------------------
# Each mode of each level is read on the level's synthesized netlist and
# written back with write_sdc, once from the working copy and once from
# release 1.2 (SDC_REFERENCE), and the two written files must be equal.
# SDC_GRADE chooses the grade that the working copy is read in; the bad
# input reads it in the 160 MHz grade, which must differ.
SDC_REFERENCE   ?= ee10662
SDC_GRADE       ?=
SDC_CHECK_DIR   ?= $(CHECKS_DIR)/sdc_136$(if $(SDC_GRADE),_$(SDC_GRADE))
SDC_PAIR_NET    ?= $(BUILD)/rdc_pair/synth/rdc_pair.v
SDC_TOP_NET     ?= $(BUILD)/holbeach_rdc/synth/holbeach_rdc.v
SDC_WRITTEN_TCL  = $(FLOW_DIR)/checks/sdc_written.tcl

check-sdc-136: $(SDC_PAIR_NET) $(SDC_TOP_NET) $(SDC_WRITTEN_TCL)
	@rm -rf $(SDC_CHECK_DIR) && mkdir -p $(SDC_CHECK_DIR)/reference; \
	failed=0; \
	for level in rdc_pair holbeach_rdc; do \
	  if [ $$level = rdc_pair ]; then nets="$(SDC_PAIR_NET)"; else nets="$(SDC_PAIR_NET) $(SDC_TOP_NET)"; fi; \
	  for mode in func shift capture; do \
	    file=constraints/$$level.$$mode.sdc; \
	    git show $(SDC_REFERENCE):$$file > $(SDC_CHECK_DIR)/reference/$$level.$$mode.sdc || exit 1; \
	    GRADE= DESIGN=$$level NETLIST="$$nets" SDC_IN=$(SDC_CHECK_DIR)/reference/$$level.$$mode.sdc \
	      SDC_OUT=$(SDC_CHECK_DIR)/$$level.$$mode.reference.sdc \
	      $(PNR_RUN) $(SDC_WRITTEN_TCL) > $(SDC_CHECK_DIR)/$$level.$$mode.reference.log 2>&1 || \
	      { tail -5 $(SDC_CHECK_DIR)/$$level.$$mode.reference.log; exit 1; }; \
	    GRADE=$(SDC_GRADE) DESIGN=$$level NETLIST="$$nets" SDC_IN=$$file \
	      SDC_OUT=$(SDC_CHECK_DIR)/$$level.$$mode.working.sdc \
	      $(PNR_RUN) $(SDC_WRITTEN_TCL) > $(SDC_CHECK_DIR)/$$level.$$mode.working.log 2>&1 || \
	      { tail -5 $(SDC_CHECK_DIR)/$$level.$$mode.working.log; exit 1; }; \
	    lines=$$(grep -c . $(SDC_CHECK_DIR)/$$level.$$mode.working.sdc); \
	    if [ "$$lines" -lt 10 ]; then \
	      echo "FAIL  $$file: only $$lines lines written"; failed=1; \
	    elif diff $(SDC_CHECK_DIR)/$$level.$$mode.reference.sdc $(SDC_CHECK_DIR)/$$level.$$mode.working.sdc \
	        > $(SDC_CHECK_DIR)/$$level.$$mode.diff; then \
	      echo "PASS  $$file: $$lines lines written, equal to $(SDC_REFERENCE)'s"; \
	    else \
	      echo "FAIL  $$file: $$(grep -c '^[<>]' $(SDC_CHECK_DIR)/$$level.$$mode.diff) lines differ from $(SDC_REFERENCE)'s"; \
	      head -6 $(SDC_CHECK_DIR)/$$level.$$mode.diff; failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed

# Read in the 160 MHz grade, the functional constraints must differ
check-sdc-136-bad:
	@if $(MAKE) --no-print-directory check-sdc-136 SDC_GRADE=s160; then \
	  echo "check-sdc-136-bad: FAIL  the comparison passed the 160 MHz grade's constraints"; exit 1; \
	else \
	  echo "check-sdc-136-bad: PASS  the comparison fails on the 160 MHz grade's constraints"; \
	fi

# ------------------------------------------------------------
# worst clock-pin slew, a report
# ------------------------------------------------------------
# The slow corner's extraction of SLEW_STAGE at each level; no verdict.
SLEW_STAGE ?= 7_eco

.PHONY: report-clock-slew

report-clock-slew:
	@$(PAIR_ENV) SLEW_STAGE=$(SLEW_STAGE) $(PNR_RUN) $(FLOW_DIR)/checks/clock_slew.tcl 2>&1 | grep '^clock slew' | sed 's/^/rdc_pair     /'
	@$(TOP_ENV) SLEW_STAGE=$(SLEW_STAGE) $(PNR_RUN) $(FLOW_DIR)/checks/clock_slew.tcl 2>&1 | grep '^clock slew' | sed 's/^/holbeach_rdc /'
