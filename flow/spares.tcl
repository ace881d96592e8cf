# Spare groups for metal-only changes. Each group is the same fixed mix of
# RVT cells in three rows. Its own TIELO ties every input, outputs stay open,
# and the two flops hang on the clock tree (doc/floorplan.rst, Spare cells).
set spare_mix {
  {sdfh_0 SDFHx1_ASAP7_75t_R 0} {sdfh_1 SDFHx1_ASAP7_75t_R 0}
  {xor2 XOR2x1_ASAP7_75t_R 1} {ao22 AO22x1_ASAP7_75t_R 1} {aoi22 AOI22x1_ASAP7_75t_R 1}
  {oai22 OAI22x1_ASAP7_75t_R 1} {tielo TIELOx1_ASAP7_75t_R 1}
  {nand2_0 NAND2x1_ASAP7_75t_R 2} {nand2_1 NAND2x1_ASAP7_75t_R 2} {nor2_0 NOR2x1_ASAP7_75t_R 2}
  {nor2_1 NOR2x1_ASAP7_75t_R 2} {buf_x4 BUFx4_ASAP7_75t_R 2} {buf_x2 BUFx2_ASAP7_75t_R 2}
  {inv_x2 INVx2_ASAP7_75t_R 2} {inv_x1 INVx1_ASAP7_75t_R 2} {tiehi TIEHIx1_ASAP7_75t_R 2}
}

# FREE ROW SPACE
# Blocked spans of each row: fixed cells (taps), macros with their halos,
# and placement blockages. The slice's SRAM pin channels are soft
# blockages, kept for the bank buses' repeaters and hold buffers, so they
# take no group and their rows need no cover.
proc spare_rows {} {
  set block [ord::get_db_block]
  set rows {}
  set blocks {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set grow [ord::microns_to_dbu 2.0]
      lappend blocks [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    } elseif {$status in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] blockage]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans {}
    foreach item $blocks {
      lassign $item x0 y0 x1 y1 kind
      if {$y1 > [$box yMin] && $y0 < [$box yMax] && $x1 > [$box xMin] && $x0 < [$box xMax]} {
        lappend spans [list $x0 $x1 [expr {$kind eq "blockage"}]]
      }
    }
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] $spans]
  }
  return [lsort -integer -index 0 $rows]
}

# Free spans of a row between its blocked spans, in order.
proc free_spans {row} {
  lassign $row y row_x0 row_x1 orient spans
  set blocked {}
  foreach span $spans {
    lappend blocked [lrange $span 0 1]
  }
  set free {}
  set x $row_x0
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span x0 x1
    if {$x0 > $x} {
      lappend free [list $x [expr {min($x0, $row_x1)}]]
    }
    set x [expr {max($x, $x1)}]
  }
  if {$x < $row_x1} {
    lappend free [list $x $row_x1]
  }
  return $free
}

proc intersect_spans {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
      set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$x1 > $x0} {
        lappend result [list $x0 $x1]
      }
    }
  }
  return $result
}

# GROUP PLACE
# A group takes three abutting rows. Of the free spans that all three rows
# share, the place nearest the target wins, up to the reach.
proc find_group_place {rows_name x y widths reach} {
  upvar $rows_name rows
  set site [ord::microns_to_dbu 0.054]
  set height [ord::microns_to_dbu 0.27]
  set reach [ord::microns_to_dbu $reach]
  set lines [llength $widths]
  set width [tcl::mathfunc::max {*}$widths]
  set best {}
  set best_cost 1e18
  set count [llength $rows]
  for {set index 0} {$index < $count} {incr index} {
    set lower [lindex $rows $index]
    set dy [expr {abs([lindex $lower 0] + $lines * $height / 2 - $y)}]
    if {$dy > $reach || $dy >= $best_cost} {
      continue
    }
    set stacks [list [list $index]]
    set last $index
    for {set line 1} {$line < $lines} {incr line} {
      set grown {}
      for {set above [expr {$last + 1}]} {$above < $count} {incr above} {
        set row_y [lindex [lindex $rows $above] 0]
        if {$row_y > [lindex $lower 0] + $line * $height} {
          break
        }
        if {$row_y == [lindex $lower 0] + $line * $height} {
          foreach stack $stacks {
            lappend grown [linsert $stack end $above]
          }
          set last $above
        }
      }
      set stacks $grown
    }
    foreach stack $stacks {
      set spans [free_spans [lindex $rows [lindex $stack 0]]]
      foreach other [lrange $stack 1 end] {
        set spans [intersect_spans $spans [free_spans [lindex $rows $other]]]
      }
      set origin [lindex $lower 1]
      foreach span $spans {
        lassign $span x0 x1
        set first [expr {$origin + $site * int(ceil(double($x0 - $origin) / $site))}]
        set final [expr {$origin + $site * int(floor(double($x1 - $width - $origin) / $site))}]
        if {$final < $first} {
          continue
        }
        set want [expr {$origin + $site * round(double($x - $width / 2 - $origin) / $site)}]
        set place [expr {min(max($want, $first), $final)}]
        set cost [expr {$dy + abs($place - $want)}]
        if {abs($place - $want) <= $reach && $cost < $best_cost} {
          set best [list $stack $place]
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

proc add_group {rows_name place group clock_net} {
  upvar $rows_name rows
  global spare_mix
  lassign $place stack x0
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tie_net [odb::dbNet_create $block "spare_${group}_tie"]
  set cursor [lrepeat [llength $stack] $x0]
  set members {}
  foreach item $spare_mix {
    lassign $item kind master_name line
    set master [$db findMaster $master_name]
    set row [lindex $rows [lindex $stack $line]]
    set x [lindex $cursor $line]
    set inst [odb::dbInst_create $block $master "spare_${group}_$kind"]
    $inst setOrient [lindex $row 3]
    $inst setLocation $x [lindex $row 0]
    $inst setPlacementStatus FIRM
    lset cursor $line [expr {$x + [$master getWidth]}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "POWER" || [$mterm getSigType] eq "GROUND"} {
        continue
      }
      if {$kind eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $tie_net
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect [expr {[$mterm getName] eq "CLK" ? $clock_net : $tie_net}]
      }
    }
    lappend members $inst
  }
  foreach index $stack end $cursor {
    set row [lindex $rows $index]
    lset row 4 [linsert [lindex $row 4] end [list $x0 $end 0]]
    lset rows $index $row
  }
  return $members
}

# COVERAGE
# Sample points every 2 um along every row outside the blockages; a point
# is covered when a group centre lies within the radius.
proc uncovered_points {rows centres radius} {
  set step [ord::microns_to_dbu 2.0]
  set bin [expr {int($radius)}]
  array set grid {}
  foreach centre $centres {
    lassign $centre cx cy
    lappend grid([expr {$cx / $bin}],[expr {$cy / $bin}]) $centre
  }
  set points {}
  set radius_sq [expr {double($radius) * $radius}]
  foreach row $rows {
    lassign $row y x0 x1 orient spans
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
      set blocked 0
      foreach span $spans {
        if {[lindex $span 2] && $x >= [lindex $span 0] && $x < [lindex $span 1]} {
          set blocked 1
          break
        }
      }
      if {$blocked} {
        continue
      }
      set covered 0
      set bx [expr {$x / $bin}]
      set by [expr {$y / $bin}]
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          if {![info exists grid([expr {$bx + $dx}],[expr {$by + $dy}])]} {
            continue
          }
          foreach centre $grid([expr {$bx + $dx}],[expr {$by + $dy}]) {
            set ex [expr {double([lindex $centre 0] - $x)}]
            set ey [expr {double([lindex $centre 1] - $y)}]
            if {$ex * $ex + $ey * $ey <= $radius_sq} {
              set covered 1
              break
            }
          }
          if {$covered} break
        }
        if {$covered} break
      }
      if {!$covered} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

proc group_centre {members} {
  set x 0.0
  set y 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  set count [llength $members]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# PLACEMENT
# A triangular lattice of the given pitch is laid over the rows, each point
# moved to the nearest free pair of rows or dropped where it falls on a
# macro. Row space that is then further than the radius from every group
# gets a group of its own, and the lattice's holes where the placed cells
# are densest get one more each.
proc place_spares {clock_net pitch radius dense_share} {
  global spare_mix
  set block [ord::get_db_block]
  set db [ord::get_db]
  set rows [spare_rows]
  set widths {0 0 0}
  foreach item $spare_mix {
    set offset [lindex $item 2]
    lset widths $offset [expr {[lindex $widths $offset] + [[$db findMaster [lindex $item 1]] getWidth]}]
  }
  set pitch [ord::microns_to_dbu $pitch]
  set radius [ord::microns_to_dbu $radius]
  set area_x0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
  set area_x1 [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
  set area_y0 [lindex [lindex $rows 0] 0]
  set area_y1 [expr {[lindex [lindex $rows end] 0] + [ord::microns_to_dbu 0.27]}]
  set line_pitch [expr {int($pitch * sqrt(3.0) / 2)}]
  set centres {}
  set groups 0
  set lattice {}
  set holes {}
  for {set line 0} {$area_y0 + $line * $line_pitch <= $area_y1} {incr line} {
    set y [expr {$area_y0 + $line * $line_pitch}]
    set shift [expr {$line % 2 ? $pitch / 2 : 0}]
    for {set x [expr {$area_x0 + $shift}]} {$x <= $area_x1} {incr x $pitch} {
      lappend lattice [list $x $y]
      lappend holes [list [expr {$x + $pitch / 2}] [expr {$y + $line_pitch / 3}]]
      lappend holes [list $x [expr {$y + 2 * $line_pitch / 3}]]
    }
  }

  # LATTICE
  set lattice_groups 0
  foreach point $lattice {
    lassign $point x y
    set place [find_group_place rows $x $y $widths 10.0]
    if {![llength $place]} {
      continue
    }
    set members [add_group rows $place [format "g%03d" $groups] $clock_net]
    lappend centres [group_centre $members]
    incr groups
    incr lattice_groups
  }

  # GAPS
  # Each new group goes to the middle of the uncovered points near the
  # first one left, so that it covers them from inside.
  set gap_groups 0
  set points [uncovered_points $rows $centres $radius]
  set radius_sq [expr {double($radius) * $radius}]
  while {[llength $points]} {
    lassign [lindex $points 0] first_x first_y
    set near_x 0.0
    set near_y 0.0
    set near 0
    foreach point $points {
      set ex [expr {double([lindex $point 0] - $first_x)}]
      set ey [expr {double([lindex $point 1] - $first_y)}]
      if {$ex * $ex + $ey * $ey <= $radius_sq} {
        set near_x [expr {$near_x + [lindex $point 0]}]
        set near_y [expr {$near_y + [lindex $point 1]}]
        incr near
      }
    }
    # Failing a free place near the middle, the group may lie anywhere that
    # still covers the first point.
    set place [find_group_place rows [expr {round($near_x / $near)}] [expr {round($near_y / $near)}] $widths 10.0]
    if {![llength $place]} {
      set place [find_group_place rows $first_x $first_y $widths [expr {[ord::dbu_to_microns $radius] - 4.0}]]
    }
    if {![llength $place]} {
      puts "spares: no free place near [ord::dbu_to_microns $first_x] [ord::dbu_to_microns $first_y] um"
      set points [lrange $points 1 end]
      continue
    }
    set members [add_group rows $place [format "g%03d" $groups] $clock_net]
    set centre [group_centre $members]
    lappend centres $centre
    incr groups
    incr gap_groups
    set left {}
    foreach point $points {
      set ex [expr {double([lindex $point 0] - [lindex $centre 0])}]
      set ey [expr {double([lindex $point 1] - [lindex $centre 1])}]
      if {$ex * $ex + $ey * $ey > $radius_sq} {
        lappend left $point
      }
    }
    set points $left
  }

  # DENSE LOGIC
  # Cell area of the placed logic within half a pitch of each hole; the
  # densest share of the holes gets a group.
  set bin [expr {$pitch / 2}]
  array set area {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set key [expr {[$box xCenter] / $bin}],[expr {[$box yCenter] / $bin}]
    if {![info exists area($key)]} {
      set area($key) 0.0
    }
    set area($key) [expr {$area($key) + double([$master getWidth]) * [$master getHeight]}]
  }
  set scored {}
  foreach hole $holes {
    lassign $hole x y
    if {$x > $area_x1 || $y > $area_y1} {
      continue
    }
    set sum 0.0
    set bx [expr {$x / $bin}]
    set by [expr {$y / $bin}]
    foreach dx {-1 0} {
      foreach dy {-1 0} {
        set key [expr {$bx + $dx}],[expr {$by + $dy}]
        if {[info exists area($key)]} {
          set sum [expr {$sum + $area($key)}]
        }
      }
    }
    lappend scored [list $x $y $sum]
  }
  set scored [lsort -real -decreasing -index 2 $scored]
  set dense_count [expr {int(round($dense_share * [llength $scored]))}]
  set dense_groups 0
  foreach hole [lrange $scored 0 [expr {$dense_count - 1}]] {
    lassign $hole x y sum
    set place [find_group_place rows $x $y $widths 10.0]
    if {![llength $place]} {
      continue
    }
    set members [add_group rows $place [format "g%03d" $groups] $clock_net]
    lappend centres [group_centre $members]
    puts [format "spares: dense hole at %.1f %.1f um, %.0f um2 of cells within a pitch" \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [expr {$sum / 1e6}]]
    incr groups
    incr dense_groups
  }

  # HOLD
  # Only the flops stay free until the clock tree is built, because the tree
  # builder will not take a sink that cannot be touched.
  set cells 0
  set area_sum 0.0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    incr cells
    set master [$inst getMaster]
    set area_sum [expr {$area_sum + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {![string match SDFH* [$master getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_*_tie [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts [format "spares: %d groups (%d on the lattice, %d in gaps, %d in dense logic), %d cells, %.2f um2" \
    $groups $lattice_groups $gap_groups $dense_groups $cells $area_sum]
}

# The spare flops join the other spares once the tree is built.
proc hold_spare_flops {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  puts "spares: $count flops held"
}
