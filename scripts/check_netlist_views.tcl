# DESIGN
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(CELL)
read_spef $::env(SPEF_FILE)

# PARASITICS
# Drivers whose nets have no load, such as unused carry outputs, need no parasitics.
set failures 0
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set loaded {}
set idle 0
foreach name [regexp -all -inline {\S+/\S+} $annotation] {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  } else {
    incr idle
  }
}
if {[llength $loaded]} {
  puts "FAIL parasitics: [llength $loaded] loaded drivers unannotated: [lrange $loaded 0 9]"
  incr failures
}
puts "netlist view: $::env(SPEF_FILE), [llength $loaded] loaded and $idle idle drivers unannotated"
# MODE
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  puts "FAIL $::env(SDC_FILE): $message"
  exit 1
}
puts [format "netlist view: %s, worst setup slack %.1f ps, hold %.1f ps" $::env(SDC_FILE) \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
if {$failures} {
  exit 1
}
puts "netlist view: $::env(CELL) passes"
