source flow/common.tcl
read_verilog $::env(NETLIST)
link_design ula_slice
read_sdc $::env(SDC_FILE)
source flow/scan_swap.tcl

# OUTLINE
# The core holds standard cells and macros at the starting utilization, in a
# 1.3:1 outline. Taps are added below and are counted in the check.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization $::env(CORE_UTILIZATION)
set aspect 1.3
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set row_height 0.270
set site_width 0.054
set core_height [expr {2 * $row_height * ceil(sqrt($core_area / $aspect) / (2 * $row_height))}]
set core_width [expr {$site_width * ceil($core_area / $core_height / $site_width)}]
set margin 1.08
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# MACROS
# The nine banks form a row along the far (south) edge, in pairs mirrored
# about their pin edges, so that two banks share each pin channel. The sums
# memories stand in a column at the east side with their pins toward the
# logic, and the corrections and map memories above them share a channel,
# all clear of the pin edge in the north.
set channel 7.0
# Banks back to back keep a gap, since their M4 supply bars end 48 nm from
# the macro edge and would break the M4 spacing rule when abutted.
set back_gap 0.54
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}
proc snap {value grid} {
  return [expr {$grid * round($value / $grid)}]
}
proc snap_down {value grid} {
  return [expr {$grid * floor($value / $grid + 1e-6)}]
}
proc snap_up {value grid} {
  return [expr {$grid * ceil($value / $grid - 1e-6)}]
}
set x0 $margin
set y0 $margin
set x1 [expr {$margin + $core_width}]
set y1 [expr {$margin + $core_height}]

# PIN EDGES AND THE M5 GRID
# The grid's M5 straps drop vias onto the SRAMs' M4 supply bars wherever
# they cross them. A via within the pin-edge clearance of a macro's pin edge
# breaks the M4 end-of-line rule against the pin wires (doc/floorplan.rst,
# Power grid), so each macro is moved along x, away from its nominal place,
# until no strap lies within the clearance of its pin edge. The straps are
# laid by flow/slice/pdn.tcl from the same figures.
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.7
# The offset puts the pattern where the nominal macro places need the least
# movement: bank 4 moves by one site, and the banks after it with it.
set m5_offset 1.176
set pin_clearance 0.1
proc pins_on_west {master} {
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
  return [expr {$west >= $east}]
}
proc edge_clear {edge} {
  global x0 m5_width m5_spacing m5_pitch m5_offset pin_clearance
  set first [expr {$x0 + $m5_offset - $m5_width / 2.0}]
  set last [expr {$first + 2 * $m5_width + $m5_spacing}]
  set phase [expr {fmod($edge - $first + 100 * $m5_pitch, $m5_pitch)}]
  set pattern [expr {$last - $first}]
  return [expr {$phase >= $pattern + $pin_clearance && $phase <= $m5_pitch - $pin_clearance}]
}
proc clear_x {inst x orient step} {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set west [expr {[pins_on_west $master] != ($orient eq "MY")}]
  for {set tries 0} {$tries < 100} {incr tries} {
    set edge [expr {$west ? $x : $x + $width}]
    if {[edge_clear $edge]} {
      return $x
    }
    set x [expr {$x + $step}]
  }
  error "no place clear of the M5 straps for [$inst getName]"
}

set x $x0
set index 0
foreach bank [macros_of fakeram_256x128] {
  set width [ord::dbu_to_microns [[$bank getMaster] getWidth]]
  if {$index % 2 == 0} {
    set orient MY
  } else {
    set orient R0
  }
  set nominal [snap_up $x 0.054]
  set placed [clear_x $bank $nominal $orient 0.054]
  place_macro -macro_name [$bank getName] -location [list $placed $y0] -orientation $orient
  set x [expr {$x + $placed - $nominal + $width}]
  if {$index % 2 == 0} {
    set x [expr {$x + $channel}]
  } else {
    set x [expr {$x + $back_gap}]
  }
  incr index
}
set bank_row_top [expr {$y0 + 84.0}]

lassign [macros_of fakeram7_64x256] own_sums image_sums
set sums_width [ord::dbu_to_microns [[$own_sums getMaster] getWidth]]
set sums_height [ord::dbu_to_microns [[$own_sums getMaster] getHeight]]
set column_x [snap_down [expr {$x1 - $sums_width}] 0.054]
set corrections [lindex [macros_of fakeram_256x64] 0]
while {[clear_x $own_sums $column_x R0 -0.054] != $column_x || [clear_x $corrections $column_x MY -0.054] != $column_x} {
  set column_x [expr {$column_x - 0.054}]
}
place_macro -macro_name [$own_sums getName] -location [list $column_x $y0] -orientation R0
place_macro -macro_name [$image_sums getName] -location [list $column_x [snap_up [expr {$y0 + $sums_height + 0.1}] 0.27]] -orientation R0

set map [lindex [macros_of fakeram7_256x32] 0]
set upper_y [snap_up [expr {$y0 + 2 * $sums_height + 0.2}] 0.27]
set map_width [ord::dbu_to_microns [[$map getMaster] getWidth]]
set corrections_width [ord::dbu_to_microns [[$corrections getMaster] getWidth]]
# The corrections memory is mirrored so that it and the map share one pin
# channel, as the banks do, with neither pin edge against the other macro.
set map_x [clear_x $map [snap_down [expr {$x1 - $map_width}] 0.054] R0 -0.054]
place_macro -macro_name [$map getName] -location [list $map_x $upper_y] -orientation R0
place_macro -macro_name [$corrections getName] -location [list $column_x $upper_y] -orientation MY

# CHANNEL BLOCKAGES
# The pin channels carry the bank buses south on M5, so the placer keeps
# logic out of them. Repair can still put hold buffers there.
set banks [macros_of fakeram_256x128]
for {set index 0} {$index + 1 < [llength $banks]} {incr index 2} {
  set left [[lindex $banks $index] getBBox]
  set right [[lindex $banks [expr {$index + 1}]] getBBox]
  set blockage [odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [ord::microns_to_dbu $bank_row_top]]
  $blockage setSoft
}

# TAPS
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 \
  -halo_width_y 2

source flow/slice/pdn.tcl
source flow/slice/pins.tcl

write_db $::env(OUT_DIR)/2_floorplan.odb
write_def $::env(OUT_DIR)/2_floorplan.def
