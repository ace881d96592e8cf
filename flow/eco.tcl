source flow/common.tcl
read_db $::env(OUT_DIR)/5_route.odb
set ::clock_tree_built 1
# Scan enable free, so that hold repair covers the shift paths too.
set ::SIGNOFF_MODE layout
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# TIMING ON THE ROUTED WIRES
extract_for_timing $::env(OUT_DIR)/5_route.spef
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Slew and capacitance first, then hold, then setup, each with a margin for
# what extraction after the new wires moves and for the sign-off timer,
# which read 4 ps worse on the slice's input ports than this stage. Only new
# and resized cells move.
set block [ord::get_db_block]
if {[info exists ::env(ECO_HOOK)]} {
  source $::env(ECO_HOOK)
}
remove_fillers
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 10
repair_timing -setup -setup_margin 20 -repair_tns 100
foreach inst $held {
  $inst setPlacementStatus PLACED
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(OUT_DIR)/6_eco_drc.rpt -verbose 1
filler_placement {DECAP* FILLER*}
global_connect

# REPORTS
extract_for_timing $::env(OUT_DIR)/6_eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(OUT_DIR)/6_eco.odb
write_def $::env(OUT_DIR)/6_eco.def
write_verilog $::env(OUT_DIR)/6_eco.v
