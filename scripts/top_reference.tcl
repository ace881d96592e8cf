# Writes the register that the top's constraints take as the port reference
# when the top is timed alone, with the slices as their timing views, as in
# the top's sign-off. The flat timing check takes its port budgets from it.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design katla_ula
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set chosen [array names ::clock_arrival::chosen clk,*]
if {[llength $chosen] != 1} {
  puts "FAIL $::env(CORNER): the constraints chose [llength $chosen] reference registers for clk"
  exit 1
}
set name [lindex [split [lindex $chosen 0] ,] 1]
set handle [open $::env(REFERENCE_FILE) w]
puts $handle $name
close $handle
puts "$::env(CORNER): the top alone takes $name as the reference for clk"
