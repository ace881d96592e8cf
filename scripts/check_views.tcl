set cell $::env(CELL)
set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}
proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}
proc box_text {layer box} {
  return "$layer [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# ABSTRACT
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  puts "FAIL $::env(VIEW_LEF) has no macro $cell"
  exit 1
}
if {[$master getType] ne "BLOCK"} {
  fail "$cell is of class [$master getType], not BLOCK"
}

read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "size [microns [$master getWidth]] x [microns [$master getHeight]] um, layout [microns [$die dx]] x [microns [$die dy]] um"
}

# PINS
set view_shapes {}
set supplies 0
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [box_text [[$box getTechLayer] getName] $box]
    }
  }
  if {![llength $shapes]} {
    fail "pin [$mterm getName] has no shape"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    incr supplies
    continue
  }
  dict set view_shapes [$mterm getName] [lsort $shapes]
}
if {$supplies < 2} {
  fail "$supplies supply pins, expected VDD and VSS"
}
set layout_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr layout_pins
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [box_text [[$box getTechLayer] getName] $box]
    }
  }
  if {![dict exists $view_shapes $name]} {
    fail "pin $name is in the layout, not in the abstract"
  } elseif {[dict get $view_shapes $name] ne [lsort $shapes]} {
    fail "pin $name: abstract [dict get $view_shapes $name], layout [lsort $shapes]"
  }
}
foreach name [dict keys $view_shapes] {
  if {[$block findBTerm $name] eq "NULL"} {
    fail "pin $name is in the abstract, not in the layout"
  }
}
puts "abstract: $cell [microns [$master getWidth]] x [microns [$master getHeight]] um, [dict size $view_shapes] signal pins and $supplies supply pins, layout $layout_pins signal pins"

# KEEP-OUT
# Each layer that the layout blocks over the keep-out must be open there in
# the abstract and closed everywhere else.
if {[info exists ::env(KEEPOUT)] && $::env(KEEPOUT)} {
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend blocked [[$box getTechLayer] getName] $box
  }
  if {![dict size $blocked]} {
    fail "the layout has no routing blockage for the keep-out"
  }
  set view_area {}
  set view_open {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {![dict exists $blocked $layer]} {
      continue
    }
    set keepout [lindex [dict get $blocked $layer] 0]
    dict incr view_area $layer [expr {wide([$box getDX]) * [$box getDY]}]
    set overlap_x [expr {min([$box xMax], [$keepout xMax]) - max([$box xMin], [$keepout xMin])}]
    set overlap_y [expr {min([$box yMax], [$keepout yMax]) - max([$box yMin], [$keepout yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      fail "abstract obstruction [box_text $layer $box] lies in the keep-out"
    }
  }
  dict for {layer boxes} $blocked {
    set keepout [lindex $boxes 0]
    set expected [expr {wide([$die dx]) * [$die dy] - wide([$keepout getDX]) * [$keepout getDY]}]
    set found [expr {[dict exists $view_area $layer] ? [dict get $view_area $layer] : 0}]
    if {$found != $expected} {
      fail "$layer: abstract obstructs [format %.1f [expr {$found / 1e6}]] um2, die less keep-out [format %.1f [expr {$expected / 1e6}]] um2"
    }
  }
  puts "keep-out: [box_text {} [lindex [dict get $blocked [lindex [dict keys $blocked] 0]] 0]] um, open in the abstract on [lsort [dict keys $blocked]]"
}

# TIMING VIEWS
# Every input but the clocks and the listed ports has setup and hold arcs,
# and every output an arc from a clock. Inputs whose hold check the SDC cuts
# need a setup arc only, and those whose setup it cuts in the views' mode
# (the scan inputs) a hold arc only.
set no_arcs $::env(NO_ARCS)
set setup_only [expr {[info exists ::env(SETUP_ONLY)] ? $::env(SETUP_ONLY) : {}}]
set hold_only [expr {[info exists ::env(HOLD_ONLY)] ? $::env(HOLD_ONLY) : {}}]
foreach path $::env(VIEW_LIBS) {
  set before {}
  set libraries [sta::liberty_library_iterator]
  while {[$libraries has_next]} {
    lappend before [[$libraries next] name]
  }
  read_liberty $path
  set library NULL
  set libraries [sta::liberty_library_iterator]
  while {[$libraries has_next]} {
    set candidate [$libraries next]
    if {[$candidate name] ni $before} {
      set library $candidate
    }
  }
  set lib_cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell $cell]}]
  if {$lib_cell eq "NULL"} {
    fail "$path has no cell $cell"
    continue
  }
  set directions {}
  foreach port [get_lib_pins "[$library name]/$cell/*"] {
    if {![$port is_bus] && ![$port is_pwr_gnd]} {
      dict set directions [$port name] [get_property $port direction]
    }
  }
  set roles {}
  set clocks {}
  foreach arc_set [$lib_cell timing_arc_sets] {
    set role [$arc_set role]
    dict lappend roles [[$arc_set to] name] $role
    if {$role in {setup hold "Reg Clk to Q" recovery removal}} {
      dict set clocks [[$arc_set from] name] 1
    }
  }
  set missing 0
  dict for {name direction} $directions {
    if {![dict exists $view_shapes $name]} {
      fail "$path: port $name has no pin in the abstract"
      incr missing
    }
    if {[dict exists $clocks $name]} {
      continue
    }
    set listed 0
    foreach pattern $no_arcs {
      if {$name eq $pattern || [string match $pattern $name]} {
        set listed 1
      }
    }
    set have [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
    set hold_listed 0
    foreach pattern $hold_only {
      if {[string match $pattern $name]} {
        set hold_listed 1
      }
    }
    if {$name in $setup_only} {
      if {"setup" ni $have} {
        fail "$path: input $name has no setup arc ($have)"
      }
    } elseif {$direction eq "input" && $hold_listed} {
      if {"hold" ni $have} {
        fail "$path: input $name has no hold arc ($have)"
      }
    } elseif {$direction eq "input" && !$listed && !("setup" in $have && "hold" in $have)} {
      fail "$path: input $name has no setup and hold arcs ($have)"
    }
    if {$direction eq "output" && !$listed && "Reg Clk to Q" ni $have} {
      fail "$path: output $name has no arc from a clock ($have)"
    }
  }
  foreach name [dict keys $view_shapes] {
    if {![dict exists $directions $name]} {
      fail "$path: abstract pin $name has no port"
    }
  }
  puts "timing view: $path, library [$library name], [dict size $directions] ports, clocks [dict keys $clocks]"
}

if {$failures} {
  puts "views: $failures failures"
  exit 1
}
puts "views: $cell passes"
