# LIBRARIES
foreach lib $::env(FLAT_LIB_FILES) {
  read_liberty $lib
}

# NETLISTS AND PARASITICS
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design katla_ula
set slices [get_cells -filter "ref_name == ula_slice" *]
if {![llength $slices]} {
  error "flat clock: katla_ula holds no ula_slice"
}
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# CLOCK LATENCY
# Taken as the flat timing check takes it, midway between early and late.
set slice_names [lmap slice $slices {get_full_name $slice}]
set latency {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} continue
  set group [lindex [split [get_full_name $pin] /] 0]
  if {$group ni $slice_names} {
    set group katla_ula
  }
  dict lappend latency $group [expr {($early + $late) / 2}]
}
foreach group [concat katla_ula $slice_names] {
  if {![dict exists $latency $group] || [llength [dict get $latency $group]] < 100} {
    error "flat clock: clk reaches too few registers of $group"
  }
  set times [dict get $latency $group]
  puts [format "flat clock: %s %d %.3f" $group [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}
