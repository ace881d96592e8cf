source flow/common.tcl
read_db $::env(OUT_DIR)/6_eco.odb
set ::clock_tree_built 1
set ::writing_views 1
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)

# VIEWS
# Each timing view is written in a session of its own with one corner's
# libraries loaded, from an SDC without driving cells, so that no arc
# carries the clock port's driver or another corner's delays.
extract_for_timing $::env(OUT_DIR)/views_$::env(VIEW_CORNER).spef
write_timing_model -library_name ula_slice_$::env(VIEW_CORNER) $::env(OUT_DIR)/ula_slice_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/ula_slice.lef
}
