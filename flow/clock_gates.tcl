# Each clock gate is placed by its own sinks after global placement. A gate
# in front of a macro goes just outside the macro's clock pin, so that the
# gated net is a few microns long. Any other gate goes to the centre of the
# registers behind it, which keeps its gated tree and its enable paths short.
# The detailed placement that follows makes the places legal.
proc clock_gate_sinks {gate} {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc place_clock_gates {} {
  set block [ord::get_db_block]
  set step [ord::microns_to_dbu 1.0]
  set placed 0

  foreach gate [$block getInsts] {
    if {![string match "ICG*" [[$gate getMaster] getName]]} {
      continue
    }
    set sinks [clock_gate_sinks $gate]
    if {![llength $sinks]} {
      puts "clock gate: [$gate getName] drives nothing"
      continue
    }

    # MACRO GATES
    set macro_pin ""
    foreach sink $sinks {
      if {[[[$sink getInst] getMaster] isBlock]} {
        set macro_pin $sink
        break
      }
    }
    if {$macro_pin ne ""} {
      set macro [$macro_pin getInst]
      lassign [$macro_pin getAvgXY] found pin_x pin_y
      set box [$macro getBBox]
      # The pin edge faces away from the macro's centre.
      if {$pin_x < [$box xCenter]} {
        set x [expr {[$box xMin] - $step - [[$gate getMaster] getWidth]}]
      } else {
        set x [expr {[$box xMax] + $step}]
      }
      set y [expr {int($pin_y)}]
      set kind "beside [$macro getName]"
    } else {

      # REGISTER GATES
      set sum_x 0
      set sum_y 0
      foreach sink $sinks {
        set box [[$sink getInst] getBBox]
        incr sum_x [$box xCenter]
        incr sum_y [$box yCenter]
      }
      set x [expr {$sum_x / [llength $sinks]}]
      set y [expr {$sum_y / [llength $sinks]}]
      set kind "at the centre of [llength $sinks] sinks"
    }

    lassign [$gate getLocation] old_x old_y
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
    $gate setPlacementStatus PLACED
    incr placed
    puts [format "clock gate: %s %s, moved %.1f um" [$gate getName] $kind \
      [ord::dbu_to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]]]
  }
  puts "clock gate: $placed gates placed"
}
