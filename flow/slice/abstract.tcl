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

# CLOCK LATENCY
# The top's tree aims its own registers at the mean clock arrival of the
# slice's registers at SS, taken from the slice's clock pin. Each arrival is
# taken midway between early and late, as the flat timing does.
if {$::env(VIEW_CORNER) eq "slow"} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]} {
      lappend arrivals [expr {($early + $late) / 2}]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set handle [open $::env(OUT_DIR)/clock_latency_slow.txt w]
  puts $handle [format %.2f $mean]
  close $handle
  puts [format "clock latency: %d registers, mean %.2f ps at the slow corner" [llength $arrivals] $mean]
}
