# Holds a floorplanned or placed level to its floorplan and scan targets.
# Usage: LEVEL=ula_slice|katla_ula STAGE=floorplan|placed|final DEF_FILE=... LEF_FILES=...
#   [PLACED_DEF=...] openroad -exit scripts/check_floorplan.tcl
# The starting utilization is judged on the floorplan, the scan chains and
# spares on the placed and final designs.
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
set spare_area 0.0
set macros {}
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[string match "spare_*" [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    lappend spares $inst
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
    if {![string match "SDFH*" [[$inst getMaster] getName]] || [string match "spare_*" [$inst getName]]} {
      continue
    }
    incr flops
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      incr open
    }
  }
  set gates 0
  set gates_enabled 0
  global spares_enabled
  set spares_enabled 0
  foreach inst [$block getInsts] {
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      incr gates
    }
  }
  foreach iterm [sink_iterms [[$block findBTerm scan_en] getNet]] {
    if {[[$iterm getMTerm] getName] ne "SE"} {
      continue
    }
    if {[string match "spare_*" [[$iterm getInst] getName]]} {
      incr spares_enabled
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
    puts [format "INFO placed utilization %.2f%% without the spares, which take %.2f um2 more" $utilization $spare_area]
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

# SPARES
# Groups come with the placement and keep the same places to the end. Each
# holds the fixed mix, its inputs on its own tie cell and its outputs open,
# and every row cell lies within 30 um of a group's centre.
set spare_mix {
  SDFHx1_ASAP7_75t_R 2 XOR2x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1 TIELOx1_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2
  BUFx4_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1 INVx2_ASAP7_75t_R 1 INVx1_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R 1
}
if {$stage eq "floorplan"} {
  result [expr {[llength $spares] == 0}] "no spare cell before placement ([llength $spares] found)"
} else {
  set level_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      incr level_cells
    }
  }
  array set members {}
  foreach inst $spares {
    if {[regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} {
      lappend members($group) $inst
    } else {
      lappend members(unnamed) $inst
    }
  }
  set groups [array size members]
  puts [format "INFO spares: %d groups, %d cells, %.2f um2, %.2f%% of the level's %d cells" \
    $groups [llength $spares] $spare_area [expr {100.0 * [llength $spares] / max(1, $level_cells)}] $level_cells]

  set wrong_mix {}
  set wrong_ties {}
  set loose {}
  set unclocked {}
  set centres {}
  foreach group [lsort [array names members]] {
    array unset mix_found
    array set mix_found {}
    set tie_net ""
    foreach inst $members($group) {
      set master [[$inst getMaster] getName]
      incr mix_found($master)
      if {$master eq "TIELOx1_ASAP7_75t_R"} {
        set tie_net [[$inst findITerm L] getNet]
      }
    }
    foreach {master count} $spare_mix {
      if {![info exists mix_found($master)] || $mix_found($master) != $count} {
        lappend wrong_mix $group
      }
    }
    if {[array size mix_found] != [llength $spare_mix] / 2} {
      lappend wrong_mix $group
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members($group) {
      if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend loose [$inst getName]
      }
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + [expr {[um [$box xMin]] / 2.0 + [um [$box xMax]] / 2.0}]}]
      set sum_y [expr {$sum_y + [expr {[um [$box yMin]] / 2.0 + [um [$box yMax]] / 2.0}]}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {[[$inst getMaster] getName] eq "TIELOx1_ASAP7_75t_R"} {
            continue
          }
          if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend wrong_ties "[$inst getName]/[$mterm getName] drives $net"
          }
        } elseif {[$mterm getName] eq "CLK"} {
          if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]] && ![string match clock* [$net getName]]} {
            lappend unclocked [$inst getName]
          }
        } elseif {$tie_net eq "" || $tie_net eq "NULL" || $net ne $tie_net} {
          lappend wrong_ties "[$inst getName]/[$mterm getName]"
        }
      }
    }
    lappend centres [list [expr {$sum_x / [llength $members($group)]}] [expr {$sum_y / [llength $members($group)]}]]
  }
  set wrong_mix [lsort -unique $wrong_mix]
  result [expr {$groups > 0 && [llength $wrong_mix] == 0}] "every spare group holds the fixed mix ([llength $wrong_mix] of $groups wrong)"
  result [expr {[llength $loose] == 0}] "every spare cell fixed ([llength $loose] not)"
  result [expr {[llength $wrong_ties] == 0}] "every spare input on its group's tie and every spare output open, so no spare is on a scan chain ([llength $wrong_ties] wrong)"
  foreach item [lrange $wrong_ties 0 9] {
    puts "  $item"
  }
  result [expr {[llength $unclocked] == 0 && $spares_enabled == 0}] "spare flops clocked from the tree and off scan_en ([llength $unclocked] unclocked, $spares_enabled on scan_en)"

  # Centres go into 30 um bins, so each cell looks at the nine bins round its own.
  # Cells inside placement blockages (the slice's SRAM pin channels) are the
  # bank buses' repeaters and hold buffers and are not counted.
  set radius 30.0
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  set in_blockages 0
  array set bins {}
  foreach centre $centres {
    lassign $centre x y
    lappend bins([expr {int($x / $radius)}],[expr {int($y / $radius)}]) $centre
  }
  set far {}
  set worst 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] || [string match "spare_*" [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {[um [$box xMin]] / 2.0 + [um [$box xMax]] / 2.0}]
    set y [expr {[um [$box yMin]] / 2.0 + [um [$box yMax]] / 2.0}]
    set blocked 0
    foreach area $blockages {
      lassign $area x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set blocked 1
        break
      }
    }
    if {$blocked} {
      incr in_blockages
      continue
    }
    set nearest 1e9
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {int($x / $radius) + $dx}],[expr {int($y / $radius) + $dy}]
        if {![info exists bins($key)]} {
          continue
        }
        foreach centre $bins($key) {
          set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
        }
      }
    }
    if {$nearest > $radius} {
      lappend far [format "%s at %.2f %.2f" [$inst getName] $x $y]
    } else {
      set worst [expr {max($worst, $nearest)}]
    }
  }
  result [expr {$groups > 0 && [llength $far] == 0}] [format "every row cell within 30 um of a spare group (%d beyond, farthest within %.1f um, %d in blockages not counted)" [llength $far] $worst $in_blockages]
  foreach item [lrange $far 0 9] {
    puts "  $item"
  }

  # The final layout must hold each spare where the placement put it.
  if {$stage eq "final"} {
    set handle [open $::env(PLACED_DEF)]
    set text [read $handle]
    close $handle
    regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units
    set placed {}
    foreach {line name master status x y orient} [regexp -all -inline {\n\s*- (spare_\S+) (\S+)[^;]*?\+ (FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $text] {
      dict set placed $name [list $master [format %.3f [expr {double($x) / $def_units}]] [format %.3f [expr {double($y) / $def_units}]] $orient]
    }
    set orients {R0 N R180 S MY FN MX FS R90 W MXR90 FW R270 E MYR90 FE}
    set moved {}
    foreach inst $spares {
      set name [$inst getName]
      lassign [$inst getLocation] x y
      set orient [dict get $orients [$inst getOrient]]
      set now [list [[$inst getMaster] getName] [format %.3f [um $x]] [format %.3f [um $y]] $orient]
      if {![dict exists $placed $name] || [dict get $placed $name] ne $now} {
        lappend moved $name
      }
    }
    set lost [expr {[dict size $placed] - ([llength $spares] - [llength $moved])}]
    result [expr {[dict size $placed] > 0 && [llength $moved] == 0 && $lost == 0}] \
      "every spare where the placement put it ([llength $moved] moved or new, $lost lost, [dict size $placed] placed)"
  }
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
