# ------------------------------------------------------------
# handoff.mk   hand-off views of rdc_pair and holbeach_rdc
# ------------------------------------------------------------

HANDOFF_DIR ?= $(GRADE_DIR)/handoff

# ------------------------------------------------------------
# contents
# ------------------------------------------------------------
# One entry a file: source, name in the hand-off folder, corner or
# mode, and the stage whose log (logs/STAGE.log) tells how it was made.
# The files are those of the current release (FINAL_*, set in the
# Makefile): release 1.1's capture ECO, its views and its constraints
# of the three modes.
define handoff_entries
$(2)/capture/$(1).gds:$(1).gds:-:9_capture_gds \
$(2)/views_capture/$(1).lef:$(1).lef:-:9_capture_views_lef \
$(2)/views_capture/$(1)_slow.lib:$(1)_slow.lib:slow:9_capture_views_slow \
$(2)/views_capture/$(1)_typ.lib:$(1)_typ.lib:typ:9_capture_views_typ \
$(2)/views_capture/$(1)_fast.lib:$(1)_fast.lib:fast:9_capture_views_fast \
$(2)/capture/$(1).v:$(1).v:-:8_capture \
$(2)/capture/$(1).pg.v:$(1).pg.v:-:8_capture \
$(2)/parasitics/8_capture_slow.spef:$(1)_slow_rcmax.spef:slow/rcmax:8_capture \
$(2)/parasitics/8_capture_fast.spef:$(1)_fast_rcmin.spef:fast/rcmin:8_capture \
$(2)/capture/$(1).func.sdc:$(1).func.sdc:func:8_capture \
$(2)/capture/$(1).shift.sdc:$(1).shift.sdc:shift:8_capture \
$(2)/capture/$(1).capture.sdc:$(1).capture.sdc:capture:8_capture
endef

# The 160 MHz grade's files are those of the STATUS[3] change: the
# partition's change stage (9_status) with its views, and the top's last
# repair stage (7_eco) with the changed partition merged into its GDS and
# its views written over the changed partition's.
define grade_status_pair_entries
$(2)/status/$(1).gds:$(1).gds:-:9_status_gds \
$(2)/views_status/$(1).lef:$(1).lef:-:9_views_lef \
$(2)/views_status/$(1)_slow.lib:$(1)_slow.lib:slow:9_views_slow \
$(2)/views_status/$(1)_typ.lib:$(1)_typ.lib:typ:9_views_typ \
$(2)/views_status/$(1)_fast.lib:$(1)_fast.lib:fast:9_views_fast \
$(2)/status/$(1).v:$(1).v:-:9_status \
$(2)/status/$(1).pg.v:$(1).pg.v:-:9_status \
$(2)/parasitics/9_status_slow.spef:$(1)_slow_rcmax.spef:slow/rcmax:9_status \
$(2)/parasitics/9_status_fast.spef:$(1)_fast_rcmin.spef:fast/rcmin:9_status \
$(2)/status/$(1).func.sdc:$(1).func.sdc:func:9_status \
$(2)/status/$(1).shift.sdc:$(1).shift.sdc:shift:9_status \
$(2)/status/$(1).capture.sdc:$(1).capture.sdc:capture:9_status
endef

define grade_status_top_entries
$(2)/status/$(1).gds:$(1).gds:-:9_status_gds \
$(2)/views_status/$(1).lef:$(1).lef:-:9_status_views_lef \
$(2)/views_status/$(1)_slow.lib:$(1)_slow.lib:slow:9_status_views_slow \
$(2)/views_status/$(1)_typ.lib:$(1)_typ.lib:typ:9_status_views_typ \
$(2)/views_status/$(1)_fast.lib:$(1)_fast.lib:fast:9_status_views_fast \
$(2)/eco/$(1).v:$(1).v:-:7_eco \
$(2)/eco/$(1).pg.v:$(1).pg.v:-:7_eco \
$(2)/parasitics/7_eco_slow.spef:$(1)_slow_rcmax.spef:slow/rcmax:7_eco_parasitics \
$(2)/parasitics/7_eco_fast.spef:$(1)_fast_rcmin.spef:fast/rcmin:7_eco_parasitics \
$(2)/eco/$(1).func.sdc:$(1).func.sdc:func:7_eco \
$(2)/eco/$(1).shift.sdc:$(1).shift.sdc:shift:7_eco \
$(2)/eco/$(1).capture.sdc:$(1).capture.sdc:capture:7_eco
endef

# The low-power grade's files are those of each level's last repair
# stage (7_eco) with its GDS and the views written from it.
define grade_base_entries
$(2)/eco/$(1).gds:$(1).gds:-:8_gds \
$(2)/views/$(1).lef:$(1).lef:-:8_views_lef \
$(2)/views/$(1)_slow.lib:$(1)_slow.lib:slow:8_views_slow \
$(2)/views/$(1)_typ.lib:$(1)_typ.lib:typ:8_views_typ \
$(2)/views/$(1)_fast.lib:$(1)_fast.lib:fast:8_views_fast \
$(2)/eco/$(1).v:$(1).v:-:7_eco \
$(2)/eco/$(1).pg.v:$(1).pg.v:-:7_eco \
$(2)/parasitics/7_eco_slow.spef:$(1)_slow_rcmax.spef:slow/rcmax:7_eco_parasitics \
$(2)/parasitics/7_eco_fast.spef:$(1)_fast_rcmin.spef:fast/rcmin:7_eco_parasitics \
$(2)/eco/$(1).func.sdc:$(1).func.sdc:func:7_eco \
$(2)/eco/$(1).shift.sdc:$(1).shift.sdc:shift:7_eco \
$(2)/eco/$(1).capture.sdc:$(1).capture.sdc:capture:7_eco
endef

ifeq ($(GRADE),lp)
PAIR_HANDOFF = $(call grade_base_entries,rdc_pair,$(PAIR_DIR))
TOP_HANDOFF  = $(call grade_base_entries,holbeach_rdc,$(TOP_DIR))
PAIR_HANDOFF_FILES = $(PAIR_ECO)/rdc_pair.gds $(PAIR_ECO_FILES) $(PAIR_ROUTED_VIEWS) \
                     $(PAIR_DIR)/parasitics/7_eco_slow.spef $(PAIR_DIR)/parasitics/7_eco_fast.spef
TOP_HANDOFF_FILES  = $(TOP_ECO)/holbeach_rdc.gds $(TOP_ECO_FILES) $(TOP_ROUTED_VIEWS) \
                     $(TOP_DIR)/parasitics/7_eco_slow.spef $(TOP_DIR)/parasitics/7_eco_fast.spef
else ifeq ($(GRADE),s160)
PAIR_HANDOFF = $(call grade_status_pair_entries,rdc_pair,$(PAIR_DIR))
TOP_HANDOFF  = $(call grade_status_top_entries,holbeach_rdc,$(TOP_DIR))
PAIR_HANDOFF_FILES = $(PAIR_DIR)/status/rdc_pair.gds $(PAIR_STATUS_FILES) $(PAIR_STATUS_VIEW_FILES) \
                     $(PAIR_DIR)/parasitics/9_status_slow.spef $(PAIR_DIR)/parasitics/9_status_fast.spef
TOP_HANDOFF_FILES  = $(TOP_DIR)/status/holbeach_rdc.gds $(TOP_ECO_FILES) $(TOP_STATUS_VIEW_FILES) \
                     $(TOP_DIR)/parasitics/7_eco_slow.spef $(TOP_DIR)/parasitics/7_eco_fast.spef
else
PAIR_HANDOFF = $(call handoff_entries,rdc_pair,$(PAIR_DIR))
TOP_HANDOFF  = $(call handoff_entries,holbeach_rdc,$(TOP_DIR))
PAIR_HANDOFF_FILES = $(PAIR_CAPTURE)/rdc_pair.gds $(PAIR_CAPTURE_FILES) $(PAIR_CAPTURE_VIEW_FILES)
TOP_HANDOFF_FILES  = $(TOP_CAPTURE)/holbeach_rdc.gds $(TOP_CAPTURE_FILES) $(TOP_CAPTURE_VIEW_FILES)
endif

# The folder is written afresh, then its manifest from what was copied.
# $(call handoff_level,FOLDER,ENTRIES)
define handoff_level
	@rm -rf $(1) && mkdir -p $(1)
	@for entry in $(2); do \
	  IFS=: read -r source name view stage <<< "$$entry"; \
	  cp $$source $(1)/$$name || exit 1; \
	done
	@{ printf '%-28s %-15s %-20s %12s\n' file "corner or mode" stage bytes; \
	  for entry in $(2); do \
	    IFS=: read -r source name view stage <<< "$$entry"; \
	    printf '%-28s %-15s %-20s %12d\n' $$name $$view $$stage $$(stat -c %s $(1)/$$name); \
	  done; } > $(1)/manifest.txt
	@echo "handoff: $(1)"
	@cat $(1)/manifest.txt
endef

# ------------------------------------------------------------
# folders
# ------------------------------------------------------------
$(HANDOFF_DIR)/rdc_pair/manifest.txt: $(PAIR_HANDOFF_FILES)
	$(call handoff_level,$(@D),$(PAIR_HANDOFF))

$(HANDOFF_DIR)/holbeach_rdc/manifest.txt: $(TOP_HANDOFF_FILES)
	$(call handoff_level,$(@D),$(TOP_HANDOFF))

.PHONY: handoff handoff-pair handoff-top

handoff: handoff-pair handoff-top

handoff-pair: $(HANDOFF_DIR)/rdc_pair/manifest.txt

handoff-top: $(HANDOFF_DIR)/holbeach_rdc/manifest.txt
