# Scan flops are stitched into chains by location after global placement.
# Flops are taken in bands of 10 um from south to north, alternately west to
# east and east to west, and the ordered list is cut into equal chains. A
# chain starts on its scan_in port and ends on a buffer that drives its
# scan_out port. The chain list names the port index of each chain and the
# clock port whose flops it takes, so no chain crosses domains. The walk
# from the clock port passes through clock gates to the flops behind them,
# and the gates themselves join no chain.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|CKBUF|HB|ICG)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set sinks [concat $sinks [clock_sinks [$out getNet]]]
        }
      }
    } elseif {[string match "SDFH*" $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $inst
    }
  }
  return $sinks
}

proc stitch_chains {chains} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set band [ord::microns_to_dbu 10.0]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

  foreach {clock_net ports} $chains {
    set flops {}
    foreach inst [clock_sinks [[$block findBTerm $clock_net] getNet]] {
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend flops [list $row $key $inst]
    }
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]
    set chain_count [llength $ports]
    puts "scan stitch: $count flops on $clock_net in $chain_count chains"

    for {set chain 0} {$chain < $chain_count} {incr chain} {
      set port [lindex $ports $chain]
      set first [expr {$chain * $count / $chain_count}]
      set last [expr {($chain + 1) * $count / $chain_count - 1}]
      # A chain must not end on a synchronizer's first stage.
      set tail [lindex $flops $last]
      if {[string match "*u_sync*" [[lindex $tail 2] getName]]} {
        for {set index [expr {$last - 1}]} {$index >= $first} {incr index -1} {
          if {![string match "*u_sync*" [[lindex [lindex $flops $index] 2] getName]]} {
            lset flops $last [lindex $flops $index]
            lset flops $index $tail
            break
          }
        }
      }
      set previous [port_net "scan_in\[$port\]"]
      for {set index $first} {$index <= $last} {incr index} {
        set inst [lindex [lindex $flops $index] 2]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
      }

      # OUTPUT BUFFER
      set bterm [$block findBTerm "scan_out\[$port\]"]
      set old_net [$bterm getNet]
      $bterm disconnect
      set out_net [odb::dbNet_create $block "scan_out_chain_$port"]
      $bterm connect $out_net
      if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old_net getITerms] {
          if {![$iterm isOutputSignal]} {
            incr loads
          }
        }
        if {$loads == 0} {
          foreach iterm [$old_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
          }
          odb::dbNet_destroy $old_net
        }
      }
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out_net
      lassign [[lindex [lindex $flops $last] 2] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  }
}
