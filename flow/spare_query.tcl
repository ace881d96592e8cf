# Spares of a level by type and place, and the nearest unused spare of a
# type to a point. Sourced into a session that has the database loaded, or
# run on its own with SPARE_DB set; SPARE_QUERY lists "type x y" triples in um.
# A type is the kind in the spare's name (nand2, sdfh, inv_x1) or its master.

# SPARES
proc spare_kind {name} {
  regsub {^spare_g[0-9]+_} $name {} kind
  regsub {_[0-9]+$} $kind {} kind
  return $kind
}

# A spare is unused while every input is still on its group's tie (a flop's
# clock on the tree) and its output drives nothing. The group's TIELO is
# the tie itself and is never offered.
proc spare_unused {inst} {
  set tie "[join [lrange [split [$inst getName] _] 0 1] _]_tie"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {[spare_kind [$inst getName]] eq "tielo"} {
        return 0
      }
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {[$mterm getName] ne "CLK" && ($net eq "NULL" || [$net getName] ne $tie)} {
      return 0
    }
  }
  return 1
}

proc spare_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend cells [list [$inst getName] [spare_kind [$inst getName]] [[$inst getMaster] getName] \
      [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]] [spare_unused $inst]]
  }
  return [lsort -dictionary -index 0 $cells]
}

proc nearest_spare {type x y} {
  set best {}
  set best_distance 1e18
  foreach cell [spare_cells] {
    lassign $cell name kind master cell_x cell_y unused
    if {!$unused || ($type ne $kind && $type ne $master)} {
      continue
    }
    set distance [expr {hypot($cell_x - $x, $cell_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $name $master $cell_x $cell_y $distance]
      set best_distance $distance
    }
  }
  return $best
}

proc spare_report {} {
  set cells [spare_cells]
  array set count {}
  array set free {}
  array set area {}
  array set groups {}
  foreach cell $cells {
    lassign $cell name kind master x y unused
    set group [lindex [split $name _] 1]
    lappend groups($group) [list $x $y]
    if {![info exists count($master)]} {
      set count($master) 0
      set free($master) 0
    }
    incr count($master)
    incr free($master) $unused
  }
  puts [format "%-24s %6s %6s" type cells unused]
  foreach master [lsort [array names count]] {
    puts [format "%-24s %6d %6d" $master $count($master) $free($master)]
  }
  puts [format "spare groups %d, spare cells %d" [array size groups] [llength $cells]]
  puts [format "%-6s %9s %9s" group x y]
  foreach group [lsort -dictionary [array names groups]] {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $groups($group) {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set size [llength $groups($group)]
    puts [format "%-6s %9.2f %9.2f" $group [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
  }
}

# STANDALONE
if {[info exists ::env(SPARE_DB)]} {
  read_db $::env(SPARE_DB)
  spare_report
  if {[info exists ::env(SPARE_QUERY)]} {
    foreach {type x y} $::env(SPARE_QUERY) {
      set found [nearest_spare $type $x $y]
      if {![llength $found]} {
        puts "nearest unused $type to $x $y: none"
        exit 1
      }
      lassign $found name master cell_x cell_y distance
      puts [format "nearest unused %s to %.2f %.2f: %s (%s) at %.2f %.2f, %.2f um away" \
        $type $x $y $name $master $cell_x $cell_y $distance]
    }
  }
}
