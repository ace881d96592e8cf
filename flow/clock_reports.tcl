# GATING CHECKS
# The enable of every gate is timed against its clock as a setup and a hold
# check. A gate whose ENA or SE net is tied passes no rising edge in the
# timer, so its registers go untimed here while sign-off times them: such a
# gate is named, and the stage fails.
proc report_clock_gate_checks {} {
  set enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]
  puts "clock gating: [llength $enables] gate enables"
  if {![llength $enables]} {
    return
  }
  foreach delay {max min} {
    set worst [lindex [find_timing_paths -path_delay $delay -to $enables -group_path_count 1] 0]
    if {$worst ne ""} {
      puts [format "clock gating: worst %s slack %.1f ps at %s" $delay \
        [expr {[$worst slack] * 1e12}] [get_full_name [$worst pin]]]
    }
  }
  report_checks -path_delay min_max -to $enables -format full_clock_expanded

  set tied 0
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match "ICG*" [[$gate getMaster] getName]]} {
      continue
    }
    foreach pin {ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net eq "NULL"} {
        puts "clock gating: [$gate getName]/$pin is open"
        incr tied
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match "TIE*" [[[$iterm getInst] getMaster] getName]]} {
          puts "clock gating: [$gate getName]/$pin is tied"
          incr tied
        }
      }
    }
  }
  if {$tied} {
    error "$tied clock gate pins tied or open, whose registers the timer would leave unclocked"
  }
}

# PORT REGISTER SKEW
# Sign-off holds the registers on port paths to a window about the mean
# clock arrival of all registers. Arrivals here are the late ones, which in a
# session with both corners are those of the slow corner. The scan enable
# reaches every flop and is left out.
proc report_port_register_skew {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $late]} {
      dict set arrivals [get_full_name $pin] $late
    }
  }
  if {![dict size $arrivals]} {
    puts "port register skew: no clocked register"
    return
  }
  set times [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

  set port_registers {}
  set ends [concat [get_fanout -from [delete_from_list [all_inputs -no_clocks] [get_ports scan_en]] -endpoints_only] \
    [get_fanin -to [all_outputs] -startpoints_only]]
  foreach pin $ends {
    lappend port_registers [regsub {/[^/]+$} [get_full_name $pin] ""]
  }
  set offsets {}
  foreach name [lsort -unique $port_registers] {
    foreach key [list $name/CLK $name/clk] {
      if {[dict exists $arrivals $key]} {
        lappend offsets [expr {[dict get $arrivals $key] - $mean}]
      }
    }
  }
  puts [format "clock arrival: %d registers, mean %.1f ps, from %.1f to %.1f ps" [llength $times] $mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  if {[llength $offsets]} {
    puts [format "port register skew: %d registers, %+.1f to %+.1f ps from the mean" [llength $offsets] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
}
