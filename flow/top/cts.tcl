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

# SLICE CLOCK BALANCE
# The tree builder takes each slice's insertion delay from its timing view
# and balances the latest slice clock pins with the top's registers, but
# reaches the others up to 60 ps earlier, so their registers run ahead of
# the top's. Delay buffers in front of those pins bring each to the latest
# one at the slow corner, to within half a buffer's delay.
proc slow_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 [get_pins $pin_name]]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no slow-corner arrival of clk at $pin_name"
  }
  return [expr {($early + $late) / 2}]
}
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ula_slice"} {
    lappend slices $inst
  }
}
set target [tcl::mathfunc::max {*}[lmap inst $slices {slow_arrival "[$inst getName]/clk"}]]
set delay_cell BUFx4_ASAP7_75t_R
set added 0
foreach inst $slices {
  set pin_name "[$inst getName]/clk"
  set box [[$inst findITerm clk] getBBox]
  set outward [expr {[$box yCenter] > [[$inst getBBox] yCenter] ? 1.0 : -1.0}]
  set location [list [ord::dbu_to_microns [$box xCenter]] [expr {[ord::dbu_to_microns [$box yCenter]] + $outward}]]
  set before [slow_arrival $pin_name]
  set step 40.0
  for {set count 0} {$count < 8 && $target - [slow_arrival $pin_name] > $step / 2} {incr count} {
    set last [slow_arrival $pin_name]
    insert_buffer -buffer_cell $delay_cell -load_pins [list $pin_name] -location $location \
      -buffer_name slice_clock_delay -net_name slice_clock_delay_net
    incr added
    estimate_parasitics -placement
    set step [expr {[slow_arrival $pin_name] - $last}]
  }
  puts [format "slice clock: %s from %.1f to %.1f ps, target %.1f ps" $pin_name $before [slow_arrival $pin_name] $target]
}
puts "slice clock: $added delay buffers"
detailed_placement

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
