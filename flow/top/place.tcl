source flow/common.tcl
read_db $::env(OUT_DIR)/2_floorplan.odb
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# SCAN CHAINS
source flow/scan_stitch.tcl
stitch_chains {clk {24 25 26} pclk {27}}

# CLOCK GATES
source flow/clock_gates.tcl
place_clock_gates

# SPARE CELLS
# A lattice pitch of 48 um leaves no point further than 27.7 um from a group.
# The band's logic is sparse throughout, so a tenth of the holes get a group.
source flow/spares.tcl
place_spares [[[ord::get_db_block] findBTerm clk] getNet] 48 28 0.1

# REPAIR
estimate_parasitics -placement
buffer_ports

# PORT BUFFERS
# The setup repair takes out buffers it finds idle, port buffers too, and
# every port that switches must meet logic through a buffer.
set port_buffers {}
foreach term [[ord::get_db_block] getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    lappend port_buffers [$inst getName]
  }
}
puts "port buffers kept: [llength $port_buffers]"
set_dont_touch [get_cells $port_buffers]

repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_design_area

write_db $::env(OUT_DIR)/3_place.odb
write_def $::env(OUT_DIR)/3_place.def
write_verilog $::env(OUT_DIR)/3_place.v
