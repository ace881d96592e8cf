source flow/common.tcl
source flow/clock_reports.tcl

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

# SLICE CLOCK PINS
# The slice clock pins leave the clock while the tree is built, so that the
# tree serves the top's registers alone. Each pin is then hung on the tree
# where the slice's registers meet the top's (below).
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ula_slice"} {
    lappend slices $inst
    [$inst findITerm clk] disconnect
  }
}

# CLOCK TREES
# The tree of clk is built from the root buffer's output: the clock is
# defined there for the tree builder alone, and the SDC is read again after.
# Built so, the tree runs through the clock gates and balances each gate's
# registers against the free ones. Built net by net (-clk_nets with each
# gate's output listed), each gate's tree was left unbalanced against the
# rest, and the gated registers ran 110 to 180 ps after the free ones at SS,
# which put the free port registers 72 ps early against the mean.
create_clock -name clk -period [get_property [get_clocks clk] period] [get_pins clock_root/Y]
# The tree builder's default skew limit is a tenth of the period, which left
# the top's port registers spread over 130 ps at SS. Sign-off holds them to
# 5% of the period about their mean, so the skew is bounded here.
clock_tree_synthesis \
  -max_skew 20 \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -max_slew 50
source flow/spares.tcl
hold_spare_flops
read_sdc $::env(SDC_FILE)
if {[get_full_name [get_property [get_clocks clk] sources]] ne "clk"} {
  error "clock tree: clk is not defined on its port again after the tree"
}

# The wire from the clock pin on the west edge to the root at the centre is
# some 400 um long, and left alone it slowed the root's input edge to 386 ps.
repair_clock_nets

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# SLICE CLOCK BALANCE
# The slices' registers must be clocked with the top's own. Left to the tree
# builder, which takes each slice's insertion delay from its timing view,
# they ran up to 37 ps after the top's. The slice clock pins are therefore
# driven from the root, each by a buffer of its own beside the root, and
# delay buffers bring each pin to the latest one. The top's registers are
# then aimed at the slices' registers: their mean arrival at the slow corner
# must equal the slice pin's arrival plus the slice's own mean register
# latency, which the slice flow writes from its routed database. Buffers
# between the root and the top's tree delay the top's registers, or further
# delay buffers the slice pins, to within half a buffer's delay.
proc slow_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 [get_pins $pin_name]]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no slow-corner arrival of clk at $pin_name"
  }
  return [expr {($early + $late) / 2}]
}

proc top_register_mean {} {
  set times {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "ula_slice"} {
      lappend times [slow_arrival [get_full_name $pin]]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc slice_offset {} {
  set latest [tcl::mathfunc::max {*}[lmap inst $::slices {slow_arrival "[$inst getName]/clk"}]]
  return [expr {$latest + $::slice_latency - [top_register_mean]}]
}

proc delay_slice_pins {target} {
  foreach inst $::slices {
    set pin [$inst findITerm clk]
    set pin_name "[$inst getName]/clk"
    set box [$pin getBBox]
    set outward [expr {[$box yCenter] > [[$inst getBBox] yCenter] ? 1.0 : -1.0}]
    set location [list [ord::dbu_to_microns [$box xCenter]] [expr {[ord::dbu_to_microns [$box yCenter]] + $outward}]]
    set step 16.0
    for {set count 0} {$count < 16 && $target - [slow_arrival $pin_name] > $step / 2} {incr count} {
      set last [slow_arrival $pin_name]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin_name] -location $location \
        -buffer_name slice_clock_delay -net_name slice_clock_delay_net
      incr ::delay_buffers
      estimate_parasitics -placement
      set step [expr {max(8.0, [slow_arrival $pin_name] - $last)}]
    }
  }
}

set handle [open build/ula_slice/clock_latency_slow.txt]
set slice_latency [string trim [read $handle]]
close $handle
set delay_buffers 0

# SLICE BRANCHES
set root_net [$block findNet clock_root_net]
set tree_loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? [get_full_name [get_pins [$iterm getName]]] : [continue]}}]
foreach inst $slices {
  set name "slice_clock_tap_[$inst getName]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  $buffer setLocation $centre_x $centre_y
  $buffer setPlacementStatus PLACED
}
detailed_placement

# Each branch runs some 300 um from the root to its slice, which takes
# repeaters to keep the edge at the slice pin sharp.
repair_clock_nets
detailed_placement
estimate_parasitics -placement
set latest [tcl::mathfunc::max {*}[lmap inst $slices {slow_arrival "[$inst getName]/clk"}]]
delay_slice_pins $latest
puts [format "slice clock: offset of the slices' registers after the branches %+.1f ps" [slice_offset]]

# TOP REGISTER DELAY
set offset [slice_offset]
set step 20.0
for {set count 0} {$count < 24 && $offset > $step / 2} {incr count} {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $tree_loads -location \
    [list [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]] \
    -buffer_name top_clock_delay -net_name top_clock_delay_net
  incr delay_buffers
  estimate_parasitics -placement
  set last $offset
  set offset [slice_offset]
  set step [expr {max(8.0, $last - $offset)}]
}
delay_slice_pins [expr {[top_register_mean] - $slice_latency}]
detailed_placement
estimate_parasitics -placement
puts "slice clock: $delay_buffers delay buffers"
set top_mean [top_register_mean]
foreach inst $slices {
  puts [format "slice clock: %s registers %+.1f ps from the top's at the slow corner" [$inst getName] \
    [expr {[slow_arrival "[$inst getName]/clk"] + $slice_latency - $top_mean}]]
}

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
report_clock_gate_checks
report_design_area

write_db $::env(OUT_DIR)/4_cts.odb
write_def $::env(OUT_DIR)/4_cts.def
