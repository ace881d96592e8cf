source flow/common.tcl

# The top's long band wires took SLVT repeaters, which brought the routed
# top to the 35% SLVT cap, so its repair from the clock tree on uses none.
set_dont_use {BUF*_ASAP7_75t_SL}
read_db $::env(OUT_DIR)/4_cts.odb
set ::clock_tree_built 1
# Scan enable free, so that hold repair covers the shift paths too.
set ::SIGNOFF_MODE layout
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL ROUTE
global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt -verbose

# REPAIR
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $::env(OUT_DIR)/5_1_grt.odb
