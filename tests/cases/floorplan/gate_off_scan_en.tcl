# Writes a copy of a slice floorplan with one clock gate's test enable taken
# off scan_en, a gate that the floorplan check must refuse.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    [$inst findITerm SE] disconnect
    break
  }
}
write_def $::env(BAD_DEF_FILE)
