source flow/common.tcl
read_db $::env(OUT_DIR)/5_route.odb
set ::clock_tree_built 1
set ::writing_views 1
read_sdc $::env(SDC_FILE)

# VIEWS
# Each timing view is written in a session of its own with one corner's
# libraries loaded, from an SDC without driving cells, so that no arc
# carries the clock port's driver or another corner's delays.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_timing_model -library_name ula_slice_$::env(VIEW_CORNER) $::env(OUT_DIR)/ula_slice_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/ula_slice.lef
}
