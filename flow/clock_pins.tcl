# SRAM CLOCKS
# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of the flops and costing hold buffers. An SRAM behind its own clock
# gate is left as it is: the gate's CLK pin is a sink of the register tree,
# and the gate drives the macro pin alone. The clock pin of an ungated SRAM
# is taken off the clock before the tree is built and hung on the nearest
# leaf net of the register tree after it, through a buffer of its own: an
# SRAM clock pin loads a leaf enough to slow the clock edge at its 24 flops
# past 60 ps.
proc gated_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match "ICG*" [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [gated_net [$pin getNet]]} {
      continue
    }
    lappend detached [list $inst [$pin getNet]]
    $pin disconnect
  }
  return $detached
}

proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]
  set ::macro_clock_count 0
  foreach pair $detached {
    lassign $pair inst root
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach buffer [$block getInsts] {
      if {![string match "clkbuf*" [$buffer getName]]} {
        continue
      }
      set output [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set net [$output getNet]
      set leaf 0
      foreach sink [$net getITerms] {
        if {[string match "SDFH*" [[[$sink getInst] getMaster] getName]]} {
          set leaf 1
          break
        }
      }
      if {!$leaf} {
        continue
      }
      lassign [$buffer getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set best $root
    }
    set name "clock_macro_[incr ::macro_clock_count]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts "macro clock: [$inst getName] through $name on [$best getName], [ord::dbu_to_microns $best_distance] um away"
  }
  puts "macro clock: $::macro_clock_count ungated macros hung on the register tree"
}
