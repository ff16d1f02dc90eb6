# ------------------------------------------------------------
# capture_eco.tcl   holbeach_rdc capture-mode hold repair
# ------------------------------------------------------------

# global route adjustments of route.tcl
set layer_adjustments {Metal2 0.35 Metal3 0.5 Metal4 0.1 Metal5 0.15}

source $::env(FLOW_DIR)/common/capture_eco.tcl
