# ------------------------------------------------------------
# spares_pair_broken.tcl   four faults in the partition's spare groups
# ------------------------------------------------------------

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# group 0, at the core's south-west corner, is missing
foreach inst [$block getInsts] {
  if {[string match spare_00_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}

# group 3 lacks its OR2
odb::dbInst_destroy [$block findInst spare_03_or2]

# a gate of group 6 is free to move
[$block findInst spare_06_xor2] setPlacementStatus PLACED

# an input of group 9 is held by the scan enable, not by a tie cell
set iterm [[$block findInst spare_09_nand2_0] findITerm A]
$iterm disconnect
$iterm connect [[$block findBTerm scan_en] getNet]
