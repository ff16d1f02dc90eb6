# ------------------------------------------------------------
# backend.mk   rdc_pair clock tree, routing, ECO, GDS and views
# ------------------------------------------------------------

PAIR_FINAL      = $(PAIR_DIR)/final
PAIR_ECO        = $(PAIR_DIR)/eco
PAIR_SPEF       = $(PAIR_DIR)/parasitics
PAIR_SHIFT_SDC ?= constraints/rdc_pair.shift.sdc
PAIR_MODES_ENV  = $(PAIR_ENV) SHIFT_SDC=$(PAIR_SHIFT_SDC) $(PAIR_GRADE_ENV)
CLOCK_REPORT    = $(FLOW_DIR)/checks/clock_report.tcl
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# ------------------------------------------------------------
# stages
# ------------------------------------------------------------
$(PAIR_DIR)/4_cts.odb: $(PAIR_DIR)/3_place.odb $(PAIR_SCRIPTS)/cts.tcl $(CLOCK_REPORT) $(PAIR_SDC) $(PAIR_SHIFT_SDC) \
    $(PAIR_GRADE_SDC)
	$(call run_stage,$(PAIR_MODES_ENV),$(PAIR_SCRIPTS)/cts.tcl,$(PAIR_DIR)/logs/4_cts.log)

$(PAIR_DIR)/5_1_grt.odb: $(PAIR_DIR)/4_cts.odb $(PAIR_SCRIPTS)/route.tcl
	$(call run_stage,$(PAIR_MODES_ENV) ROUTE_STEP=global,$(PAIR_SCRIPTS)/route.tcl,$(PAIR_DIR)/logs/5_1_grt.log)

$(PAIR_DIR)/5_2_route.odb: $(PAIR_DIR)/5_1_grt.odb $(PAIR_SCRIPTS)/route.tcl
	$(call run_stage,$(PAIR_MODES_ENV) ROUTE_STEP=detailed,$(PAIR_SCRIPTS)/route.tcl,$(PAIR_DIR)/logs/5_2_route.log)

$(PAIR_DIR)/6_final.odb: $(PAIR_DIR)/5_2_route.odb $(PAIR_SCRIPTS)/finish.tcl $(CLOCK_REPORT)
	$(call run_stage,$(PAIR_MODES_ENV) FINAL_DIR=$(PAIR_FINAL),$(PAIR_SCRIPTS)/finish.tcl,$(PAIR_DIR)/logs/6_final.log)

$(PAIR_FINAL)/rdc_pair.def: $(PAIR_DIR)/6_final.odb

# Each stage's parasitics at the slow (max RC), typical and fast (min RC)
# corners
PAIR_SPEFS = $(foreach stage,6_final 7_eco,$(foreach corner,slow typ fast,$(PAIR_SPEF)/$(stage)_$(corner).spef))

$(PAIR_SPEF)/%_slow.spef $(PAIR_SPEF)/%_typ.spef $(PAIR_SPEF)/%_fast.spef: $(PAIR_DIR)/%.odb $(PARASITICS_TCL)
	$(call run_stage,$(PAIR_ENV) STAGE=$*,$(FLOW_DIR)/common/parasitics.tcl,$(PAIR_DIR)/logs/$*_parasitics.log)

# ------------------------------------------------------------
# ECO
# ------------------------------------------------------------
# Late setup and hold violations are repaired on the routed database.
# Where there are none, the stage writes the final layout unchanged.
PAIR_ECO_FILES = $(addprefix $(PAIR_ECO)/rdc_pair,.def .v .pg.v .func.sdc .shift.sdc $(if $(GRADE),.capture.sdc))

$(PAIR_DIR)/7_eco.odb $(PAIR_ECO_FILES) &: $(PAIR_DIR)/6_final.odb $(PAIR_FINAL)/rdc_pair.def \
    $(PAIR_SPEF)/6_final_slow.spef $(PAIR_SPEF)/6_final_fast.spef $(PAIR_SCRIPTS)/eco.tcl $(ECO_TCL) $(PAIR_GRADE_SDC)
	$(call run_stage,$(PAIR_MODES_ENV) ECO_DIR=$(PAIR_ECO),$(PAIR_SCRIPTS)/eco.tcl,$(PAIR_DIR)/logs/7_eco.log)
	@grep '^eco:' $(PAIR_DIR)/logs/7_eco.log

# ------------------------------------------------------------
# GDS
# ------------------------------------------------------------
$(PAIR_ECO)/rdc_pair.gds: $(PAIR_ECO)/rdc_pair.def $(PAIR_SCRIPTS)/gds.py
	@echo "layout: eco/$(notdir $@)"
	@$(KLAYOUT_PYTHON) $(PAIR_SCRIPTS)/gds.py $< $@ \
	  > $(PAIR_DIR)/logs/8_gds.log 2>&1 || { tail -20 $(PAIR_DIR)/logs/8_gds.log; exit 1; }

# ------------------------------------------------------------
# views of the routed partition
# ------------------------------------------------------------
# They replace the placed views of abstract.tcl under the same names, so
# the top takes them without a change. A stamp records each view, since
# the placed views' rules own the file names. They are written from the
# ECO stage's database, each corner with its own parasitics.
PAIR_ROUTED_VIEWS = $(addprefix $(PAIR_VIEWS)/routed_,lef.done slow.done typ.done fast.done)

$(PAIR_VIEWS)/routed_lef.done: $(PAIR_DIR)/7_eco.odb $(PAIR_SCRIPTS)/views.tcl $(FLOW_DIR)/common/antenna.tcl
	$(call run_stage,$(PAIR_ENV) VIEW=lef,$(PAIR_SCRIPTS)/views.tcl,$(PAIR_DIR)/logs/8_views_lef.log)
	@grep '^antenna:' $(PAIR_DIR)/logs/8_views_lef.log
	@touch $@

$(PAIR_VIEWS)/routed_%.done: $(PAIR_DIR)/7_eco.odb $(PAIR_SPEF)/7_eco_%.spef $(PAIR_SCRIPTS)/views.tcl
	$(call run_stage,$(PAIR_ENV) VIEW=lib CORNER=$*,$(PAIR_SCRIPTS)/views.tcl,$(PAIR_DIR)/logs/8_views_$*.log)
	@touch $@

# ------------------------------------------------------------
# picture
# ------------------------------------------------------------
$(PAIR_DIR)/6_final.png: $(PAIR_DIR)/6_final.odb $(PAIR_SCRIPTS)/picture.tcl $(FLOW_DIR)/common/picture.tcl
	@echo "layout: $(notdir $@)"
	@FLOW_DIR=$(FLOW_DIR) LAYOUT_DEF=$(PAIR_FINAL)/rdc_pair.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -no_splash -exit $(PAIR_SCRIPTS)/picture.tcl > $(PAIR_DIR)/logs/picture_final.log 2>&1 || \
	  { tail -20 $(PAIR_DIR)/logs/picture_final.log; exit 1; }

# ------------------------------------------------------------
# targets
# ------------------------------------------------------------
.PHONY: cts-pair grt-pair route-pair parasitics-pair eco-pair gds-pair views-pair picture-pair-final clocks-pair

cts-pair: $(PAIR_DIR)/4_cts.odb

grt-pair: $(PAIR_DIR)/5_1_grt.odb

route-pair: $(PAIR_DIR)/6_final.odb

parasitics-pair: $(PAIR_SPEFS)

eco-pair: $(PAIR_DIR)/7_eco.odb

gds-pair: $(PAIR_ECO)/rdc_pair.gds

views-pair: $(PAIR_ROUTED_VIEWS)

picture-pair-final: $(PAIR_DIR)/6_final.png

# A small picture for runs/, from the signed-off layout
runs/rdc_pair$(if $(GRADE),_$(GRADE))_routed.png: $(PAIR_ECO)/rdc_pair.def $(PAIR_SCRIPTS)/picture.tcl $(FLOW_DIR)/common/picture.tcl
	@echo "layout: $@"
	@FLOW_DIR=$(FLOW_DIR) LAYOUT_DEF=$< PICTURE=$@ PICTURE_WIDTH=175 QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -no_splash -exit $(PAIR_SCRIPTS)/picture.tcl > $(PAIR_DIR)/logs/picture_runs.log 2>&1 || \
	  { tail -20 $(PAIR_DIR)/logs/picture_runs.log; exit 1; }

.PHONY: picture-pair-runs
picture-pair-runs: runs/rdc_pair$(if $(GRADE),_$(GRADE))_routed.png

# Skew and insertion of each domain on one stage (CLOCK_STAGE)
CLOCK_STAGE ?= 6_final
clocks-pair: $(PAIR_DIR)/$(CLOCK_STAGE).odb
	@$(PAIR_MODES_ENV) CLOCK_REPORT_STAGE=$(CLOCK_STAGE) $(PNR_RUN) $(CLOCK_REPORT) > $(PAIR_DIR)/logs/clocks_$(CLOCK_STAGE).log 2>&1; \
	  status=$$?; grep -E '^clock |PASS$$|FAIL$$' $(PAIR_DIR)/logs/clocks_$(CLOCK_STAGE).log; exit $$status
