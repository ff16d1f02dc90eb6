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

# The 160 MHz grade's partition repairs setup to a margin: the stage's
# closing figure read 0.043 ns kinder than its database read afresh,
# from which the views are written (run 35), and the views' minimum
# period must stay within 6.25 ns.
PAIR_ECO_MARGIN = $(if $(GRADE),ECO_SETUP_MARGIN=0.06)

# The low-power grade's stage judges its closing figure on its own
# extraction. The older grades keep the figure of their release, so that
# their layouts are rebuilt byte for byte.
PAIR_ECO_RETIME = $(if $(filter lp,$(GRADE)),ECO_RETIME_EXTRACTED=1)

$(PAIR_DIR)/7_eco.odb $(PAIR_ECO_FILES) &: $(PAIR_DIR)/6_final.odb $(PAIR_FINAL)/rdc_pair.def \
    $(PAIR_SPEF)/6_final_slow.spef $(PAIR_SPEF)/6_final_fast.spef $(PAIR_SCRIPTS)/eco.tcl $(ECO_TCL) $(PAIR_GRADE_SDC)
	$(call run_stage,$(PAIR_MODES_ENV) $(PAIR_ECO_MARGIN) $(PAIR_ECO_RETIME) ECO_DIR=$(PAIR_ECO),$(PAIR_SCRIPTS)/eco.tcl,$(PAIR_DIR)/logs/7_eco.log)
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
# STATUS[3], a metal-only change of the 160 MHz grade
# ------------------------------------------------------------
# The change connects spare cells on the last repair stage's database
# and is the grade's last stage: nothing repairs after it. Its views are
# written like the base's, from its own database and parasitics.
PAIR_STATUS       = $(PAIR_DIR)/status
PAIR_STATUS_VIEWS = $(PAIR_DIR)/views_status
PAIR_STATUS_FILES = $(addprefix $(PAIR_STATUS)/rdc_pair,.def .v .pg.v .func.sdc .shift.sdc .capture.sdc)
STATUS_REACH     ?= 200
PAIR_STATUS_ENV   = $(PAIR_MODES_ENV) CAPTURE_SDC=constraints/rdc_pair.capture.sdc STATUS_REACH=$(STATUS_REACH)

$(PAIR_DIR)/9_status.odb $(PAIR_STATUS_FILES) $(addprefix $(PAIR_SPEF)/9_status_,slow.spef typ.spef fast.spef) &: \
    $(PAIR_DIR)/7_eco.odb $(PAIR_SPEF)/7_eco_slow.spef $(PAIR_SPEF)/7_eco_fast.spef \
    $(PAIR_SCRIPTS)/status_eco.tcl $(FLOW_DIR)/common/corners.tcl
	@[ "$(GRADE)" = s160 ] || { echo "status eco: the change is made in the 160 MHz grade alone (GRADE=s160)"; exit 1; }
	$(call run_stage,$(PAIR_STATUS_ENV) STATUS_DIR=$(PAIR_STATUS),$(PAIR_SCRIPTS)/status_eco.tcl,$(PAIR_DIR)/logs/9_status.log)
	@grep -E '^status eco: [0-9]|^status eco: (before|after)' $(PAIR_DIR)/logs/9_status.log

$(PAIR_STATUS)/rdc_pair.gds: $(PAIR_STATUS)/rdc_pair.def $(PAIR_SCRIPTS)/gds.py
	@echo "layout: status/$(notdir $@)"
	@$(KLAYOUT_PYTHON) $(PAIR_SCRIPTS)/gds.py $< $@ \
	  > $(PAIR_DIR)/logs/9_status_gds.log 2>&1 || { tail -20 $(PAIR_DIR)/logs/9_status_gds.log; exit 1; }

PAIR_STATUS_VIEW_FILES = $(addprefix $(PAIR_STATUS_VIEWS)/routed_,lef.done slow.done typ.done fast.done)
PAIR_STATUS_VIEW_ENV   = $(PAIR_ENV) VIEW_STAGE=9_status VIEW_DIR=views_status

$(PAIR_STATUS_VIEWS)/routed_lef.done: $(PAIR_DIR)/9_status.odb $(PAIR_SCRIPTS)/views.tcl $(FLOW_DIR)/common/antenna.tcl
	$(call run_stage,$(PAIR_STATUS_VIEW_ENV) VIEW=lef,$(PAIR_SCRIPTS)/views.tcl,$(PAIR_DIR)/logs/9_views_lef.log)
	@touch $@

$(PAIR_STATUS_VIEWS)/routed_%.done: $(PAIR_DIR)/9_status.odb $(PAIR_SPEF)/9_status_%.spef $(PAIR_SCRIPTS)/views.tcl
	$(call run_stage,$(PAIR_STATUS_VIEW_ENV) VIEW=lib CORNER=$*,$(PAIR_SCRIPTS)/views.tcl,$(PAIR_DIR)/logs/9_views_$*.log)
	@touch $@

.PHONY: status-pair status-views-pair status-eco-bad status-eco-fanout-bad

status-pair: $(PAIR_DIR)/9_status.odb $(PAIR_STATUS)/rdc_pair.gds

status-views-pair: $(PAIR_STATUS_VIEW_FILES)

# The bad input: the same stage, in a copy of the folder, with no spare
# cell within 10 um of the reply register. It must stop and say so.
status-eco-bad: $(PAIR_DIR)/7_eco.odb
	@rm -rf $(PAIR_DIR)_status_bad && mkdir -p $(PAIR_DIR)_status_bad/parasitics $(PAIR_DIR)_status_bad/logs
	@cp $(PAIR_DIR)/7_eco.odb $(PAIR_DIR)_status_bad/
	@cp $(PAIR_SPEF)/7_eco_slow.spef $(PAIR_SPEF)/7_eco_fast.spef $(PAIR_DIR)_status_bad/parasitics/
	@if $(PAIR_STATUS_ENV) STATUS_REACH=10 LAYOUT_DIR=$(PAIR_DIR)_status_bad STATUS_DIR=$(PAIR_DIR)_status_bad/status \
	    $(PNR_RUN) $(PAIR_SCRIPTS)/status_eco.tcl > $(PAIR_DIR)_status_bad/logs/9_status.log 2>&1; then \
	  echo "status-eco-bad: FAIL  the change was made without spare cells in reach"; exit 1; \
	fi
	@grep -m1 'status eco: no spare' $(PAIR_DIR)_status_bad/logs/9_status.log || \
	  { tail -5 $(PAIR_DIR)_status_bad/logs/9_status.log; echo "status-eco-bad: FAIL  the stage stopped for another reason"; exit 1; }
	@echo "status-eco-bad: PASS  the change stops where no spare cell is in reach"

# Bad inputs of the fanout rule: the same stage with a limit of 1 finds
# no inverted copy of addr[5] with room, and with a limit of 2 leaves
# nets over it. Each must stop and say so.
status-eco-fanout-bad: $(PAIR_DIR)/7_eco.odb
	@for case in "1 no inverted copy" "2 after the change, over the limit"; do \
	  limit=$${case%% *}; message=$${case#* }; dir=$(PAIR_DIR)_status_fanout_bad_$$limit; \
	  rm -rf $$dir && mkdir -p $$dir/parasitics $$dir/logs; \
	  cp $(PAIR_DIR)/7_eco.odb $$dir/; \
	  cp $(PAIR_SPEF)/7_eco_slow.spef $(PAIR_SPEF)/7_eco_fast.spef $$dir/parasitics/; \
	  if $(PAIR_STATUS_ENV) STATUS_FANOUT_LIMIT=$$limit LAYOUT_DIR=$$dir STATUS_DIR=$$dir/status \
	      $(PNR_RUN) $(PAIR_SCRIPTS)/status_eco.tcl > $$dir/logs/9_status.log 2>&1; then \
	    echo "status-eco-fanout-bad: FAIL  the change was made with a fanout limit of $$limit"; exit 1; \
	  fi; \
	  grep -m1 "status eco: .*$$message" $$dir/logs/9_status.log || \
	    { tail -5 $$dir/logs/9_status.log; echo "status-eco-fanout-bad: FAIL  the stage stopped for another reason"; exit 1; }; \
	done
	@echo "status-eco-fanout-bad: PASS  the change stops where a net it reads has no room under the fanout limit"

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

# The spare groups marked red and the cells that STATUS[3] uses blue,
# on the change's layout (made by flow/common/spare_map.py)
KIT_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref

runs/rdc_pair_s160_spares.png: $(PAIR_STATUS)/rdc_pair.def $(FLOW_DIR)/common/spare_map.py
	@python3 $(FLOW_DIR)/common/spare_map.py --def $< --lef $(KIT_LEF_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  --width 240 --out $@

.PHONY: picture-pair-runs
picture-pair-runs: runs/rdc_pair$(if $(GRADE),_$(GRADE))_routed.png

# Skew and insertion of each domain on one stage (CLOCK_STAGE)
CLOCK_STAGE ?= 6_final
clocks-pair: $(PAIR_DIR)/$(CLOCK_STAGE).odb
	@$(PAIR_MODES_ENV) CLOCK_REPORT_STAGE=$(CLOCK_STAGE) $(PNR_RUN) $(CLOCK_REPORT) > $(PAIR_DIR)/logs/clocks_$(CLOCK_STAGE).log 2>&1; \
	  status=$$?; grep -E '^clock |PASS$$|FAIL$$' $(PAIR_DIR)/logs/clocks_$(CLOCK_STAGE).log; exit $$status
