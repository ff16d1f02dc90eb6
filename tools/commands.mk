# ------------------------------------------------------------
# commands.mk   tool commands for synthesis, layout, simulation
# ------------------------------------------------------------

# ------------------------------------------------------------
# Programs
# ------------------------------------------------------------
GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
POPPY    ?= poppy
EQCHECK  ?= eqcheck
THREADS  ?= 4

# the layout stages take OpenROAD's command line, which laypnr accepts
PNR      := $(LAYPNR)

# ------------------------------------------------------------
# Kit views
# ------------------------------------------------------------
PDK_ROOT   ?= /opt/pdk
KIT_REF    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB   := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB   := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
TECH_LEF   := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_MODEL := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODEL := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------
# $(call synthesize,TOP,OUT_DIR,SDC,RTL_FILES)
# PAIR_LIB may name the placed partition's slow view for the top run.
PAIR_LIB   ?=
SYNTH_ENV   = CELL_LIB=$(CELL_LIB) SRAM_LIB=$(SRAM_LIB) TECH_LEF=$(TECH_LEF) \
              SYNTH_THREADS=$(THREADS) PAIR_LIB=$(PAIR_LIB)
synthesize  = @echo "synthesis: $(1)"; mkdir -p $(2) && rm -f $(2)/run.json && \
              $(SYNTH_ENV) $(GATESYN) --run-record $(2)/run.json tools/synth.tcl $(1) $(2) $(3) $(4) \
              > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }; \
              grep -E '^(Warning|Note: \[FLOW-04[06]\])' $(2)/synth.log || true

# ------------------------------------------------------------
# Lint
# ------------------------------------------------------------
# $(call lint,TOP,RTL_FILES)
# The linter cannot build the kit's simulation models, so the clock gate
# and the SRAM are read as black boxes from their port declarations.
LINT_CELLS  := sg13g2_slgcp_1 RM_IHPSG13_2P_256x32_c2_bm_bist
LINT_INPUTS := $(BUILD)/lint/kit_ports.v
lint = $(GATESYN) lint --rules chip --top $(1) --empty-blackboxes --ours $(LINT_INPUTS) $(2)

$(LINT_INPUTS): $(CELL_MODEL) $(SRAM_MODEL)
	@mkdir -p $(@D)
	awk -v cells="$(LINT_CELLS)" ' \
	  BEGIN { split(cells, list, " "); for (i in list) wanted[list[i]] = 1 } \
	  /^module / { name = $$2; sub(/\(.*/, "", name); keep = (name in wanted); head = keep } \
	  keep && head { print; if ($$0 ~ /\);/) head = 0; next } \
	  keep && /^[ \t]*(input|output)[ \t]/ { print } \
	  keep && /^endmodule/ { print; keep = 0 }' $^ > $@

# ------------------------------------------------------------
# Simulation
# ------------------------------------------------------------
# $(call simulate,FILE_LIST,TOP,SEED,PLUSARGS)
# SIM_LIBS adds library files (-v) where a file list lacks a kit model
SIM_LIBS ?=
simulate  = $(POPPY) sim --threads $(THREADS) $(SIM_LIBS) -f $(1) --top $(2) --seed $(3) $(4)

# $(call verilate,FILE_LIST,TOP,OBJ_DIR)
# A compiled two-state testbench for long runs, OBJ_DIR/bench
verilate  = $(POPPY) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MODDUP --x-initial unique --x-assign unique \
            -DUNIT_DELAY= --Mdir $(3) --top-module $(2) -o bench -j $(THREADS) -f $(1)

# ------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------
# $(call equivalence,TOP,SYNTH_DIR,EQUIV_DIR,RTL_FILES,CLOCKS,BOXES)
# The checker refuses linked paths and inputs in its working folder, so
# it runs in the real build folder with its inputs one folder below.
EQUIV_WALL ?= 1200
empty      :=
space      := $(empty) $(empty)
comma      := ,

define equivalence
	rm -rf $(3) && mkdir -p $(3)/in
	cp $(2)/$(1).v $(3)/in/net.v
	cp -r $(2)/stages $(3)/in/stages
	$(GATESYN) ref --top $(1) --lib $(CELL_LIB) --lib $(SRAM_LIB) $(addprefix --blackbox ,$(6)) \
	  --findings $(3)/in/findings.txt -o $(3)/in/ref.v $(4) > $(3)/ref.log 2>&1 || { tail -20 $(3)/ref.log; exit 1; }
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(1)" \
	  "verilog_design2_top: $(1)" \
	  "liberty_files: ['$(CELL_LIB)', '$(SRAM_LIB)']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "control_rule: off" \
	  "clock: ['$(subst $(space),'$(comma) ',$(strip $(5)))']" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: $(EQUIV_WALL)" \
	  "threads: $(THREADS)" \
	  "report_json: report.json" \
	  "log_file: equiv.log" > $(3)/job.yaml
	cd "$$(realpath $(3))" && $(EQCHECK) --config job.yaml
endef

# $(call equivalence_scan,TOP,NETLIST,SYNTH_DIR,EQUIV_DIR,RTL_FILES,CLOCKS,BOXES)
# A layout netlist with stitched chains: scan_en and test_mode are held
# at 0, and scan_out is taken off both sides, since the RTL ties it low.
define equivalence_scan
	rm -rf $(4) && mkdir -p $(4)/in
	awk '/^module $(1)[ (]/ { inside = 1 } \
	  inside && /^ *scan_out[,)]/ { sub(/scan_out,?/, ""); } \
	  inside && /^ *output .*scan_out;/ { sub(/output/, "wire"); } \
	  /^endmodule/ { inside = 0 } { print }' $(2) > $(4)/in/net.v
	cp -r $(3)/stages $(4)/in/stages
	$(GATESYN) ref --top $(1) --lib $(CELL_LIB) --lib $(SRAM_LIB) $(addprefix --blackbox ,$(7)) \
	  --remove-port scan_out --findings $(4)/in/findings.txt -o $(4)/in/ref.v $(5) > $(4)/ref.log 2>&1 || \
	  { tail -20 $(4)/ref.log; exit 1; }
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(1)" \
	  "verilog_design2_top: $(1)" \
	  "liberty_files: ['$(CELL_LIB)', '$(SRAM_LIB)']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "clock: ['$(subst $(space),'$(comma) ',$(strip $(6)))']" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: $(EQUIV_WALL)" \
	  "threads: $(THREADS)" \
	  "report_json: report.json" \
	  "log_file: equiv.log" > $(4)/job.yaml
	cd "$$(realpath $(4))" && $(EQCHECK) --config job.yaml
endef

# ------------------------------------------------------------
# Test simulations
# ------------------------------------------------------------
# $(call simulate_cells,RUN_DIR,TOP,FILES)
# Four states from X, run inside RUN_DIR so that the includes a test
# generates there are found first. Cells are the kit's models with
# their specify blocks off, the SRAM its functional model.
CELL_UDP    := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_CORE   := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
KIT_MODELS  := $(CELL_MODEL) $(CELL_UDP) $(SRAM_MODEL) $(SRAM_CORE)
simulate_cells = cd $(1) && $(POPPY) sim --threads $(THREADS) -nospecify --timescale 1ns/10ps \
                 +define+FUNCTIONAL -I . $(addprefix -v ,$(KIT_MODELS)) $(3) --top $(2) --seed 1
