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

set x $x0
set index 0
foreach bank [macros_of fakeram_256x128] {
  set width [ord::dbu_to_microns [[$bank getMaster] getWidth]]
  if {$index % 2 == 0} {
    set orient MY
  } else {
    set orient R0
  }
  place_macro -macro_name [$bank getName] -location [list [snap_up $x 0.054] $y0] -orientation $orient
  set x [expr {$x + $width}]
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
place_macro -macro_name [$own_sums getName] -location [list $column_x $y0] -orientation R0
place_macro -macro_name [$image_sums getName] -location [list $column_x [snap_up [expr {$y0 + $sums_height + 0.1}] 0.27]] -orientation R0

set corrections [lindex [macros_of fakeram_256x64] 0]
set map [lindex [macros_of fakeram7_256x32] 0]
set upper_y [snap_up [expr {$y0 + 2 * $sums_height + 0.2}] 0.27]
set map_width [ord::dbu_to_microns [[$map getMaster] getWidth]]
set corrections_width [ord::dbu_to_microns [[$corrections getMaster] getWidth]]
# The corrections memory is mirrored so that it and the map share one pin
# channel, as the banks do, with neither pin edge against the other macro.
set map_x [snap_down [expr {$x1 - $map_width}] 0.054]
place_macro -macro_name [$map getName] -location [list $map_x $upper_y] -orientation R0
place_macro -macro_name [$corrections getName] -location [list $column_x $upper_y] -orientation MY

# CHANNEL BLOCKAGES
# The pin channels carry the bank buses south on M5, so the placer keeps
# logic out of them. Repair can still put hold buffers there.
set x $x0
set index 0
foreach bank [macros_of fakeram_256x128] {
  set x [expr {$x + [ord::dbu_to_microns [[$bank getMaster] getWidth]]}]
  if {$index % 2 == 0} {
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x] [ord::microns_to_dbu $y0] [ord::microns_to_dbu [expr {$x + $channel}]] [ord::microns_to_dbu $bank_row_top]]
    $blockage setSoft
    set x [expr {$x + $channel}]
  } else {
    set x [expr {$x + $back_gap}]
  }
  incr index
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
