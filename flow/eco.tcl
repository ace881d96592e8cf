source flow/common.tcl
source flow/clock_reports.tcl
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
# and resized cells move. Setup repair changes only cells of failing paths,
# because its buffering on the routed die took some 4,000 nets off their
# wires, and the detours of their new routes cost over 100 ps.
set block [ord::get_db_block]
if {[info exists ::env(ECO_HOOK)]} {
  source $::env(ECO_HOOK)
}
remove_fillers
global_route -start_incremental

# HOLD BUFFERS ON LATE PATHS
# The earlier stages pad hold on estimated wires, and after routing a few of
# their buffers sit on paths that miss setup. Such buffers come out, nearest the
# endpoint first, as far as the endpoint keeps the hold margin with 15 ps to
# spare for each one taken (a BUFx2 adds about 12 ps at FF here). The hold
# repair below puts back any that falls short.
set late_buffers {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  set hold_end [lindex [find_timing_paths -path_delay min -to [$path_end pin]] 0]
  set pads {}
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL"} {
      continue
    }
    set name [get_full_name $inst]
    if {[string match hold* $name] && [string match BUF* [get_property $inst ref_name]] && $name ni $pads} {
      lappend pads $name
    }
  }
  set spare [expr {int(floor(([$hold_end slack] * 1e12 - 10) / 15))}]
  if {$spare > 0 && [llength $pads]} {
    lappend late_buffers {*}[lrange $pads end-[expr {$spare - 1}] end]
  }
  puts [format "late path to %s: setup %.1f ps, hold %.1f ps, hold buffers %s" [get_full_name [$path_end pin]] \
    [expr {[$path_end slack] * 1e12}] [expr {[$hold_end slack] * 1e12}] $pads]
}
set late_buffers [lsort -unique $late_buffers]
puts "hold buffers on late paths: [llength $late_buffers]"
if {[llength $late_buffers]} {
  remove_buffers {*}$late_buffers
}

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
repair_design -slew_margin 10 -cap_margin 10
# Hold repair keeps 25 ps of setup on the paths it pads. Left free, it put
# 1,761 buffers on the slice's shift and port paths, many where a port's
# hold-short input joins a setup-critical one, and took setup from +22 to +1.5 ps.
# It aims at 15 ps of hold, because sign-off read the slice's shift paths
# 2.5 ps below the 12 ps that this stage had left (run S15).
repair_timing -hold -hold_margin 15 -setup_margin 25 -hold_missed_only
repair_timing -setup -setup_margin 20 -repair_tns 100 -few_cells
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
report_clock_skew
report_port_register_skew
report_clock_gate_checks

write_db $::env(OUT_DIR)/6_eco.odb
write_def $::env(OUT_DIR)/6_eco.def
write_verilog $::env(OUT_DIR)/6_eco.v
