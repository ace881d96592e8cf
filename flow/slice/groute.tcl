source flow/common.tcl
source flow/clock_reports.tcl
read_db $::env(OUT_DIR)/4_cts.odb
set ::clock_tree_built 1
# Scan enable free, so that hold repair covers the shift paths too.
set ::SIGNOFF_MODE layout
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-M6 -clock M4-M6

# GLOBAL ROUTE
global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt -verbose

# REPAIR
# Hold goes first and pads only the ends that miss its margin. Run after the
# setup repair, it put some 2,200 buffers into a crowded die, and the router
# then gave up its incremental update and routed every net anew.
estimate_parasitics -global_routing
repair_design
repair_timing -hold -hold_margin 5 -hold_missed_only
repair_timing -setup -setup_margin 20 -repair_tns 100
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_port_register_skew
report_clock_gate_checks
report_design_area

write_db $::env(OUT_DIR)/5_1_grt.odb
