# Holds a floorplanned or placed level to its floorplan and scan targets.
# Usage: LEVEL=ula_slice|katla_ula STAGE=floorplan|placed DEF_FILE=... LEF_FILES=...
#   openroad -exit scripts/check_floorplan.tcl
# The starting utilization is judged on the floorplan, the scan chains on
# the placed design.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set level $::env(LEVEL)
set stage $::env(STAGE)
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
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# AREAS
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match "FILLER*" [$master getName]] && ![string match "DECAP*" [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {$core_width / $core_height}]

# PINS
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
proc pins_on {pattern side} {
  set wrong {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" && [$bterm getSigType] ne "CLOCK"} {
      continue
    }
    if {[string match $pattern [$bterm getName]] && [pin_side $bterm] ne $side} {
      lappend wrong [$bterm getName]
    }
  }
  return $wrong
}

# SRAM PIN EDGES
# The pin edge is the side of the macro that holds its signal pins, found
# from the master's pins and the instance's orientation.
proc pin_edge {inst} {
  set master [$inst getMaster]
  set west 0
  set east 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" && [$mterm getSigType] ne "CLOCK"} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box xMin] == 0} {
      incr west
    } elseif {[$box xMax] == [$master getWidth]} {
      incr east
    }
  }
  set flipped [expr {[lsearch {MY FN R180 S} [$inst getOrient]] >= 0}]
  set pins_west [expr {($west >= $east) != $flipped}]
  set box [$inst getBBox]
  return [um [expr {$pins_west ? [$box xMin] : [$box xMax]}]]
}
proc supply_vias {bottom_layer} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne $bottom_layer} {
          continue
        }
        lappend found [list [um [$sbox xMin]] [um [$sbox yMin]] [um [$sbox xMax]] [um [$sbox yMax]]]
      }
    }
  }
  return $found
}

# SCAN
# Port buffers, repair buffers and inverter pairs stand between the scan
# ports and the flops, so nets are followed through them.
proc sink_iterms {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set sinks [concat $sinks [sink_iterms [$out getNet]]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc chain_report {} {
  set block [ord::get_db_block]
  set open 0
  set enable 0
  set flops 0
  foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} {
      continue
    }
    incr flops
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      incr open
    }
  }
  set gates 0
  set gates_enabled 0
  foreach inst [$block getInsts] {
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      incr gates
    }
  }
  foreach iterm [sink_iterms [[$block findBTerm scan_en] getNet]] {
    if {[[$iterm getMTerm] getName] ne "SE"} {
      continue
    }
    if {[string match "ICG*" [[[$iterm getInst] getMaster] getName]]} {
      incr gates_enabled
    } else {
      incr enable
    }
  }
  return [list $flops $open $enable $gates $gates_enabled]
}
proc chain_length {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set length 0
  set seen {}
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [sink_iterms $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [lsearch -exact $seen [$inst getName]] < 0} {
        lappend seen [$inst getName]
        incr length
        set next [[$inst findITerm QN] getNet]
        break
      }
    }
    set net $next
  }
  return $length
}

if {$level eq "ula_slice"} {
  if {$stage eq "floorplan"} {
    result [expr {abs($utilization - 62.0) <= 1.0}] [format "starting utilization %.2f%% (target 62%%)" $utilization]
  } else {
    puts [format "INFO placed utilization %.2f%%" $utilization]
  }
  result [expr {abs($aspect - 1.3) <= 0.03}] [format "outline aspect %.3f (target 1.3)" $aspect]
  set wrong [pins_on * north]
  result [expr {[llength $wrong] == 0}] "every signal pin on the north edge ([llength $wrong] elsewhere)"
  set banks 0
  set bank_ok 1
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    if {$master eq "fakeram_256x128"} {
      incr banks
      regexp {bank([0-9])} [$inst getName] -> number
      set expected [expr {$number % 2 == 0 ? "MY" : "R0"}]
      if {[$inst getOrient] ne $expected || abs([um $y] - [um [$core yMin]]) > 0.3} {
        set bank_ok 0
        puts "  [$inst getName] [$inst getOrient] at y [um $y]"
      }
    } elseif {[$inst getOrient] ne ($master eq "fakeram_256x64" ? "MY" : "R0")} {
      set bank_ok 0
      puts "  [$inst getName] [$inst getOrient]"
    }
  }
  result [expr {$banks == 9 && $bank_ok}] "nine banks in mirrored pairs on the far edge, sums and map with pins to the west, corrections facing the map"
  set top_of_column 0.0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
      set top_of_column [expr {max($top_of_column, [um [[$inst getBBox] yMax]] - [um [$core yMin]])}]
    }
  }
  result [expr {$top_of_column <= 150.0}] [format "east column top %.1f um from the far edge (at most 150)" $top_of_column]

  # SUPPLY VIAS AT THE PIN EDGES
  # No M4 to M5 supply via may lie within the pin-edge clearance of an SRAM,
  # on either side of the edge (doc/floorplan.rst, Power grid).
  set clearance 0.1
  set near {}
  foreach inst $macros {
    set edge [pin_edge $inst]
    set box [$inst getBBox]
    foreach via [supply_vias M4] {
      lassign $via via_x0 via_y0 via_x1 via_y1
      if {$via_y1 <= [um [$box yMin]] || $via_y0 >= [um [$box yMax]]} {
        continue
      }
      if {$via_x1 > $edge - $clearance && $via_x0 < $edge + $clearance} {
        lappend near [format "%s (pin edge x %.3f): via x %.3f to %.3f" [$inst getName] $edge $via_x0 $via_x1]
      }
    }
  }
  result [expr {[llength $near] == 0}] [format "no M4 to M5 supply via within %.2f um of an SRAM pin edge (%d found)" $clearance [llength $near]]
  foreach item [lsort -unique $near] {
    puts "  $item"
  }
  set chain_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
} else {
  set die [$block getDieArea]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  result [expr {abs($aspect - 1.5) <= 0.02}] [format "die aspect %.3f (target 1.5)" $aspect]
  set wrong [concat [pins_on bin_* west] [pins_on clk west] [pins_on rst_n west]]
  set wrong [concat $wrong [pins_on res_* east] [pins_on apb_* east] [pins_on pclk east] [pins_on presetn east] [pins_on scan_* east]]
  result [expr {[llength $wrong] == 0}] "bin streams, clk and rst_n west; results, APB, pclk, presetn and scan east ([llength $wrong] wrong)"

  # CHANNELS
  set lower {}
  set upper {}
  set die [$block getDieArea]
  foreach inst $macros {
    lassign [$inst getLocation] x y
    if {[um $y] < [um [$die dy]] / 2} {
      lappend lower [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]] [$inst getOrient]]
    } else {
      lappend upper [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]] [$inst getOrient]]
    }
  }
  set widest 0.0
  set orient_ok 1
  foreach row [list $lower $upper] expected {R0 MX} {
    set row [lsort -real -index 0 $row]
    for {set index 0} {$index < [llength $row]} {incr index} {
      if {[lindex [lindex $row $index] 2] ne $expected} {
        set orient_ok 0
      }
      if {$index > 0} {
        set gap [expr {[lindex [lindex $row $index] 0] - [lindex [lindex $row [expr {$index - 1}]] 1]}]
        set widest [expr {max($widest, $gap)}]
      }
    }
  }
  result [expr {[llength $lower] == 3 && [llength $upper] == 3 && $orient_ok}] "three slices a row, upper row mirrored about the x axis"
  result [expr {$widest > 0.0 && $widest <= 12.0}] [format "widest plain channel %.2f um (at most 12)" $widest]

  # KEEP-OUT
  set centre_x [expr {0.4 * [um [$die dx]]}]
  set centre_y [expr {0.55 * [um [$die dy]]}]
  set layers_found {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {abs([um [$box xMin]] - ($centre_x - 12.5)) < 0.1 && abs([um [$box yMin]] - ($centre_y - 12.5)) < 0.1 && abs([um [$box getDX]] - 25.0) < 0.1 && abs([um [$box getDY]] - 25.0) < 0.1} {
      lappend layers_found [[$box getTechLayer] getName]
    }
  }
  result [expr {[llength [lsort -unique $layers_found]] == 6}] "keep-out obstructs M1 to M6 at 40% and 55% ([lsort -unique $layers_found])"
  # A cell's M1 rails reach 9 nm beyond its outline and need 18 nm of M1
  # spacing, so outlines and rows keep 27 nm clear of the keep-out.
  set clear 0.027
  set inside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[um [$box xMax]] > $centre_x - 12.5 - $clear && [um [$box xMin]] < $centre_x + 12.5 + $clear && [um [$box yMax]] > $centre_y - 12.5 - $clear && [um [$box yMin]] < $centre_y + 12.5 + $clear} {
      incr inside
    }
  }
  result [expr {$inside == 0}] "no cell in the keep-out or within 27 nm of it ($inside found)"
  set rows_near 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMax]] > $centre_x - 12.5 - $clear && [um [$box xMin]] < $centre_x + 12.5 + $clear && [um [$box yMax]] > $centre_y - 12.5 - $clear && [um [$box yMin]] < $centre_y + 12.5 + $clear} {
      incr rows_near
    }
  }
  result [expr {$rows_near == 0}] "no row in the keep-out or within 27 nm of it ($rows_near found)"
  set chain_ports {scan_in[24] scan_in[25] scan_in[26] scan_in[27]}
}

# CHAINS
lassign [chain_report] flops open enable gates gates_enabled
result [expr {$gates_enabled == $gates}] "every clock gate's test enable on scan_en ($gates_enabled of $gates)"
if {$stage eq "floorplan"} {
  result [expr {$flops > 0 && $enable == $flops}] "every scan flop on scan_en ($enable of $flops)"
} elseif {$flops > 0} {
  result [expr {$enable == $flops}] "every scan flop on scan_en ($enable of $flops)"
  if {$open < $flops} {
    set total 0
    foreach port $chain_ports {
      set length [chain_length $port]
      set total [expr {$total + $length}]
      result [expr {$length > 0}] "chain from $port holds $length flops"
    }
    result [expr {$open == 0}] "no scan flop with an open scan input ($open found)"
    result [expr {$total == $flops}] "chains hold every scan flop ($total of $flops)"
  } else {
    result 0 "scan chains stitched"
  }
} else {
  result 0 "no scan flop found"
}

# ROUTING LAYERS
# Slices route signals on M1 to M6 and the top on M1 to M7; the setting is
# read from the level's placement script, which every later stage inherits.
set top_layer [expr {$level eq "ula_slice" ? "M6" : "M7"}]
set script_dir [expr {$level eq "ula_slice" ? "slice" : "top"}]
set handle [open flow/$script_dir/place.tcl]
set text [read $handle]
close $handle
set found [regexp -line {^set_routing_layers -signal M2-(M[0-9]) -clock M4-(M[0-9])$} $text -> signal_top clock_top]
result [expr {$found && $signal_top eq $top_layer && $clock_top eq $top_layer}] "routing layers end at $top_layer"

puts [format "floorplan check: %s, %d failed" $level $failures]
if {$failures > 0} {
  exit 1
}
