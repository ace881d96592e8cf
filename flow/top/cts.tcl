source flow/common.tcl

# The top's long band wires took SLVT repeaters, which brought the routed
# top to the 35% SLVT cap, so its repair from the clock tree on uses none.
set_dont_use {BUF*_ASAP7_75t_SL}
read_db $::env(OUT_DIR)/3_place.odb
# Scan enable free, so that hold repair covers the shift paths too.
set ::SIGNOFF_MODE layout
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# CLOCK ROOT
# The core clock enters on the west edge but its loads are spread along the
# whole band and the six slices. A root buffer at the band's centre takes
# every load, so that the tree below it is balanced from the middle and the
# west skid registers see the same latency as the east port registers.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set clock_net [[$block findBTerm clk] getNet]
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] clock_root]
set root_net [odb::dbNet_create $block clock_root_net]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net
$root setLocation $centre_x $centre_y
$root setPlacementStatus PLACED
detailed_placement
global_connect

# CLOCK TREES
clock_tree_synthesis \
  -clk_nets {clock_root_net pclk} \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -max_slew 50

# The wire from the clock pin on the west edge to the root at the centre is
# some 400 um long, and left alone it slowed the root's input edge to 386 ps.
repair_clock_nets

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_design_area

write_db $::env(OUT_DIR)/4_cts.odb
write_def $::env(OUT_DIR)/4_cts.def
