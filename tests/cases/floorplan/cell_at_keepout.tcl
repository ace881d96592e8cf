# Writes a copy of a top floorplan with one tap cell moved to stand 1 nm
# above the monitor keep-out, outside it by its outline but with its M1
# rails inside: a cell that the floorplan check must refuse.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set die [$block getDieArea]
set x [expr {int(0.4 * [$die dx])}]
set y [expr {int(0.55 * [$die dy]) + [ord::microns_to_dbu 12.5] + 1}]
foreach inst [$block getInsts] {
  if {[string match "TAPCELL*" [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    break
  }
}
write_def $::env(BAD_DEF_FILE)
