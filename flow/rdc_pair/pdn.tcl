# ------------------------------------------------------------
# pdn.tcl   rdc_pair Metal1 rails and Metal4 straps
# ------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl

load_stage 2_scan_swap

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ------------------------------------------------------------
# grid
# ------------------------------------------------------------
# The partition owns Metal1 to Metal4, so its supply pins are the Metal4
# straps, which the top crosses with Metal5. A pair of straps every
# 60.48 um keeps every rail within 30 um of a strap and takes 6% of
# Metal4.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins Metal4 -starts_with POWER

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.84 -spacing 8.16 -pitch 60.48 -offset 20.16 \
  -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 Metal4}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 2_pdn
