source flow/common.tcl
read_db $::env(ABSTRACT_DB)
set ::writing_views 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# VIEWS
# The timing view is written with one corner loaded, from an SDC without
# driving cells, so that no arc carries the clock port's driver.
write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/ula_slice.lef
write_timing_model -library_name ula_slice_$::env(VIEW_CORNER) $::env(OUT_DIR)/ula_slice_$::env(VIEW_CORNER).lib
