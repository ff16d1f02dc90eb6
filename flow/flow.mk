# ------------------------------------------------------------
# flow.mk   layout stages of rdc_pair and holbeach_rdc
# ------------------------------------------------------------

# ------------------------------------------------------------
# tools and folders
# ------------------------------------------------------------
# PNR names the place-and-route program; the tools include sets it.
PNR          ?= openroad
PNR_THREADS  ?= 4
PNR_RUN       = $(PNR) -threads $(PNR_THREADS) -no_splash -exit
VIEWER       ?= openroad
BUILD        ?= build
GRADE_DIR    ?= $(BUILD)
FLOW_DIR     ?= flow

PAIR_DIR     ?= $(GRADE_DIR)/rdc_pair
PAIR_NETLIST ?= $(GRADE_DIR)/rdc_pair/synth/rdc_pair.v
PAIR_SDC     ?= constraints/rdc_pair.func.sdc
PAIR_LAYERS  ?= Metal2-Metal4

TOP_DIR      ?= $(GRADE_DIR)/holbeach_rdc
TOP_NETLIST  ?= $(GRADE_DIR)/holbeach_rdc/synth/holbeach_rdc.v
TOP_SDC      ?= constraints/holbeach_rdc.func.sdc
TOP_LAYERS   ?= Metal2-Metal5

# The 160 MHz and low-power grades repair scan capture hold in the flow:
# their clock tree, routing and last repair stages time the capture mode
# too.
PAIR_GRADE_SDC := $(if $(GRADE),constraints/rdc_pair.capture.sdc)
TOP_GRADE_SDC  := $(if $(GRADE),constraints/holbeach_rdc.capture.sdc)
PAIR_GRADE_ENV  = $(if $(GRADE),CAPTURE_SDC=$(PAIR_GRADE_SDC))
TOP_GRADE_ENV   = $(if $(GRADE),CAPTURE_SDC=$(TOP_GRADE_SDC))

SCAN_START    := $(if $(GRADE),1_spares,1_floorplan)
SPARES_TCL     = $(FLOW_DIR)/common/spares.tcl $(FLOW_DIR)/common/scan.tcl

COMMON_TCL     = $(addprefix $(FLOW_DIR)/common/,setup.tcl tracks.tcl scan.tcl checks.tcl reports.tcl)
PARASITICS_TCL = $(addprefix $(FLOW_DIR)/common/,parasitics.tcl corners.tcl)
ECO_TCL        = $(addprefix $(FLOW_DIR)/common/,eco.tcl corners.tcl)
PAIR_SCRIPTS   = $(FLOW_DIR)/rdc_pair
TOP_SCRIPTS    = $(FLOW_DIR)/holbeach_rdc

PAIR_ENV = FLOW_DIR=$(FLOW_DIR) DESIGN=rdc_pair LAYOUT_DIR=$(PAIR_DIR) \
           NETLIST=$(PAIR_NETLIST) SDC_FILE=$(PAIR_SDC) ROUTING_LAYERS=$(PAIR_LAYERS)

PAIR_VIEWS = $(PAIR_DIR)/views
TOP_ENV  = FLOW_DIR=$(FLOW_DIR) DESIGN=holbeach_rdc LAYOUT_DIR=$(TOP_DIR) \
           NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) ROUTING_LAYERS=$(TOP_LAYERS) \
           BLOCK_LEFS=$(PAIR_VIEWS)/rdc_pair.lef \
           BLOCK_LIBS_SLOW=$(PAIR_VIEWS)/rdc_pair_slow.lib \
           BLOCK_LIBS_TYP=$(PAIR_VIEWS)/rdc_pair_typ.lib \
           BLOCK_LIBS_FAST=$(PAIR_VIEWS)/rdc_pair_fast.lib

# One stage: environment, script, log. The log keeps the whole output,
# and its tail is shown when the stage fails.
define run_stage
	@mkdir -p $(dir $(3))
	@echo "layout: $(notdir $@)"
	@$(1) $(PNR_RUN) $(2) > $(3) 2>&1 || { tail -40 $(3); exit 1; }
endef

# ------------------------------------------------------------
# rdc_pair
# ------------------------------------------------------------
$(PAIR_DIR)/1_floorplan.odb: $(PAIR_NETLIST) $(PAIR_SDC) $(PAIR_SCRIPTS)/floorplan.tcl $(COMMON_TCL)
	$(call run_stage,$(PAIR_ENV),$(PAIR_SCRIPTS)/floorplan.tcl,$(PAIR_DIR)/logs/1_floorplan.log)

# The base layers of the 160 MHz and low-power grades carry spare cells,
# added after synthesis and before scan insertion.
$(PAIR_DIR)/1_spares.odb: $(PAIR_DIR)/1_floorplan.odb $(PAIR_SCRIPTS)/spares.tcl $(SPARES_TCL)
	$(call run_stage,$(PAIR_ENV),$(PAIR_SCRIPTS)/spares.tcl,$(PAIR_DIR)/logs/1_spares.log)

$(PAIR_DIR)/2_scan_swap.odb: $(PAIR_DIR)/$(SCAN_START).odb $(PAIR_SCRIPTS)/scan.tcl
	$(call run_stage,$(PAIR_ENV) SCAN_STEP=swap SCAN_START=$(SCAN_START),$(PAIR_SCRIPTS)/scan.tcl,$(PAIR_DIR)/logs/2_scan_swap.log)

$(PAIR_DIR)/2_pdn.odb: $(PAIR_DIR)/2_scan_swap.odb $(PAIR_SCRIPTS)/pdn.tcl
	$(call run_stage,$(PAIR_ENV),$(PAIR_SCRIPTS)/pdn.tcl,$(PAIR_DIR)/logs/2_pdn.log)

$(PAIR_DIR)/3_1_global.odb: $(PAIR_DIR)/2_pdn.odb $(PAIR_SCRIPTS)/place.tcl
	$(call run_stage,$(PAIR_ENV) PLACE_STEP=global,$(PAIR_SCRIPTS)/place.tcl,$(PAIR_DIR)/logs/3_1_global.log)

$(PAIR_DIR)/3_2_scan_stitch.odb: $(PAIR_DIR)/3_1_global.odb $(PAIR_SCRIPTS)/scan.tcl
	$(call run_stage,$(PAIR_ENV) SCAN_STEP=stitch,$(PAIR_SCRIPTS)/scan.tcl,$(PAIR_DIR)/logs/3_2_scan_stitch.log)

$(PAIR_DIR)/3_place.odb: $(PAIR_DIR)/3_2_scan_stitch.odb $(PAIR_SCRIPTS)/place.tcl
	$(call run_stage,$(PAIR_ENV) PLACE_STEP=final,$(PAIR_SCRIPTS)/place.tcl,$(PAIR_DIR)/logs/3_place.log)

# Each corner's timing view is written in a session of its own, since a
# session with several corners gives the fast view slow output delays.
$(PAIR_VIEWS)/rdc_pair.lef: $(PAIR_DIR)/3_place.odb $(PAIR_SCRIPTS)/abstract.tcl
	$(call run_stage,$(PAIR_ENV) VIEW=lef,$(PAIR_SCRIPTS)/abstract.tcl,$(PAIR_DIR)/logs/4_abstract_lef.log)

$(PAIR_VIEWS)/rdc_pair_%.lib: $(PAIR_DIR)/3_place.odb $(PAIR_SCRIPTS)/abstract.tcl
	$(call run_stage,$(PAIR_ENV) VIEW=lib CORNER=$*,$(PAIR_SCRIPTS)/abstract.tcl,$(PAIR_DIR)/logs/4_abstract_$*.log)

# ------------------------------------------------------------
# holbeach_rdc
# ------------------------------------------------------------
TOP_BLOCK_VIEWS = $(PAIR_VIEWS)/rdc_pair.lef $(PAIR_VIEWS)/rdc_pair_slow.lib

$(TOP_DIR)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(TOP_BLOCK_VIEWS) $(TOP_SCRIPTS)/floorplan.tcl $(COMMON_TCL)
	$(call run_stage,$(TOP_ENV),$(TOP_SCRIPTS)/floorplan.tcl,$(TOP_DIR)/logs/1_floorplan.log)

$(TOP_DIR)/1_spares.odb: $(TOP_DIR)/1_floorplan.odb $(TOP_SCRIPTS)/spares.tcl $(SPARES_TCL)
	$(call run_stage,$(TOP_ENV),$(TOP_SCRIPTS)/spares.tcl,$(TOP_DIR)/logs/1_spares.log)

$(TOP_DIR)/2_scan_swap.odb: $(TOP_DIR)/$(SCAN_START).odb $(TOP_SCRIPTS)/scan.tcl
	$(call run_stage,$(TOP_ENV) SCAN_STEP=swap SCAN_START=$(SCAN_START),$(TOP_SCRIPTS)/scan.tcl,$(TOP_DIR)/logs/2_scan_swap.log)

$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/2_scan_swap.odb $(TOP_SCRIPTS)/pdn.tcl
	$(call run_stage,$(TOP_ENV),$(TOP_SCRIPTS)/pdn.tcl,$(TOP_DIR)/logs/2_pdn.log)

$(TOP_DIR)/3_1_global.odb: $(TOP_DIR)/2_pdn.odb $(TOP_SCRIPTS)/place.tcl
	$(call run_stage,$(TOP_ENV) PLACE_STEP=global,$(TOP_SCRIPTS)/place.tcl,$(TOP_DIR)/logs/3_1_global.log)

$(TOP_DIR)/3_2_scan_stitch.odb: $(TOP_DIR)/3_1_global.odb $(TOP_SCRIPTS)/scan.tcl
	$(call run_stage,$(TOP_ENV) SCAN_STEP=stitch,$(TOP_SCRIPTS)/scan.tcl,$(TOP_DIR)/logs/3_2_scan_stitch.log)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_2_scan_stitch.odb $(TOP_SCRIPTS)/place.tcl
	$(call run_stage,$(TOP_ENV) PLACE_STEP=final,$(TOP_SCRIPTS)/place.tcl,$(TOP_DIR)/logs/3_place.log)

# ------------------------------------------------------------
# pictures and checks
# ------------------------------------------------------------
$(PAIR_DIR)/3_place.png: $(PAIR_DIR)/3_place.odb $(PAIR_SCRIPTS)/picture.tcl $(FLOW_DIR)/common/picture.tcl
	@echo "layout: $(notdir $@)"
	@FLOW_DIR=$(FLOW_DIR) LAYOUT_DEF=$(PAIR_DIR)/3_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -no_splash -exit $(PAIR_SCRIPTS)/picture.tcl > $(PAIR_DIR)/logs/picture.log 2>&1 || \
	  { tail -20 $(PAIR_DIR)/logs/picture.log; exit 1; }

$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place.odb $(TOP_SCRIPTS)/picture.tcl $(FLOW_DIR)/common/picture.tcl
	@echo "layout: $(notdir $@)"
	@FLOW_DIR=$(FLOW_DIR) LAYOUT_DEF=$(TOP_DIR)/3_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  BLOCK_LEFS=$(PAIR_VIEWS)/rdc_pair.lef \
	  $(VIEWER) -no_splash -exit $(TOP_SCRIPTS)/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1 || \
	  { tail -20 $(TOP_DIR)/logs/picture.log; exit 1; }

FLOORPLAN_CHECK = $(FLOW_DIR)/checks/floorplan_check.tcl
CHECK_STAGE    ?= 3_place

# ------------------------------------------------------------
# targets
# ------------------------------------------------------------
.PHONY: place-pair abstract-pair place-top check-floorplan ci-place picture-pair picture-top

place-pair: $(PAIR_DIR)/3_place.odb

abstract-pair: $(PAIR_VIEWS)/rdc_pair.lef $(PAIR_VIEWS)/rdc_pair_slow.lib \
               $(PAIR_VIEWS)/rdc_pair_typ.lib $(PAIR_VIEWS)/rdc_pair_fast.lib

place-top: $(TOP_DIR)/3_place.odb

picture-pair: $(PAIR_DIR)/3_place.png

picture-top: $(TOP_DIR)/3_place.png

# One level's check: the verdict lines are shown, the rest is logged.
define floorplan_check
	@$(1) STAGE=$(CHECK_STAGE) $(PNR_RUN) $(FLOORPLAN_CHECK) > $(2)/logs/floorplan_check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO|floorplan check)' $(2)/logs/floorplan_check.log; exit $$status
endef

.PHONY: check-floorplan-pair check-floorplan-top

check-floorplan: check-floorplan-pair check-floorplan-top

check-floorplan-pair: $(PAIR_DIR)/$(CHECK_STAGE).odb
	$(call floorplan_check,$(PAIR_ENV),$(PAIR_DIR))

check-floorplan-top: $(TOP_DIR)/$(CHECK_STAGE).odb
	$(call floorplan_check,$(TOP_ENV),$(TOP_DIR))

# The bad input of the spare groups' items: a copy of the partition's
# placement with tests/cases/spares_pair_broken.tcl applied, on which
# each of the four items must fail.
SPARES_BAD_DIR = $(GRADE_DIR)/checks_bad/spares/rdc_pair
SPARES_BAD_TCL = tests/cases/spares_pair_broken.tcl

.PHONY: check-floorplan-spares-bad

check-floorplan-spares-bad: $(PAIR_DIR)/$(CHECK_STAGE).odb $(SPARES_BAD_TCL)
	@[ -n "$(GRADE)" ] || { echo "check-floorplan-spares-bad: FAIL  the 136 MHz grade has no spare groups (GRADE=s160 or lp)"; exit 1; }
	@rm -rf $(SPARES_BAD_DIR) && mkdir -p $(SPARES_BAD_DIR)/logs
	@echo 'read_db $(PAIR_DIR)/$(CHECK_STAGE).odb; source $(SPARES_BAD_TCL); write_db $(SPARES_BAD_DIR)/$(CHECK_STAGE).odb' \
	  > $(SPARES_BAD_DIR)/break.tcl
	@$(PNR_RUN) $(SPARES_BAD_DIR)/break.tcl > $(SPARES_BAD_DIR)/logs/break.log 2>&1 || \
	  { tail -5 $(SPARES_BAD_DIR)/logs/break.log; echo "check-floorplan-spares-bad: FAIL  the bad input could not be made"; exit 1; }
	@if $(PAIR_ENV) LAYOUT_DIR=$(SPARES_BAD_DIR) STAGE=$(CHECK_STAGE) $(PNR_RUN) $(FLOORPLAN_CHECK) \
	    > $(SPARES_BAD_DIR)/check.log 2>&1; then \
	  cat $(SPARES_BAD_DIR)/check.log; echo "check-floorplan-spares-bad: FAIL  the check passed broken spare groups"; exit 1; \
	fi
	@grep -E '^FAIL' $(SPARES_BAD_DIR)/check.log
	@for item in "spare groups" "spare group contents" "spare cells fixed" "spare inputs on tie cells" "spare reach"; do \
	  grep -q "^FAIL  $$item " $(SPARES_BAD_DIR)/check.log || \
	    { echo "check-floorplan-spares-bad: FAIL  '$$item' did not fail"; exit 1; }; \
	done
	@echo "check-floorplan-spares-bad: PASS  each spare item fails on the broken groups"

# Synthesis, floorplan and the first global placement with the design
# checks, then the chains and the floorplan check of the partition.
ci-place: synth-pair
	@$(MAKE) --no-print-directory check-floorplan-pair CHECK_STAGE=3_2_scan_stitch

# ------------------------------------------------------------
# clock tree, routing and finishing stages
# ------------------------------------------------------------
-include $(FLOW_DIR)/rdc_pair/backend.mk
-include $(FLOW_DIR)/holbeach_rdc/backend.mk

# ------------------------------------------------------------
# setup endpoints of a placed level by class
# ------------------------------------------------------------
CLASS_STAGE ?= 3_place
CLASS_TCL    = scripts/placement_classes.tcl scripts/path_classes.tcl

.PHONY: classes-pair classes-top

classes-pair: $(PAIR_DIR)/$(CLASS_STAGE).odb $(CLASS_TCL)
	@$(PAIR_ENV) STAGE=$(CLASS_STAGE) $(PNR_RUN) scripts/placement_classes.tcl \
	  > $(PAIR_DIR)/logs/classes_$(CLASS_STAGE).log 2>&1 || { tail -20 $(PAIR_DIR)/logs/classes_$(CLASS_STAGE).log; exit 1; }
	@grep '^placement classes:' $(PAIR_DIR)/logs/classes_$(CLASS_STAGE).log

classes-top: $(TOP_DIR)/$(CLASS_STAGE).odb $(CLASS_TCL)
	@$(TOP_ENV) STAGE=$(CLASS_STAGE) $(PNR_RUN) scripts/placement_classes.tcl \
	  > $(TOP_DIR)/logs/classes_$(CLASS_STAGE).log 2>&1 || { tail -20 $(TOP_DIR)/logs/classes_$(CLASS_STAGE).log; exit 1; }
	@grep '^placement classes:' $(TOP_DIR)/logs/classes_$(CLASS_STAGE).log

# ------------------------------------------------------------
# the last repair stage on a database that already meets timing
# ------------------------------------------------------------
# The stage is run again, in a copy of the level's folder, from its own
# output (7_eco with its parasitics), where every mode meets setup and
# hold at both corners. It must repair nothing and write its DEF and
# netlists unchanged, and its constraints unchanged but for the register
# that each port delay takes as reference, which the mean clock arrival
# picks from the parasitics read (those of 6_final the first time). The
# stage runs with its level's own margins and settings. PASS_HOLD_MARGIN
# makes the bad input: a hold margin that the database does not meet, so
# that the stage repairs and the comparison fails.
PASS_HOLD_MARGIN ?=
PASS_FILES        = .def .v .pg.v .func.sdc .shift.sdc .capture.sdc

# $(call eco_pass_through,LEVEL,LEVEL_DIR,ENV,SCRIPTS)
define eco_pass_through
	@rm -rf $(2)_pass && mkdir -p $(2)_pass/parasitics $(2)_pass/logs
	@cp $(2)/7_eco.odb $(2)_pass/7_eco.odb
	@for corner in slow fast; do cp $(2)/parasitics/7_eco_$$corner.spef $(2)_pass/parasitics/; done
	@$(3) LAYOUT_DIR=$(2)_pass ECO_DIR=$(2)_pass/eco ECO_START=7_eco ECO_START_DEF=$(2)/eco/$(1).def \
	  ECO_START_SPEF=$(2)_pass/parasitics/7_eco $(if $(PASS_HOLD_MARGIN),ECO_HOLD_MARGIN=$(PASS_HOLD_MARGIN)) \
	  $(PNR_RUN) $(4)/eco.tcl > $(2)_pass/logs/7_eco.log 2>&1 || \
	  { tail -5 $(2)_pass/logs/7_eco.log; echo "eco pass-through $(1): FAIL  the stage stopped"; exit 1; }
	@grep '^eco:' $(2)_pass/logs/7_eco.log
	@for suffix in $(PASS_FILES); do \
	  case $$suffix in \
	    *.sdc) diff <(sed -E 's/-reference_pin \[get_pins \{[^}]*\}\]/-reference_pin REF/' $(2)/eco/$(1)$$suffix) \
	                <(sed -E 's/-reference_pin \[get_pins \{[^}]*\}\]/-reference_pin REF/' $(2)_pass/eco/$(1)$$suffix) \
	             > /dev/null ;; \
	    *) cmp -s $(2)/eco/$(1)$$suffix $(2)_pass/eco/$(1)$$suffix ;; \
	  esac || { echo "eco pass-through $(1): FAIL  $(1)$$suffix differs from the stage's first output"; exit 1; }; \
	done
	@echo "eco pass-through $(1): PASS  nothing repaired; $(PASS_FILES) written unchanged, the constraints but for the registers that port delays take as reference ($$(diff $(2)/eco/$(1).func.sdc $(2)_pass/eco/$(1).func.sdc | grep -c '^>') func lines name another)"
endef

.PHONY: eco-pass-through eco-pass-through-bad

eco-pass-through: $(PAIR_DIR)/7_eco.odb $(TOP_DIR)/7_eco.odb
	$(call eco_pass_through,rdc_pair,$(PAIR_DIR),$(PAIR_ENV) SHIFT_SDC=$(PAIR_SHIFT_SDC) $(PAIR_GRADE_ENV) $(PAIR_ECO_MARGIN) $(PAIR_ECO_RETIME),$(PAIR_SCRIPTS))
	$(call eco_pass_through,holbeach_rdc,$(TOP_DIR),$(TOP_ENV) SHIFT_SDC=constraints/holbeach_rdc.shift.sdc $(TOP_GRADE_ENV) $(TOP_ECO_RETIME),$(TOP_SCRIPTS))

eco-pass-through-bad: $(PAIR_DIR)/7_eco.odb
	@if $(MAKE) --no-print-directory eco-pass-through PASS_HOLD_MARGIN=0.3 > $(PAIR_DIR)_pass_bad.log 2>&1; then \
	  cat $(PAIR_DIR)_pass_bad.log; echo "eco-pass-through-bad: FAIL  the comparison passed a stage that repaired"; exit 1; \
	fi
	@grep -E '^eco|^eco pass-through' $(PAIR_DIR)_pass_bad.log
	@echo "eco-pass-through-bad: PASS  the comparison fails where the stage repairs"
