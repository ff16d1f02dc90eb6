# ------------------------------------------------------------
# capture.mk   release 1.1: capture-mode hold ECO on the 1.0 layouts
# ------------------------------------------------------------
# Each level's released ECO database (7_eco) is the start. The stage
# 8_capture adds delay cells where scan capture misses hold, routes
# only the touched nets, fills, and writes its files under capture/.
# The partition's new GDS, LEF and views feed the top's stage, whose
# own start database is unchanged. The stages of release 1.0 are not
# touched, so that make still rebuilds them as released.

PAIR_CAPTURE       = $(PAIR_DIR)/capture
PAIR_CAPTURE_VIEWS = $(PAIR_DIR)/views_capture
PAIR_CAPTURE_SDC  ?= constraints/rdc_pair.capture.sdc
TOP_CAPTURE        = $(TOP_DIR)/capture
TOP_CAPTURE_VIEWS  = $(TOP_DIR)/views_capture
TOP_CAPTURE_SDC   ?= constraints/holbeach_rdc.capture.sdc
CAPTURE_TCL        = $(addprefix $(FLOW_DIR)/common/,capture_eco.tcl corners.tcl setup.tcl)
CAPTURE_VIEWS_TCL  = $(FLOW_DIR)/common/capture_views.tcl

# Hold kept in hand in capture mode beyond the allowance, for the
# difference between the flow's extraction and sign-off's
CAPTURE_HOLD_MARGIN ?= 0.04

PAIR_CAPTURE_FILES = $(addprefix $(PAIR_CAPTURE)/rdc_pair,.def .v .pg.v .func.sdc .shift.sdc .capture.sdc) \
                     $(addprefix $(PAIR_DIR)/parasitics/8_capture_,slow.spef typ.spef fast.spef)
TOP_CAPTURE_FILES  = $(addprefix $(TOP_CAPTURE)/holbeach_rdc,.def .v .pg.v .func.sdc .shift.sdc .capture.sdc) \
                     $(addprefix $(TOP_DIR)/parasitics/8_capture_,slow.spef typ.spef fast.spef)

PAIR_CAPTURE_ENV = $(PAIR_ENV) SHIFT_SDC=$(PAIR_SHIFT_SDC) CAPTURE_SDC=$(PAIR_CAPTURE_SDC) \
                   CAPTURE_HOLD_MARGIN=$(CAPTURE_HOLD_MARGIN)
TOP_CAPTURE_ENV  = FLOW_DIR=$(FLOW_DIR) DESIGN=holbeach_rdc LAYOUT_DIR=$(TOP_DIR) \
                   NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) ROUTING_LAYERS=$(TOP_LAYERS) \
                   SHIFT_SDC=constraints/holbeach_rdc.shift.sdc CAPTURE_SDC=$(TOP_CAPTURE_SDC) \
                   CAPTURE_HOLD_MARGIN=$(CAPTURE_HOLD_MARGIN) \
                   BLOCK_LEFS=$(PAIR_CAPTURE_VIEWS)/rdc_pair.lef \
                   BLOCK_LIBS_SLOW=$(PAIR_CAPTURE_VIEWS)/rdc_pair_slow.lib \
                   BLOCK_LIBS_TYP=$(PAIR_CAPTURE_VIEWS)/rdc_pair_typ.lib \
                   BLOCK_LIBS_FAST=$(PAIR_CAPTURE_VIEWS)/rdc_pair_fast.lib

# ------------------------------------------------------------
# rdc_pair
# ------------------------------------------------------------
$(PAIR_DIR)/8_capture.odb $(PAIR_CAPTURE_FILES) &: $(PAIR_DIR)/7_eco.odb \
    $(PAIR_DIR)/parasitics/7_eco_slow.spef $(PAIR_DIR)/parasitics/7_eco_fast.spef \
    $(PAIR_SCRIPTS)/capture_eco.tcl $(CAPTURE_TCL) $(PAIR_SDC) $(PAIR_SHIFT_SDC) $(PAIR_CAPTURE_SDC)
	$(call run_stage,$(PAIR_CAPTURE_ENV) ECO_DIR=$(PAIR_CAPTURE),$(PAIR_SCRIPTS)/capture_eco.tcl,$(PAIR_DIR)/logs/8_capture.log)
	@grep '^capture eco:' $(PAIR_DIR)/logs/8_capture.log

$(PAIR_CAPTURE)/rdc_pair.gds: $(PAIR_CAPTURE)/rdc_pair.def $(PAIR_SCRIPTS)/gds.py
	@echo "layout: capture/$(notdir $@)"
	@$(KLAYOUT_PYTHON) $(PAIR_SCRIPTS)/gds.py $< $@ \
	  > $(PAIR_DIR)/logs/9_capture_gds.log 2>&1 || { tail -20 $(PAIR_DIR)/logs/9_capture_gds.log; exit 1; }

# The views of the changed partition, each corner in a session of its
# own, as for release 1.0
PAIR_CAPTURE_VIEW_FILES = $(PAIR_CAPTURE_VIEWS)/rdc_pair.lef \
                          $(addprefix $(PAIR_CAPTURE_VIEWS)/rdc_pair_,slow.lib typ.lib fast.lib)

$(PAIR_CAPTURE_VIEWS)/rdc_pair.lef: $(PAIR_DIR)/8_capture.odb $(CAPTURE_VIEWS_TCL) \
    $(FLOW_DIR)/common/antenna.tcl
	$(call run_stage,$(PAIR_ENV) VIEW=lef,$(CAPTURE_VIEWS_TCL),$(PAIR_DIR)/logs/9_capture_views_lef.log)
	@grep '^antenna:' $(PAIR_DIR)/logs/9_capture_views_lef.log

$(PAIR_CAPTURE_VIEWS)/rdc_pair_%.lib: $(PAIR_DIR)/8_capture.odb $(PAIR_DIR)/parasitics/8_capture_%.spef \
    $(CAPTURE_VIEWS_TCL)
	$(call run_stage,$(PAIR_ENV) VIEW=lib CORNER=$*,$(CAPTURE_VIEWS_TCL),$(PAIR_DIR)/logs/9_capture_views_$*.log)

# ------------------------------------------------------------
# holbeach_rdc
# ------------------------------------------------------------
$(TOP_DIR)/8_capture.odb $(TOP_CAPTURE_FILES) &: $(TOP_DIR)/7_eco.odb \
    $(TOP_DIR)/parasitics/7_eco_slow.spef $(TOP_DIR)/parasitics/7_eco_fast.spef \
    $(TOP_SCRIPTS)/capture_eco.tcl $(CAPTURE_TCL) $(TOP_SDC) constraints/holbeach_rdc.shift.sdc $(TOP_CAPTURE_SDC) \
    $(PAIR_CAPTURE_VIEW_FILES)
	$(call run_stage,$(TOP_CAPTURE_ENV) ECO_DIR=$(TOP_CAPTURE),$(TOP_SCRIPTS)/capture_eco.tcl,$(TOP_DIR)/logs/8_capture.log)
	@grep '^capture eco:' $(TOP_DIR)/logs/8_capture.log

$(TOP_CAPTURE)/holbeach_rdc.gds: $(TOP_CAPTURE)/holbeach_rdc.def $(PAIR_CAPTURE)/rdc_pair.gds \
    $(PAIR_CAPTURE_VIEWS)/rdc_pair.lef $(TOP_SCRIPTS)/gds.py
	@echo "layout: capture/$(notdir $@)"
	@$(PYTHON_EXE) $(TOP_SCRIPTS)/gds.py --def $< --out $@ \
	  --lef $(PAIR_CAPTURE_VIEWS)/rdc_pair.lef --gds $(PAIR_CAPTURE)/rdc_pair.gds \
	  > $(TOP_DIR)/logs/9_capture_gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/9_capture_gds.log; exit 1; }

# The top's views, each corner with the partitions' view of that corner
TOP_CAPTURE_VIEW_FILES = $(TOP_CAPTURE_VIEWS)/holbeach_rdc.lef \
                         $(addprefix $(TOP_CAPTURE_VIEWS)/holbeach_rdc_,slow.lib typ.lib fast.lib)

$(TOP_CAPTURE_VIEWS)/holbeach_rdc.lef: $(TOP_DIR)/8_capture.odb $(CAPTURE_VIEWS_TCL) \
    $(FLOW_DIR)/common/antenna.tcl $(PAIR_CAPTURE_VIEWS)/rdc_pair.lef
	$(call run_stage,$(TOP_CAPTURE_ENV) VIEW=lef,$(CAPTURE_VIEWS_TCL),$(TOP_DIR)/logs/9_capture_views_lef.log)
	@grep '^antenna:' $(TOP_DIR)/logs/9_capture_views_lef.log

$(TOP_CAPTURE_VIEWS)/holbeach_rdc_%.lib: $(TOP_DIR)/8_capture.odb $(TOP_DIR)/parasitics/8_capture_%.spef \
    $(CAPTURE_VIEWS_TCL) $(PAIR_CAPTURE_VIEWS)/rdc_pair_%.lib
	$(call run_stage,$(TOP_CAPTURE_ENV) VIEW=lib CORNER=$*,$(CAPTURE_VIEWS_TCL),$(TOP_DIR)/logs/9_capture_views_$*.log)

# ------------------------------------------------------------
# targets
# ------------------------------------------------------------
.PHONY: capture-pair capture-top capture-eco

capture-pair: $(PAIR_DIR)/8_capture.odb $(PAIR_CAPTURE)/rdc_pair.gds $(PAIR_CAPTURE_VIEW_FILES)

capture-top: $(TOP_DIR)/8_capture.odb $(TOP_CAPTURE)/holbeach_rdc.gds $(TOP_CAPTURE_VIEW_FILES)

capture-eco: capture-pair capture-top

# ------------------------------------------------------------
# pictures of the added cells, for runs/
# ------------------------------------------------------------
CAPTURE_MAP   = $(FLOW_DIR)/common/capture_map.py $(FLOW_DIR)/common/congestion_map.py
KIT_CELL_LEF  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
KIT_SRAM_LEF  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

runs/rdc_pair_capture_cells.png: $(PAIR_CAPTURE)/rdc_pair.def $(PAIR_DIR)/reports/8_capture_cells.txt $(CAPTURE_MAP)
	@python3 $(FLOW_DIR)/common/capture_map.py --def $< --cells $(PAIR_DIR)/reports/8_capture_cells.txt \
	  --lef $(KIT_CELL_LEF) --width 200 --out $@

runs/holbeach_rdc_capture_cells.png: $(TOP_CAPTURE)/holbeach_rdc.def $(TOP_DIR)/reports/8_capture_cells.txt $(CAPTURE_MAP) \
    $(PAIR_CAPTURE_VIEWS)/rdc_pair.lef
	@python3 $(FLOW_DIR)/common/capture_map.py --def $< --cells $(TOP_DIR)/reports/8_capture_cells.txt \
	  --lef $(KIT_CELL_LEF) --lef $(KIT_SRAM_LEF) --lef $(PAIR_CAPTURE_VIEWS)/rdc_pair.lef --width 480 --out $@

.PHONY: picture-capture
picture-capture: runs/rdc_pair_capture_cells.png runs/holbeach_rdc_capture_cells.png
