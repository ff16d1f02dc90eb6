# ------------------------------------------------------------
# capture_eco.tcl   rdc_pair capture-mode hold repair
# ------------------------------------------------------------

# global route adjustments of route.tcl
set layer_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15}

source $::env(FLOW_DIR)/common/capture_eco.tcl
