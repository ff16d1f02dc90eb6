# ------------------------------------------------------------
# pdn.tcl   holbeach_rdc grid over cells, partitions and SRAMs
# ------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl

load_stage 2_scan_swap

# ------------------------------------------------------------
# supply nets
# ------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------
# core grid
# ------------------------------------------------------------
# Metal1 rails feed straight up to TopMetal1 straps running north-south,
# which TopMetal2 straps cross east-west. Metal5 stays free for signals
# outside the macros.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with POWER

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 20.0 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -spacing 20.0 -pitch 75.6 -offset 13.6 -extend_to_boundary

# Each row in a channel reaches TopMetal1 through a via stack, and full
# stacks under the 2.2 um straps took a third of a gcell's north-south
# tracks where the channels are busiest. Two cuts a level carry the
# channels' few cells.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------
# partitions
# ------------------------------------------------------------
# Metal5 straps cross the partition's Metal4 supply pins and reach up to
# TopMetal1. One pair every 40.32 um leaves most Metal5 tracks to the
# sample and word buses that run east-west over the partitions.
define_pdn_grid -name partitions -macro -cells {^rdc_pair$} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid partitions -layer Metal5 -width 1.6 -spacing 8.48 -pitch 40.32 -offset 10.0
add_pdn_connect -grid partitions -layers {Metal4 Metal5}
add_pdn_connect -grid partitions -layers {Metal5 TopMetal1}

# ------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------
# The kit's SRAM has VDD!, VDDARRAY! and VSS! as Metal4 bars running
# north-south; Metal5 straps cross them and reach up to TopMetal1.
define_pdn_grid -name srams -macro -cells "^${sram_name}\$" -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -spacing 4.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 2_pdn
