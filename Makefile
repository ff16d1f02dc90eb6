# ------------------------------------------------------------
# Makefile   Holbeach-RDC build and check targets
# ------------------------------------------------------------

SHELL := /bin/bash
BUILD := build

# ------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------
# GRADE chooses the grade: empty for the 136 MHz grade, as released,
# s160 for the 160 MHz grade or lp for the low-power grade at 136 MHz.
# The two later grades' files lie in build folders of their own. The
# constraints read it from the environment.
GRADE ?=
export GRADE
ifeq ($(filter-out s160 lp,$(GRADE)),)
GRADE_DIR := $(if $(GRADE),$(BUILD)/$(GRADE),$(BUILD))
else
$(error GRADE is '$(GRADE)'; it is empty, s160 or lp)
endif


.PHONY: docs ci signoff
.PHONY: all synth-pair synth-top lint sim equiv-pair equiv-top equiv-pair-placed early-pair early-top clean
all: synth-pair synth-top

# ------------------------------------------------------------
# Sources
# ------------------------------------------------------------
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
PAIR_RTL   := $(sort $(wildcard rtl/pair/*.sv))
TOP_RTL    := $(sort $(wildcard rtl/top/*.sv))
RTL_FILES  := $(COMMON_RTL) $(PAIR_RTL) $(TOP_RTL)
PAIR_TOP_RTL := rtl/pair/rdc_pair.sv

# The low-power grade's own files in rtl/lp take the place of the
# released files of the same name.
ifeq ($(GRADE),lp)
lp_files      = $(foreach file,$(1),$(or $(wildcard rtl/lp/$(notdir $(file))),$(file)))
PAIR_RTL     := $(call lp_files,$(PAIR_RTL))
TOP_RTL      := $(call lp_files,$(TOP_RTL))
PAIR_TOP_RTL := $(call lp_files,$(PAIR_TOP_RTL))
RTL_FILES    := $(COMMON_RTL) $(PAIR_RTL) $(TOP_RTL)
endif

PAIR_SDC   := constraints/rdc_pair.func.sdc
TOP_SDC    := constraints/holbeach_rdc.func.sdc

include tools/commands.mk

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------
PAIR_SYNTH := $(GRADE_DIR)/rdc_pair/synth
TOP_SYNTH  := $(GRADE_DIR)/holbeach_rdc/synth

# The top takes the partition's placed slow view once layout has written it
PAIR_LIB   ?= $(wildcard $(GRADE_DIR)/rdc_pair/views/rdc_pair_slow.lib)

synth-pair: $(PAIR_SYNTH)/rdc_pair.v
synth-top:  $(TOP_SYNTH)/holbeach_rdc.v

$(PAIR_SYNTH)/rdc_pair.v: $(COMMON_RTL) $(PAIR_RTL) $(PAIR_SDC) tools/synth.tcl
	$(call synthesize,rdc_pair,$(PAIR_SYNTH),$(PAIR_SDC),$(COMMON_RTL) $(PAIR_RTL))

$(TOP_SYNTH)/holbeach_rdc.v: $(COMMON_RTL) $(PAIR_TOP_RTL) $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(PAIR_LIB)
	$(call synthesize,holbeach_rdc,$(TOP_SYNTH),$(TOP_SDC),$(COMMON_RTL) $(PAIR_TOP_RTL) $(TOP_RTL))

# ------------------------------------------------------------
# Lint and simulation
# ------------------------------------------------------------
# The testbench's file list names the RTL, models and kit cells it needs
TB_FILES  ?= tb/holbeach_rdc_tb.f
TB_TOP    ?= holbeach_rdc_tb
SIM_SEED  ?= 1
SIM_ARGS  ?=

lint: $(LINT_INPUTS)
	$(call lint,holbeach_rdc,$(RTL_FILES))

sim:
	$(call simulate,$(TB_FILES),$(TB_TOP),$(SIM_SEED),$(SIM_ARGS))

# ------------------------------------------------------------
# Equivalence of the synthesized netlists
# ------------------------------------------------------------
equiv-pair: $(PAIR_SYNTH)/rdc_pair.v
	$(call equivalence,rdc_pair,$(PAIR_SYNTH),$(GRADE_DIR)/rdc_pair/equiv,$(COMMON_RTL) $(PAIR_RTL),clk_smp clk_ring,)

equiv-top: $(TOP_SYNTH)/holbeach_rdc.v
	$(call equivalence,holbeach_rdc,$(TOP_SYNTH),$(GRADE_DIR)/holbeach_rdc/equiv,$(COMMON_RTL) $(PAIR_TOP_RTL) $(TOP_RTL),clk_smp0 clk_smp1 clk_smp2 clk_smp3 clk_fmt clk_ring,rdc_pair)

# The placed partition, chains stitched, against the RTL
equiv-pair-placed: $(GRADE_DIR)/rdc_pair/3_2_scan_stitch.odb
	$(call equivalence_scan,rdc_pair,$(GRADE_DIR)/rdc_pair/3_2_scan_stitch.v,$(PAIR_SYNTH),$(GRADE_DIR)/rdc_pair/equiv_placed,$(COMMON_RTL) $(PAIR_RTL),clk_smp clk_ring,)

# ------------------------------------------------------------
# Early sign-off of the constraints on each synthesized netlist
# ------------------------------------------------------------
early-pair: $(PAIR_SYNTH)/rdc_pair.v
	signoff run signoff/rdc_pair_eco.toml --early $< --out $(BUILD)/signoff_early_rdc_pair

early-top: $(TOP_SYNTH)/holbeach_rdc.v
	signoff run signoff/holbeach_rdc_eco.toml --early $< --out $(BUILD)/signoff_early_holbeach_rdc

# ------------------------------------------------------------
# Layout
# ------------------------------------------------------------
# The layouts of the current release, which the project's own checks,
# the tests on netlists and the hand-off read: release 1.1, the capture
# ECO of both levels. FINAL_STAGE=7_eco FINAL_FOLDER=eco FINAL_VIEWS=views
# SIGNOFF_SUFFIX= names release 1.0's instead. The 160 MHz grade has no
# capture ECO: its last repair stage, 7_eco, times every mode at both
# corners, and its configurations are NAME_s160.
# CHANGE=status names the grade's STATUS[3] change, which lies inside
# the partition: the partition's layout and views are the change's, the
# top's layout stays the base's, and its GDS is merged again.
CHANGE ?=
ifeq ($(GRADE)$(CHANGE),s160status)
PAIR_FINAL_STAGE  ?= 9_status
PAIR_FINAL_FOLDER ?= status
TOP_GDS_FOLDER    ?= status
FINAL_VIEWS       ?= views_status
SIGNOFF_SUFFIX    ?= _s160_status
CHECKS_DIR        ?= $(GRADE_DIR)/checks_status
endif
ifneq ($(GRADE),)
FINAL_STAGE    ?= 7_eco
FINAL_FOLDER   ?= eco
FINAL_VIEWS    ?= views
SIGNOFF_SUFFIX ?= _$(GRADE)
CHECKS_DIR     ?= $(GRADE_DIR)/checks
endif
FINAL_STAGE    ?= 8_capture
FINAL_FOLDER   ?= capture
FINAL_VIEWS    ?= views_capture
SIGNOFF_SUFFIX ?= _eco

-include flow/flow.mk
-include flow/capture.mk
-include flow/handoff.mk
-include flow/checks/checks.mk
-include tests/tests.mk
-include eco/status.mk
-include tests/lp/lp.mk
-include tests/lp/capture.mk
-include flow/common/power.mk

# ------------------------------------------------------------
# Documents and landing checks
# ------------------------------------------------------------
DOCS := $(wildcard doc/*.rst) $(wildcard runs/*.rst) README.rst

docs:
	@for file in $(DOCS); do \
	  /usr/bin/python3 -m docutils --halt=2 --report=2 $$file /dev/null || exit 1; \
	done
	@echo "documents: $(words $(DOCS)) built"

ci:
	scripts/ci.sh

signoff:
	scripts/signoff.sh

clean:
	rm -rf $(GRADE_DIR)/rdc_pair $(GRADE_DIR)/holbeach_rdc
