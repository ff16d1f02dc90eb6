# ------------------------------------------------------------
# backend.mk   holbeach_rdc clock tree, routing, ECO, GDS, views
# ------------------------------------------------------------

PYTHON_EXE ?= python3
TOP_FINAL   = $(TOP_DIR)/final
TOP_ECO     = $(TOP_DIR)/eco
TOP_SPEF    = $(TOP_DIR)/parasitics
TOP_VIEWS   = $(TOP_DIR)/views
TOP_SHIFT   = SHIFT_SDC_FILE=constraints/holbeach_rdc.shift.sdc $(TOP_GRADE_ENV)
PAIR_GDS    = $(wildcard $(PAIR_DIR)/eco/rdc_pair.gds)

# ------------------------------------------------------------
# stages
# ------------------------------------------------------------
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_place.odb $(PAIR_VIEWS)/rdc_pair_fast.lib $(TOP_SCRIPTS)/cts.tcl \
                      constraints/holbeach_rdc.shift.sdc $(TOP_GRADE_SDC)
	$(call run_stage,$(TOP_ENV) $(TOP_SHIFT),$(TOP_SCRIPTS)/cts.tcl,$(TOP_DIR)/logs/4_cts.log)

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/4_cts.odb $(TOP_SCRIPTS)/route.tcl
	$(call run_stage,$(TOP_ENV) $(TOP_SHIFT) ROUTE_STEP=global,$(TOP_SCRIPTS)/route.tcl,$(TOP_DIR)/logs/5_1_grt.log)

$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/5_1_grt.odb $(TOP_SCRIPTS)/route.tcl
	$(call run_stage,$(TOP_ENV) ROUTE_STEP=detail,$(TOP_SCRIPTS)/route.tcl,$(TOP_DIR)/logs/5_2_route.log)

$(TOP_DIR)/6_final.odb $(TOP_FINAL)/holbeach_rdc.def &: $(TOP_DIR)/5_2_route.odb $(TOP_SCRIPTS)/finish.tcl
	$(call run_stage,$(TOP_ENV),$(TOP_SCRIPTS)/finish.tcl,$(TOP_DIR)/logs/6_final.log)

# Each stage's parasitics at the slow (max RC), typical and fast (min RC)
# corners
TOP_SPEFS = $(foreach stage,6_final 7_eco,$(foreach corner,slow typ fast,$(TOP_SPEF)/$(stage)_$(corner).spef))

$(TOP_SPEF)/%_slow.spef $(TOP_SPEF)/%_typ.spef $(TOP_SPEF)/%_fast.spef: $(TOP_DIR)/%.odb $(PARASITICS_TCL)
	$(call run_stage,$(TOP_ENV) STAGE=$*,$(FLOW_DIR)/common/parasitics.tcl,$(TOP_DIR)/logs/$*_parasitics.log)

# ------------------------------------------------------------
# ECO
# ------------------------------------------------------------
# Late setup and hold violations are repaired on the routed database.
# Where there are none, the stage writes the final layout unchanged.
TOP_ECO_FILES = $(addprefix $(TOP_ECO)/holbeach_rdc,.def .v .pg.v .func.sdc .shift.sdc $(if $(GRADE),.capture.sdc))

# The low-power grade's stage judges its closing figure on its own
# extraction, as the partition's does. It also repairs hold to 0.12 ns:
# its partitions' deeper trees put the flat port reference, the mean
# arrival over all registers, up to 0.24 ns after the top's own at the
# fast corner, so that the write-data bus outputs, whose registers are
# the top's earliest, held 0.078 ns less in flat shift timing than the
# stage's reference showed (run 43).
TOP_ECO_RETIME = $(if $(filter lp,$(GRADE)),ECO_RETIME_EXTRACTED=1 ECO_HOLD_MARGIN=0.12 ECO_REPAIR_SLEW=1)
# The 160 MHz top repairs hold to 0.12 ns as well: the sign-off command
# times the typical corner too, where the sample inputs of u_pair0 held
# -0.035 ns in shift mode on a layout that the stage passed at +0.100 ns
# (run 44).
TOP_ECO_RETIME += $(if $(filter s160,$(GRADE)),ECO_HOLD_MARGIN=0.12 ECO_REPAIR_SLEW=1)

$(TOP_DIR)/7_eco.odb $(TOP_ECO_FILES) &: $(TOP_DIR)/6_final.odb $(TOP_FINAL)/holbeach_rdc.def \
    $(TOP_SPEF)/6_final_slow.spef $(TOP_SPEF)/6_final_fast.spef $(TOP_SCRIPTS)/eco.tcl $(ECO_TCL) \
    constraints/holbeach_rdc.shift.sdc $(TOP_GRADE_SDC)
	$(call run_stage,$(TOP_ENV) SHIFT_SDC=constraints/holbeach_rdc.shift.sdc $(TOP_GRADE_ENV) $(TOP_ECO_RETIME) ECO_DIR=$(TOP_ECO),$(TOP_SCRIPTS)/eco.tcl,$(TOP_DIR)/logs/7_eco.log)
	@grep '^eco:' $(TOP_DIR)/logs/7_eco.log

# ------------------------------------------------------------
# GDS and picture
# ------------------------------------------------------------
# The partition's GDS joins the merge once its layout has written one;
# until then the partition is an empty cell. It is no prerequisite, so
# that this rule never starts the partition's own stages.
$(TOP_ECO)/holbeach_rdc.gds: $(TOP_ECO)/holbeach_rdc.def $(TOP_SCRIPTS)/gds.py
	@echo "layout: eco/$(notdir $@)"
	@$(PYTHON_EXE) $(TOP_SCRIPTS)/gds.py --def $< --out $@ \
	  --lef $(PAIR_VIEWS)/rdc_pair.lef $(addprefix --gds ,$(PAIR_GDS)) \
	  > $(TOP_DIR)/logs/8_gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/8_gds.log; exit 1; }

# The 160 MHz grade's STATUS[3] change lies inside the partition: the
# top's layout after it is its base DEF, copied, merged again with the
# changed partition's GDS.
TOP_STATUS = $(TOP_DIR)/status

$(TOP_STATUS)/holbeach_rdc.def: $(TOP_ECO)/holbeach_rdc.def
	@mkdir -p $(TOP_STATUS)
	@cp $< $@ && cmp -s $< $@

$(TOP_STATUS)/holbeach_rdc.gds: $(TOP_STATUS)/holbeach_rdc.def $(PAIR_DIR)/status/rdc_pair.gds \
    $(PAIR_DIR)/views_status/routed_lef.done $(TOP_SCRIPTS)/gds.py
	@echo "layout: status/$(notdir $@)"
	@mkdir -p $(TOP_STATUS)
	@$(PYTHON_EXE) $(TOP_SCRIPTS)/gds.py --def $< --out $@ \
	  --lef $(PAIR_DIR)/views_status/rdc_pair.lef --gds $(PAIR_DIR)/status/rdc_pair.gds \
	  > $(TOP_DIR)/logs/9_status_gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/9_status_gds.log; exit 1; }

# The top's views over the changed partition's views, from the same
# database and parasitics
TOP_STATUS_VIEWS = $(TOP_DIR)/views_status
PAIR_STATUS_VIEW = $(PAIR_DIR)/views_status
TOP_STATUS_ENV   = $(TOP_ENV) VIEW_DIR=views_status BLOCK_LEFS=$(PAIR_STATUS_VIEW)/rdc_pair.lef \
                   BLOCK_LIBS_SLOW=$(PAIR_STATUS_VIEW)/rdc_pair_slow.lib BLOCK_LIBS_TYP=$(PAIR_STATUS_VIEW)/rdc_pair_typ.lib \
                   BLOCK_LIBS_FAST=$(PAIR_STATUS_VIEW)/rdc_pair_fast.lib

$(TOP_STATUS_VIEWS)/holbeach_rdc.lef: $(TOP_DIR)/7_eco.odb $(PAIR_STATUS_VIEW)/routed_lef.done $(TOP_SCRIPTS)/views.tcl
	$(call run_stage,$(TOP_STATUS_ENV) VIEW=lef,$(TOP_SCRIPTS)/views.tcl,$(TOP_DIR)/logs/9_status_views_lef.log)

$(TOP_STATUS_VIEWS)/holbeach_rdc_%.lib: $(TOP_DIR)/7_eco.odb $(TOP_SPEF)/7_eco_%.spef $(PAIR_STATUS_VIEW)/routed_%.done \
    $(TOP_SCRIPTS)/views.tcl
	$(call run_stage,$(TOP_STATUS_ENV) VIEW=lib CORNER=$*,$(TOP_SCRIPTS)/views.tcl,$(TOP_DIR)/logs/9_status_views_$*.log)

TOP_STATUS_VIEW_FILES = $(addprefix $(TOP_STATUS_VIEWS)/holbeach_rdc,.lef _slow.lib _typ.lib _fast.lib)

runs/holbeach_rdc_s160_spares.png: $(TOP_STATUS)/holbeach_rdc.def $(PAIR_DIR)/views_status/routed_lef.done \
    $(FLOW_DIR)/common/spare_map.py
	@python3 $(FLOW_DIR)/common/spare_map.py --def $< --width 640 --out $@ \
	  $(addprefix --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/,sg13g2_stdcell/lef/sg13g2_stdcell.lef sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef) \
	  --lef $(PAIR_DIR)/views_status/rdc_pair.lef

.PHONY: status-gds-top status-views-top
status-gds-top: $(TOP_STATUS)/holbeach_rdc.gds

status-views-top: $(TOP_STATUS_VIEW_FILES)

$(TOP_DIR)/6_final.png: $(TOP_FINAL)/holbeach_rdc.def $(TOP_SCRIPTS)/picture.tcl $(FLOW_DIR)/common/picture.tcl
	@echo "layout: $(notdir $@)"
	@FLOW_DIR=$(FLOW_DIR) LAYOUT_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  BLOCK_LEFS=$(PAIR_VIEWS)/rdc_pair.lef \
	  $(VIEWER) -no_splash -exit $(TOP_SCRIPTS)/picture.tcl > $(TOP_DIR)/logs/picture_final.log 2>&1 || \
	  { tail -20 $(TOP_DIR)/logs/picture_final.log; exit 1; }

# The README's picture, small, from the signed-off layout
runs/holbeach_rdc$(if $(GRADE),_$(GRADE))_routed.png: $(TOP_ECO)/holbeach_rdc.def $(TOP_SCRIPTS)/picture.tcl $(FLOW_DIR)/common/picture.tcl
	@echo "layout: $@"
	@FLOW_DIR=$(FLOW_DIR) LAYOUT_DEF=$< PICTURE=$@ PICTURE_WIDTH=480 QT_QPA_PLATFORM=offscreen \
	  BLOCK_LEFS=$(PAIR_VIEWS)/rdc_pair.lef \
	  $(VIEWER) -no_splash -exit $(TOP_SCRIPTS)/picture.tcl > $(TOP_DIR)/logs/picture_readme.log 2>&1 || \
	  { tail -20 $(TOP_DIR)/logs/picture_readme.log; exit 1; }

# Overflow of the last global route over the floorplan
CONGESTION_LEFS = $(PAIR_VIEWS)/rdc_pair.lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

$(TOP_DIR)/5_1_grt_congestion.png: $(TOP_DIR)/5_1_grt.odb $(FLOW_DIR)/common/congestion_map.py
	@echo "layout: $(notdir $@)"
	@python3 $(FLOW_DIR)/common/congestion_map.py --def $(TOP_DIR)/5_1_grt.def \
	  --report $(TOP_DIR)/reports/5_1_grt_congestion.rpt $(addprefix --lef ,$(CONGESTION_LEFS)) --out $@

# ------------------------------------------------------------
# views of the routed top
# ------------------------------------------------------------
# Each corner's view takes the partitions' view of the same corner.
$(TOP_VIEWS)/holbeach_rdc.lef: $(TOP_DIR)/7_eco.odb $(TOP_SCRIPTS)/views.tcl $(FLOW_DIR)/common/antenna.tcl
	$(call run_stage,$(TOP_ENV) VIEW=lef,$(TOP_SCRIPTS)/views.tcl,$(TOP_DIR)/logs/8_views_lef.log)
	@grep '^antenna:' $(TOP_DIR)/logs/8_views_lef.log

$(TOP_VIEWS)/holbeach_rdc_%.lib: $(TOP_DIR)/7_eco.odb $(TOP_SPEF)/7_eco_%.spef $(TOP_SCRIPTS)/views.tcl \
    $(PAIR_VIEWS)/routed_%.done
	$(call run_stage,$(TOP_ENV) VIEW=lib CORNER=$*,$(TOP_SCRIPTS)/views.tcl,$(TOP_DIR)/logs/8_views_$*.log)

TOP_ROUTED_VIEWS = $(TOP_VIEWS)/holbeach_rdc.lef $(addprefix $(TOP_VIEWS)/holbeach_rdc_,slow.lib typ.lib fast.lib)

# ------------------------------------------------------------
# targets
# ------------------------------------------------------------
.PHONY: cts-top route-top parasitics-top eco-top gds-top views-top picture-top-final congestion-top

congestion-top: $(TOP_DIR)/5_1_grt_congestion.png

picture-readme: runs/holbeach_rdc$(if $(GRADE),_$(GRADE))_routed.png

cts-top: $(TOP_DIR)/4_cts.odb

route-top: $(TOP_FINAL)/holbeach_rdc.def

parasitics-top: $(TOP_SPEFS)

eco-top: $(TOP_DIR)/7_eco.odb

gds-top: $(TOP_ECO)/holbeach_rdc.gds

views-top: $(TOP_ROUTED_VIEWS)

picture-top-final: $(TOP_DIR)/6_final.png
