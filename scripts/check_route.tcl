# Holds a routed level to what CI requires of it: every macro legal, every
# supply pin on a supply net, every signal net routed, no router violation
# left, and (CHECK=slack) no negative setup or hold slack at SS.
# Usage: LEVEL=... CHECK=route|slack DEF_FILE=... DRC_REPORT=... LEF_FILES=...
#   LIB_FILES=... SDC_FILE=... openroad -exit scripts/check_route.tcl
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set failures 0
proc result {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

if {$::env(CHECK) eq "route"} {
  # PLACEMENT
  # The placer's padding is a preference, not a rule, so it is not checked.
  set_placement_padding -global -left 0 -right 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set_placement_padding -instances [$inst getName] -left 0 -right 0
    }
  }
  set illegal [catch {check_placement -verbose} message]
  result [expr {!$illegal}] "placement legal, macros included"

  # SUPPLIES
  set open_supply 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open_supply
      }
    }
  }
  result [expr {$open_supply == 0}] "every supply pin on a supply net ($open_supply open)"

  # SIGNAL NETS
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
      if {$unrouted <= 5} {
        puts "  unrouted: [$net getName]"
      }
    }
  }
  result [expr {$unrouted == 0}] "every signal net routed ($unrouted unrouted)"

  # ROUTER VIOLATIONS
  if {![file exists $::env(DRC_REPORT)]} {
    result 0 "router report $::env(DRC_REPORT) exists"
  } else {
    set handle [open $::env(DRC_REPORT)]
    set violations [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    result [expr {$violations == 0}] "no router violation ($violations left)"
  }
} else {
  # SLACK
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  # The timer takes extracted parasitics only through a SPEF.
  set spef [file rootname $::env(DEF_FILE)]_check.spef
  write_spef $spef
  read_spef $spef
  # The timer answers in seconds.
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  result [expr {$setup >= 0}] [format "setup slack at SS %.1f ps" $setup]
  result [expr {$hold >= 0}] [format "hold slack at SS %.1f ps" $hold]
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
}

puts [format "route check: %s %s, %d failed" $::env(LEVEL) $::env(CHECK) $failures]
if {$failures > 0} {
  exit 1
}
