# ------------------------------------------------------------
# gates.tcl   RTL read into generic gates for mutant proofs
# ------------------------------------------------------------

# top, output netlist, RTL files
lassign $argv top netlist
set rtl_files [lrange $argv 2 end]

# ------------------------------------------------------------
# Libraries and registers
# ------------------------------------------------------------
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------
read_rtl -top $top $rtl_files
link_design $top

# The run stops once the words are split into bits, before any logic
# optimization, so that the netlist stays as written. The .gates.v suffix
# selects Yosys's one-bit cells, which the checker reads beside its
# reference.
synthesize -dump blast=$netlist -stop_after blast
