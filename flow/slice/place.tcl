source flow/common.tcl
read_db $::env(OUT_DIR)/2_floorplan.odb
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-M6 -clock M4-M6

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# SCAN CHAINS
source flow/scan_stitch.tcl
stitch_chains {clk {0 1 2 3}}

# CLOCK GATES
source flow/clock_gates.tcl
place_clock_gates

# SPARE CELLS
# A lattice pitch of 44 um leaves no point further than 25.4 um from a group.
source flow/spares.tcl
place_spares [[[ord::get_db_block] findBTerm clk] getNet] 44 28 0.25

# REPAIR
estimate_parasitics -placement
buffer_ports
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
