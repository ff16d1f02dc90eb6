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
# Mutant proofs
# ------------------------------------------------------------
# $(call mutant_inputs,UNIT,PROOF_DIR,ORIGINAL_FILES,MUTANT_FILES,CLOCK,LOW_INPUTS)
# The original is the reference. The mutant is read into generic gates
# and first held against its own RTL register by register, so that the
# proof compares the mutant as written. The proof job starts both from
# rst_n low for one tick of CLOCK, leaves rst_n free afterwards and holds
# LOW_INPUTS at 0.
MUTANT_WALL ?= 600

define mutant_inputs
	rm -rf $(2) && mkdir -p $(2)/in
	$(GATESYN) ref --top $(1) --lib $(CELL_LIB) --lib $(SRAM_LIB) --findings $(2)/in/original_findings.txt \
	  -o $(2)/in/original.v $(3) > $(2)/original.log 2>&1 || { tail -20 $(2)/original.log; exit 1; }
	$(GATESYN) ref --top $(1) --lib $(CELL_LIB) --lib $(SRAM_LIB) --findings $(2)/in/mutant_findings.txt \
	  -o $(2)/in/mutant.v $(4) > $(2)/mutant.log 2>&1 || { tail -20 $(2)/mutant.log; exit 1; }
	CELL_LIB=$(CELL_LIB) SRAM_LIB=$(SRAM_LIB) $(GATESYN) tools/gates.tcl $(1) $(2)/in/mutant.gates.v $(4) \
	  > $(2)/gates.log 2>&1 || { tail -20 $(2)/gates.log; exit 1; }
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/mutant.v', 'in/mutant.v.boxes']" \
	  "  - ['in/mutant.gates.v', 'in/mutant.v.boxes']" \
	  "verilog_design1_top: $(1)" \
	  "verilog_design2_top: $(1)" \
	  "liberty_files: ['$(CELL_LIB)', '$(SRAM_LIB)']" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "fine_cells: both" \
	  "clock: ['$(5)']" \
	  "budget_wall_s: $(MUTANT_WALL)" \
	  "threads: $(THREADS)" \
	  "report_json: own_report.json" \
	  "log_file: own.log" > $(2)/own.yaml
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/original.v', 'in/original.v.boxes']" \
	  "  - ['in/mutant.gates.v', 'in/original.v.boxes']" \
	  "verilog_design1_top: $(1)" \
	  "verilog_design2_top: $(1)" \
	  "liberty_files: ['$(CELL_LIB)', '$(SRAM_LIB)']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "fine_cells: both" \
	  "clock: ['$(5)']" \
	  "reset: {rst_n: 0}" \
	  "reset_cycles: 1" \
	  $(if $(6),"constants: {$(subst :,: ,$(subst $(space),$(comma) ,$(addsuffix :0,$(strip $(6)))))}") \
	  "budget_wall_s: $(MUTANT_WALL)" \
	  "threads: $(THREADS)" \
	  "report_json: report.json" \
	  "log_file: equiv.log" \
	  "trace_vcd: difference.vcd" > $(2)/proof.yaml
	cd "$$(realpath $(2))" && $(EQCHECK) --config own.yaml > own.out 2>&1 || \
	  { cat own.out; echo "$(1): FAIL  the gates of the mutant differ from its RTL"; exit 1; }
	grep 'Verdict' $(2)/own.out
endef

# $(call mutant_proof,...) passes only on exit status 0
define mutant_proof
	$(call mutant_inputs,$(1),$(2),$(3),$(4),$(5),$(6))
	cd "$$(realpath $(2))" && $(EQCHECK) --config proof.yaml
endef

# $(call mutant_refute,...) passes only on exit status 1, a difference
# shown by a trace; no answer (2) and a refused job (3 to 5) fail.
define mutant_refute
	$(call mutant_inputs,$(1),$(2),$(3),$(4),$(5),$(6))
	cd "$$(realpath $(2))" && { $(EQCHECK) --config proof.yaml; status=$$?; }; \
	  if [ $$status -eq 1 ] && [ -s difference.vcd ]; then \
	    echo "$(1): the checker found the difference, trace $(2)/difference.vcd"; \
	  else \
	    echo "$(1): FAIL  the checker ended with status $$status and no trace"; exit 1; \
	  fi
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
