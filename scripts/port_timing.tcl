# DESIGN
read_lef $::env(TECH_LEF)
if {$::env(SIDE) eq "layout"} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_def $::env(DEF_FILE)
  read_spef $::env(SPEF_FILE)
} else {
  read_lef $::env(VIEW_LEF)
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $::env(WRAPPER)
  link_design katla_ula_view
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)

# PORT DELAYS
# The SDC comes without its port budgets, so that the layout and the view both
# count from the clock pin, as a timing view does.
set pclk_ports [get_ports {apb_* presetn scan_in[27] scan_out[27]}]
set skip {clk pclk scan_en}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $skip} {
    continue
  }
  set clock [expr {$port in $pclk_ports ? "pclk" : "clk"}]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# SLACKS
proc worst {side port} {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set slack ""
  foreach path_end [find_timing_paths $direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set value [expr {[$path_end slack] * 1e12}]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
}
set handle [open $::env(REPORT_FILE) w]
puts $handle "port\tdirection\tclock\tsetup_slack_ps\thold_slack_ps"
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $skip} {
    continue
  }
  set clock [expr {$port in $pclk_ports ? "pclk" : "clk"}]
  puts $handle "$name\t[get_property $port direction]\t$clock\t[worst max $port]\t[worst min $port]"
}
close $handle

# The port budgets of the SDC count from these arrivals.
if {$::env(SIDE) eq "layout"} {
  puts [format "port_timing: mean register clock arrival, clk %.1f ps, pclk %.1f ps" [mean_clock_arrival clk] [mean_clock_arrival pclk]]
}
puts "port_timing: $::env(SIDE) side written to $::env(REPORT_FILE)"
