# Holds the slice's ports apart from its SRAMs: no timing path runs from a
# slice input to an SRAM pin, or from an SRAM pin to a slice output. The
# slice's timing views are then free of the SRAMs' typical-only timing, and
# so are the top's views, which are built on them.
# As a control, paths from the slice's registers to the SRAM pins must exist.
# Usage: DEF_FILE=... LEF_FILES=... LIB_FILES=... SDC_FILE=...
#   openroad -exit scripts/check_sram_ports.tcl
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
set ::writing_views 1
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)

set failures 0
proc result {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc paths {args} {
  return [find_timing_paths {*}$args -unconstrained -group_path_count 100000 -endpoint_path_count 1]
}
proc describe {found} {
  foreach path [lrange $found 0 9] {
    puts "  [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
}

set srams [get_cells -filter "ref_name =~ fakeram*"]
set sram_pins [get_pins -of_objects $srams]
result [expr {[llength $srams] > 0}] "[llength $srams] SRAMs with [llength $sram_pins] pins"
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

set found [paths -from $inputs -to $sram_pins]
result [expr {[llength $found] == 0}] "no path from [llength $inputs] inputs to an SRAM pin: [llength $found] found"
describe $found
set found [paths -from $sram_pins -to $outputs]
result [expr {[llength $found] == 0}] "no path from an SRAM pin to [llength $outputs] outputs: [llength $found] found"
describe $found

# CONTROL
set found [paths -from [all_registers -clock_pins] -to $sram_pins]
result [expr {[llength $found] > 0}] "control: [llength $found] SRAM pins reached from registers"
set found [paths -from $inputs]
result [expr {[llength $found] > 0}] "control: [llength $found] paths from the inputs"
set found [paths -to $outputs]
result [expr {[llength $found] > 0}] "control: [llength $found] paths to the outputs"

if {$failures} {
  puts "check_sram_ports: $failures failed"
  exit 1
}
puts "check_sram_ports: passed"
