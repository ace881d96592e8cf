source flow/common.tcl

# The top's long band wires took SLVT repeaters, which brought the routed
# top to the 35% SLVT cap, so its repair from the clock tree on uses none.
set_dont_use {BUF*_ASAP7_75t_SL}
read_db $::env(OUT_DIR)/5_1_grt.odb
set ::clock_tree_built 1
# Scan enable free, so that hold repair covers the shift paths too.
set ::SIGNOFF_MODE layout
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED ROUTE
detailed_route -output_drc $::env(OUT_DIR)/5_2_route_drc.rpt -verbose 1

# SLICE CLOCK BALANCE
source flow/top/clock_balance.tcl

# FILL
filler_placement {DECAP* FILLER*}
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(OUT_DIR)/5_route.odb
write_def $::env(OUT_DIR)/5_route.def
write_verilog $::env(OUT_DIR)/5_route.v
