set corner $::env(CORNER)
set started [clock seconds]
set failures 0

proc elapsed {} {
  expr {[clock seconds] - $::started}
}

proc fail {text} {
  incr ::failures
  puts "FAIL $::corner $text"
}

# Runs a script with its output held back and returns that output. An error
# is raised again after the output is shown, because OpenSTA's own
# with_output_to_variable returns errors as if they were results.
proc quietly {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts $text
    error $message
  }
  return $text
}

proc picoseconds {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

proc load_count {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      incr count
    }
  }
  $pins finish
  return $count
}

# LIBRARIES
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# NETLISTS
set text [quietly {
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design katla_ula
}]

# Fill, decap and tap cells have no timing view, so they link as black boxes.
# Any other black box is a missing library or netlist.
set boxes [lsort -unique [regexp -all -inline {module \S+ not found} $text]]
foreach box $boxes {
  set cell [lindex $box 1]
  if {![regexp {^(FILLER|FILLERxp5|DECAPx[0-9]+|TAPCELL)_ASAP7_75t_(L|R|SL)$} $cell]} {
    error "$cell has no timing view and no module"
  }
}

set slices [get_cells -filter "ref_name == ula_slice" *]
if {![llength $slices]} {
  error "katla_ula holds no ula_slice"
}
puts "$corner: linked katla_ula with [llength $slices] slices in [elapsed] s"

# PARASITICS
# A SPEF that names pins or nets the netlist lacks was written from another
# layout, so its warnings stop the run.
set text [quietly {
  read_spef $::env(TOP_SPEF)
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
  }
}]
if {[string match "*Warning*" $text]} {
  puts [join [lrange [split $text \n] 0 19] \n]
  error "the parasitics do not match the netlists"
}

# An output that nothing reads, such as an SRAM's unused read data or a full
# adder's spare carry, has no wire and needs no parasitics.
set text [quietly {report_parasitic_annotation -report_unannotated}]
set missing {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [load_count $pin] > 0} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  puts [join [lrange $missing 0 19] \n]
  error "[llength $missing] pins on loaded nets have no parasitics"
}
puts "$corner: read the parasitics by [elapsed] s, every loaded net annotated"

# CONSTRAINTS
# The port budgets count from the register that the top's constraints
# choose for the top alone, not from the mean over the slices' registers.
set handle [open $::env(REFERENCE_FILE)]
set ::top_reference_pin [string trim [read $handle]]
close $handle
if {[get_pins -quiet $::top_reference_pin] eq ""} {
  error "the reference register $::top_reference_pin is not in the flat design"
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
puts "$corner: port budgets count from $::top_reference_pin"

# The SRAM models have a typical view only. The slice's constraints derate
# them by 10% in place of 5%, and the flat run must do the same.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# SLACK
set boundary [get_pins -of_objects $slices]
set across [list -through $boundary]
set kinds [list "setup, all paths" max {} "hold, all paths" min {} \
  "setup, across levels" max $across "hold, across levels" min $across]
close [open $::env(REPORT_FILE) w]
foreach {kind delay filter} $kinds {
  set ranked {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 5 -sort_by_slack {*}$filter] {
    lappend ranked [list [$end slack] $end]
  }
  set ends [lmap entry [lrange [lsort -real -index 0 $ranked] 0 4] {lindex $entry 1}]
  if {![llength $ends]} {
    fail "$kind: no path found"
    continue
  }

  puts "\n$corner $kind"
  foreach end $ends {
    set start [[[$end path] start_path] pin]
    puts [format "  %8s  %s -> %s" [picoseconds [$end slack]] [get_full_name $start] [get_full_name [$end pin]]]
  }
  set worst [[lindex $ends 0] slack]
  if {$worst < 0} {
    fail "$kind: worst slack [picoseconds $worst] ps"
  }

  sta::redirect_file_append_begin $::env(REPORT_FILE)
  puts "$corner $kind"
  sta::report_path_ends $ends
  sta::redirect_file_end
}
puts "\n$corner: timed by [elapsed] s"

# CLOCK LATENCY
# Each register's clock arrival is taken midway between early and late.
set slice_names [lmap slice $slices {get_full_name $slice}]
set latency {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} continue
  set group [lindex [split [get_full_name $pin] /] 0]
  if {$group ni $slice_names} {
    set group katla_ula
  }
  dict lappend latency $group [expr {($early + $late) / 2}]
}

puts "\n$corner clock latency of clk at the registers (ps)"
puts [format "  %-10s %9s %8s %8s %8s" group registers min mean max]
set mean {}
foreach group [concat katla_ula $slice_names] {
  if {![dict exists $latency $group]} {
    puts [format "  %-10s %9d" $group 0]
    continue
  }
  set times [dict get $latency $group]
  dict set mean $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "  %-10s %9d %8.1f %8.1f %8.1f" $group [llength $times] \
    [tcl::mathfunc::min {*}$times] [dict get $mean $group] [tcl::mathfunc::max {*}$times]]
}

# Every slice comes from one netlist, so each must have as many clocked registers.
set counts [lmap group $slice_names {
  expr {[dict exists $latency $group] ? [llength [dict get $latency $group]] : 0}
}]
set expected [tcl::mathfunc::max {*}$counts]
foreach group $slice_names count $counts {
  if {$count < $expected} {
    fail "$group: clk reaches $count registers, against $expected in another slice"
  }
}
if {![dict exists $mean katla_ula]} {
  fail "katla_ula: clk reaches no register"
}

if {[dict exists $mean katla_ula] && [dict size $mean] > 1} {
  set slice_means [dict values [dict remove $mean katla_ula]]
  set all [concat {*}[dict values $latency]]
  puts [format "  slice means against the top's mean: %+.1f to %+.1f ps" \
    [expr {[tcl::mathfunc::min {*}$slice_means] - [dict get $mean katla_ula]}] \
    [expr {[tcl::mathfunc::max {*}$slice_means] - [dict get $mean katla_ula]}]]
  puts [format "  spread over all registers: %.1f ps" [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}

if {[dict exists $mean katla_ula]} {
  set reference [get_pins $::top_reference_pin]
  set arrival [expr {([get_property $reference arrival_min_rise] + [get_property $reference arrival_max_rise]) / 2}]
  puts [format "  reference register at %.1f ps, the top's mean at %.1f ps" $arrival [dict get $mean katla_ula]]
}

puts "\n$corner: done in [elapsed] s, $failures failures"
exit [expr {$failures > 0}]
