# ------------------------------------------------------------
# backend.mk   holbeach_rdc clock tree, routing and GDS
# ------------------------------------------------------------

PYTHON_EXE ?= python3
TOP_FINAL   = $(TOP_DIR)/final
TOP_SHIFT   = SHIFT_SDC_FILE=constraints/holbeach_rdc.shift.sdc
PAIR_GDS    = $(wildcard $(PAIR_DIR)/final/rdc_pair.gds)

# ------------------------------------------------------------
# stages
# ------------------------------------------------------------
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_place.odb $(PAIR_VIEWS)/rdc_pair_fast.lib $(TOP_SCRIPTS)/cts.tcl \
                      constraints/holbeach_rdc.shift.sdc
	$(call run_stage,$(TOP_ENV) $(TOP_SHIFT),$(TOP_SCRIPTS)/cts.tcl,$(TOP_DIR)/logs/4_cts.log)

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/4_cts.odb $(TOP_SCRIPTS)/route.tcl
	$(call run_stage,$(TOP_ENV) $(TOP_SHIFT) ROUTE_STEP=global,$(TOP_SCRIPTS)/route.tcl,$(TOP_DIR)/logs/5_1_grt.log)

$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/5_1_grt.odb $(TOP_SCRIPTS)/route.tcl
	$(call run_stage,$(TOP_ENV) ROUTE_STEP=detail,$(TOP_SCRIPTS)/route.tcl,$(TOP_DIR)/logs/5_2_route.log)

$(TOP_DIR)/6_final.odb $(TOP_FINAL)/holbeach_rdc.def &: $(TOP_DIR)/5_2_route.odb $(TOP_SCRIPTS)/finish.tcl
	$(call run_stage,$(TOP_ENV),$(TOP_SCRIPTS)/finish.tcl,$(TOP_DIR)/logs/6_final.log)

# ------------------------------------------------------------
# GDS and picture
# ------------------------------------------------------------
# The partition's GDS joins the merge once its layout has written one;
# until then the partition is an empty cell. It is no prerequisite, so
# that this rule never starts the partition's own stages.
$(TOP_FINAL)/holbeach_rdc.gds: $(TOP_FINAL)/holbeach_rdc.def $(TOP_SCRIPTS)/gds.py
	@echo "layout: $(notdir $@)"
	@$(PYTHON_EXE) $(TOP_SCRIPTS)/gds.py --def $< --out $@ \
	  --lef $(PAIR_VIEWS)/rdc_pair.lef $(addprefix --gds ,$(PAIR_GDS)) \
	  > $(TOP_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/6_gds.log; exit 1; }

$(TOP_DIR)/6_final.png: $(TOP_FINAL)/holbeach_rdc.def $(TOP_SCRIPTS)/picture.tcl $(FLOW_DIR)/common/picture.tcl
	@echo "layout: $(notdir $@)"
	@FLOW_DIR=$(FLOW_DIR) LAYOUT_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  BLOCK_LEFS=$(PAIR_VIEWS)/rdc_pair.lef \
	  $(VIEWER) -no_splash -exit $(TOP_SCRIPTS)/picture.tcl > $(TOP_DIR)/logs/picture_final.log 2>&1 || \
	  { tail -20 $(TOP_DIR)/logs/picture_final.log; exit 1; }

# Overflow of the last global route over the floorplan
CONGESTION_LEFS = $(PAIR_VIEWS)/rdc_pair.lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

$(TOP_DIR)/5_1_grt_congestion.png: $(TOP_DIR)/5_1_grt.odb $(FLOW_DIR)/common/congestion_map.py
	@echo "layout: $(notdir $@)"
	@python3 $(FLOW_DIR)/common/congestion_map.py --def $(TOP_DIR)/5_1_grt.def \
	  --report $(TOP_DIR)/reports/5_1_grt_congestion.rpt $(addprefix --lef ,$(CONGESTION_LEFS)) --out $@

# ------------------------------------------------------------
# targets
# ------------------------------------------------------------
.PHONY: cts-top route-top gds-top picture-top-final congestion-top

congestion-top: $(TOP_DIR)/5_1_grt_congestion.png

cts-top: $(TOP_DIR)/4_cts.odb

route-top: $(TOP_FINAL)/holbeach_rdc.def

gds-top: $(TOP_FINAL)/holbeach_rdc.gds

picture-top-final: $(TOP_DIR)/6_final.png
