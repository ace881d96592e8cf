# The tree stage balances the slices' registers against the top's on
# placement estimates, and once routed the slices ran up to 49 ps late. The
# offsets are read here on the extracted wires at the slow corner alone.
# Whole delay buffers are added or taken off at each slice clock pin, or in
# front of the top's tree, and the changed nets are routed again. The rest
# is trimmed by turning buffers from RVT to LVT, which keeps each cell's
# outline and pins, so no wire moves.
set balance_block [ord::get_db_block]
set balance_limit 10.0
# Each round of buffer steps reroutes the branches and can move a settled
# slice by 20 ps, so the rounds stop as soon as every slice is within 7 ps.
set balance_target 7.0
set balance_delay_cell BUFx2_ASAP7_75t_R

set handle [open build/ula_slice/clock_latency_slow.txt]
set balance_latency [string trim [read $handle]]
close $handle
if {![string is double -strict $balance_latency]} {
  error "slice clock: no slice register latency in build/ula_slice/clock_latency_slow.txt"
}

set balance_slices {}
foreach inst [$balance_block getInsts] {
  if {[[$inst getMaster] getName] eq "ula_slice"} {
    lappend balance_slices $inst
  }
}
if {![llength $balance_slices]} {
  error "slice clock: no ula_slice in the top"
}

# Arrivals are read for the slow scene alone. The early and late figures
# of a pin's properties mix the two corners in this session.
proc slow_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 [get_pins $pin_name]]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "slice clock: no slow-corner arrival of clk at $pin_name"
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
  if {[llength $times] < 100} {
    error "slice clock: only [llength $times] top registers have a slow-corner clock arrival"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc slice_offsets {} {
  set mean [top_register_mean]
  set offsets {}
  foreach inst $::balance_slices {
    set name [$inst getName]
    dict set offsets $name [expr {[slow_arrival $name/clk] + $::balance_latency + [dict get $::balance_correction $name] - $mean}]
  }
  return $offsets
}

# The slice's own latency comes from a clock port with an ideal edge, and
# in the flat design the slices' registers ran 20 ps later than that from
# the pin. Each round therefore times the whole chip flat at the slow corner,
# with the slice's routed netlist and parasitics, and the difference to the
# figure above is carried as a correction for each slice.
proc flat_offsets {label} {
  write_verilog $::env(OUT_DIR)/5_2_balance.v
  set ::env(TOP_NETLIST) $::env(OUT_DIR)/5_2_balance.v
  set ::env(TOP_SPEF) $::env(OUT_DIR)/5_2_balance.spef
  if {[catch {exec sta -no_init -no_splash -threads $::env(LAYOUT_THREADS) -exit flow/top/flat_clock.tcl 2>@1} text]} {
    puts $text
    error "slice clock: the flat clock timing failed"
  }
  set means {}
  foreach line [split $text \n] {
    if {[scan $line "flat clock: %s %d %f" group count mean] == 3} {
      dict set means $group $mean
    }
  }
  if {![dict exists $means katla_ula]} {
    puts $text
    error "slice clock: the flat clock timing gave no mean for the top's registers"
  }
  set ::balance_correction [dict map {name offset} $::balance_correction {expr {0.0}}]
  set estimates [slice_offsets]
  set offsets {}
  foreach inst $::balance_slices {
    set name [$inst getName]
    if {![dict exists $means $name]} {
      error "slice clock: the flat clock timing gave no mean for $name"
    }
    set offset [expr {[dict get $means $name] - [dict get $means katla_ula]}]
    dict set offsets $name $offset
    dict set ::balance_correction $name [expr {$offset - [dict get $estimates $name]}]
    puts [format "slice clock: %-12s %s registers %+.1f ps from the top's at the slow corner, flat (%+.1f ps on the slice's own latency)" \
      $label $name $offset [dict get $estimates $name]]
  }
  return $offsets
}

proc report_slice_offsets {label offsets} {
  foreach {name offset} $offsets {
    puts [format "slice clock: %-12s %s registers %+.1f ps from the top's at the slow corner" $label $name $offset]
  }
}

# The cells of a branch, from the slice pin back to the root
proc branch_cells {slice_name} {
  set cells {}
  set pin [get_pins $slice_name/clk]
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {$name eq "clock_root" || ![string match BUF* [get_property $cell ref_name]]} {
      break
    }
    lappend cells $name
    set pin [get_pins $name/A]
  }
  return $cells
}

proc top_delay_chain {} {
  set chain {}
  set net [$::balance_block findNet clock_root_net]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match top_clock_delay* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $chain
    }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
}


# Buffer delay at the slow corner, from the delay buffers already in place
proc delay_step {} {
  set steps {}
  foreach inst [$::balance_block getInsts] {
    if {[string match slice_clock_delay* [$inst getName]]} {
      lappend steps [expr {[slow_arrival "[$inst getName]/Y"] - [slow_arrival "[$inst getName]/A"]}]
    }
  }
  if {[llength $steps] < 2} {
    return 16.0
  }
  set steps [lsort -real $steps]
  return [lindex $steps [expr {[llength $steps] / 2}]]
}

# Fine trim: the top's delay buffers are turned to LVT while the earliest
# slice gains by it and no slice passes the target, then a late slice is
# brought forward by turning the buffers of its branch to LVT, one at a time
# from the slice end, while that helps.
proc trim_branches {offsets} {
  set swaps 0
  foreach inst [top_delay_chain] {
    set earliest [tcl::mathfunc::min {*}[dict values $offsets]]
    if {$earliest >= -$::balance_target / 2} {
      break
    }
    set cell [$inst getName]
    set master [get_property [get_cells $cell] ref_name]
    if {![string match *_R $master]} {
      continue
    }
    replace_cell $cell [regsub {_R$} $master _L]
    # A swap that takes the latest slice past the target is undone too: in
    # T13 one took u_slice5 from +6.1 to +12.2 ps while u_slice2 gained 6.
    set trimmed [slice_offsets]
    if {[tcl::mathfunc::min {*}[dict values $trimmed]] > $::balance_target / 2 ||
        [tcl::mathfunc::max {*}[dict values $trimmed]] > $::balance_target} {
      replace_cell $cell $master
      break
    }
    set offsets $trimmed
    incr swaps
  }

  foreach inst $::balance_slices {
    set name [$inst getName]
    set offset [dict get $offsets $name]
    set mean [expr {[slow_arrival $name/clk] + $::balance_latency - $offset}]
    foreach cell [branch_cells $name] {
      if {$offset <= $::balance_target / 2} {
        break
      }
      set master [get_property [get_cells $cell] ref_name]
      if {![string match *_R $master]} {
        continue
      }
      replace_cell $cell [regsub {_R$} $master _L]
      set trimmed [expr {[slow_arrival $name/clk] + $::balance_latency - $mean}]
      if {abs($trimmed) >= abs($offset)} {
        replace_cell $cell $master
        break
      }
      set offset $trimmed
      incr swaps
    }
  }
  return $swaps
}

# Coarse step: the top's tree is delayed until no slice is more than half a
# buffer early against it after its own delay buffers are taken off, then
# each slice pin gets or loses whole delay buffers to land at or just after
# the top.
proc step_branches {offsets step} {
  set changes 0
  set chain [top_delay_chain]
  set top_step [expr {[llength $chain] ? [slow_arrival "[[lindex $chain end] getName]/Y"] - [slow_arrival "[[lindex $chain end] getName]/A"] : 20.0}]
  set shift 0
  foreach inst $::balance_slices {
    set name [$inst getName]
    set removable [llength [lsearch -all -glob [branch_cells $name] slice_clock_delay*]]
    set floor [expr {[dict get $offsets $name] - $removable * $step}]
    set shift [expr {max($shift, int(ceil(($floor - $step / 2) / $top_step)))}]
  }

  for {set count 0} {$count < $shift} {incr count} {
    set chain [top_delay_chain]
    set driver [expr {[llength $chain] ? [lindex $chain end] : [$::balance_block findInst clock_root]}]
    set net [[$driver findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match slice_clock_tap* [[$iterm getInst] getName]]} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    set location [$driver getLocation]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $loads \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
      -buffer_name top_clock_delay -net_name top_clock_delay_net
    incr changes
  }

  foreach inst $::balance_slices {
    set name [$inst getName]
    set offset [expr {[dict get $offsets $name] - $shift * $top_step}]
    set count [expr {int(ceil(-$offset / $step - 0.25))}]
    set delays [lsearch -all -inline -glob [branch_cells $name] slice_clock_delay*]
    if {$count < 0} {
      set removed [lrange $delays 0 [expr {min(-$count, [llength $delays]) - 1}]]
      if {[llength $removed]} {
        remove_buffers {*}$removed
        incr changes [llength $removed]
      }
      continue
    }
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set outward [expr {[$box yCenter] > [[$inst getBBox] yCenter] ? 1.0 : -1.0}]
    set location [list [ord::dbu_to_microns [$box xCenter]] [expr {[ord::dbu_to_microns [$box yCenter]] + $outward}]]
    for {set added 0} {$added < $count} {incr added} {
      insert_buffer -buffer_cell $::balance_delay_cell -load_pins [list $name/clk] -location $location \
        -buffer_name slice_clock_delay -net_name slice_clock_delay_net
      incr changes
    }
  }
  puts [format "slice clock: %d top delay buffers added, %d branch changes, buffer steps %.1f and %.1f ps" \
    $shift [expr {$changes - $shift}] $top_step $step]
  return $changes
}

# ROUNDS
set balance_correction {}
foreach inst $balance_slices {
  dict set balance_correction [$inst getName] 0.0
}
extract_for_timing $::env(OUT_DIR)/5_2_balance.spef
set offsets [flat_offsets "as routed"]
for {set round 1} {$round <= 3} {incr round} {
  if {[trim_branches $offsets]} {
    set offsets [slice_offsets]
    report_slice_offsets "trimmed" $offsets
  }
  set worst [tcl::mathfunc::max {*}[lmap offset [dict values $offsets] {expr {abs($offset)}}]]
  if {$worst <= $balance_target} {
    break
  }

  # Held by name, since a delay buffer taken out in this round is destroyed.
  set held {}
  foreach inst [$balance_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held [$inst getName]
    }
  }
  global_route -start_incremental
  set changes [step_branches $offsets [delay_step]]
  foreach name $held {
    set inst [$balance_block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  global_route -end_incremental
  if {!$changes} {
    break
  }
  detailed_route -output_drc $::env(OUT_DIR)/5_2_route_drc.rpt -verbose 1
  extract_for_timing $::env(OUT_DIR)/5_2_balance.spef
  set offsets [flat_offsets "round $round"]
}

set offsets [flat_offsets "balanced"]
set worst [tcl::mathfunc::max {*}[lmap offset [dict values $offsets] {expr {abs($offset)}}]]
if {$worst > $balance_limit} {
  error [format "slice clock: a slice's registers are %.1f ps from the top's after balancing" $worst]
}
