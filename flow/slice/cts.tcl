source flow/common.tcl
source flow/clock_pins.tcl
source flow/clock_reports.tcl
read_db $::env(OUT_DIR)/3_place.odb
# Scan enable free, so that hold repair covers the shift paths too.
set ::SIGNOFF_MODE layout
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-M6 -clock M4-M6

# CLOCK TREE
set detached [detach_macro_clocks]
# The tree builder's default skew limit is a tenth of the period. With the
# clock gates of release 1.1 it let the free port registers sit up to 38 ps
# ahead of the mean clock at SS and 28 ps behind it at FF, which the port
# budgets, counted from the mean, paid twice: in setup, and in hold buffers on
# the same input paths.
clock_tree_synthesis \
  -max_skew 25 \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -root_buf BUFx16f_ASAP7_75t_R \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -max_slew 50
attach_macro_clocks $detached
source flow/spares.tcl
hold_spare_flops

# The port budgets count from the mean clock arrival, which needs the tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5 -hold_missed_only
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_port_register_skew
report_clock_gate_checks
report_design_area

write_db $::env(OUT_DIR)/4_cts.odb
write_def $::env(OUT_DIR)/4_cts.def
