source flow/common.tcl
read_db $::env(OUT_DIR)/6_eco.odb
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)

# VIEWS
# One corner's libraries are loaded, and the SDC has no driving cells, so
# that no arc carries the clock port's driver or another corner's delays.
set corner $::env(VIEW_CORNER)
extract_for_timing $::env(OUT_DIR)/views_$corner.spef
write_timing_model -library_name katla_ula_$corner $::env(VIEW_DIR)/katla_ula_$corner.lib

# The keep-out is opened in the abstract afterwards, from the layout.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/abstract_closed.lef
}
