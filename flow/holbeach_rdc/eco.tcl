# ------------------------------------------------------------
# eco.tcl   holbeach_rdc late timing repair after finishing
# ------------------------------------------------------------

# global route adjustments of route.tcl
set layer_adjustments {Metal2 0.35 Metal3 0.5 Metal4 0.1 Metal5 0.15}

source $::env(FLOW_DIR)/common/eco.tcl
