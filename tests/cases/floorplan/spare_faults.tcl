# Writes a copy of a placed slice with three spare faults that the floorplan
# check must refuse: one spare left free to move, one spare flop whose scan
# input hangs on a chain, and every group west of x = 80 um removed, which
# leaves the west of the slice without spares.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# FREE SPARE
[$block findInst spare_g001_nand2_0] setPlacementStatus PLACED

# SPARE ON A CHAIN
set flop [$block findInst spare_g002_sdfh_0]
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect [[$block findBTerm {scan_in[0]}] getNet]

# WEST GROUPS REMOVED
set removed {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(g[0-9]+)_} [$inst getName] -> group] && [lindex [$inst getLocation] 0] < [ord::microns_to_dbu 80.0]} {
    lappend removed $group
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(g[0-9]+)_} [$inst getName] -> group] && $group in $removed} {
    odb::dbInst_destroy $inst
  }
}
write_def $::env(BAD_DEF_FILE)
