# Writes a copy of a slice floorplan with bank 0 turned to R180, a bank that
# the floorplan check must refuse.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "*bank0*" [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
  }
}
write_def $::env(BAD_DEF_FILE)
