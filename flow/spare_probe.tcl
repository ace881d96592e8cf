# A metal-only change on a level's final database, as a trial of its spares.
# Two spare inverters, an INVx1 and an INVx2 of the group nearest the
# target, go in series into the D input of the register with the most setup
# slack whose D net has that one load. The logic is unchanged; only the
# spares' pins, the tie net and the target's net get new wires, and no cell
# is added, removed or moved. The result goes to OUT_DIR for the sign-off
# command's [frozen] check against the final layout.
source flow/common.tcl
source flow/spare_query.tcl
read_db $::env(START_ODB)
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
extract_for_timing $::env(OUT_DIR)/start.spef
report_worst_slack -max
report_worst_slack -min
set block [ord::get_db_block]

# TARGET
# A synchronizer's stages (u_sync_*) are left out: delay between them takes
# time from a metastable state to settle.
set target {}
set target_slack 0
foreach pin [all_registers -data_pins -edge_triggered] {
  set name [get_full_name $pin]
  if {![string match */D $name] || [string match spare_* $name] || [string match *u_sync_* $name]} {
    continue
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && $slack > $target_slack && $slack < 1e6} {
    set target $name
    set target_slack $slack
  }
}
if {$target eq {}} {
  puts "spare probe: no register D pin with one load and setup slack"
  exit 1
}
set load [$block findITerm $target]
set net [$load getNet]
set box [[$load getInst] getBBox]
set x [ord::dbu_to_microns [$box xCenter]]
set y [ord::dbu_to_microns [$box yCenter]]
puts [format "spare probe: target %s at %.2f %.2f, net %s, setup slack %.1f ps" \
  $target $x $y [$net getName] $target_slack]

# CONNECTIONS
# The spares and their tie net are dont_touch: cleared on what is edited.
global_route -start_incremental
set found {}
foreach type {inv_x1 inv_x2} {
  set spare [nearest_spare $type $x $y]
  if {![llength $spare]} {
    puts "spare probe: no unused $type"
    exit 1
  }
  puts [format "spare probe: %s (%s) at %.2f %.2f, %.2f um from the target" {*}$spare]
  lappend found [$block findInst [lindex $spare 0]]
}
lassign $found first second
set touched [list $net]
foreach inst $found {
  $inst setDoNotTouch 0
  set input [$inst findITerm A]
  set tie [$input getNet]
  $tie setDoNotTouch 0
  lappend touched $tie
  $input disconnect
}
set middle [odb::dbNet_create $block spare_probe_n1]
set last [odb::dbNet_create $block spare_probe_n2]
[$first findITerm A] connect $net
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
[$second findITerm Y] connect $last
$load disconnect
$load connect $last
foreach touched_net [lsort -unique $touched] {
  if {[$touched_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$touched_net getWire]
  }
  puts "spare probe: wires destroyed on [$touched_net getName]"
}
global_route -end_incremental
detailed_route -output_drc $::env(OUT_DIR)/probe_drc.rpt -verbose 1
global_connect

# REPORTS
extract_for_timing $::env(OUT_DIR)/probe.spef
report_worst_slack -max
report_worst_slack -min
report_checks -through [get_pins [$second getName]/Y] -path_delay max
report_checks -through [get_pins [$second getName]/Y] -path_delay min
write_db $::env(OUT_DIR)/final.odb
write_def $::env(OUT_DIR)/final.def
write_verilog $::env(OUT_DIR)/final.v
