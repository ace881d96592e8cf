# Writes a copy of a slice floorplan with one M4 to M5 supply via 61 nm inside
# the pin edge of bank 1, on an M4 supply bar, as the grid once placed one.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set via [[[ord::get_db] getTech] findVia VIA45]
set swire [lindex [[$block findNet VDD] getSWires] 0]
foreach inst [$block getInsts] {
  if {[string match "*bank1*" [$inst getName]] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x [expr {[$box xMin] + [ord::microns_to_dbu 0.084]}]
    set y [expr {[$box yMin] + [ord::microns_to_dbu 0.432]}]
    odb::dbSBox_create $swire $via $x $y STRIPE
  }
}
write_def $::env(BAD_DEF_FILE)
