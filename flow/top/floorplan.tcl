source flow/common.tcl
read_verilog $::env(NETLIST)
link_design katla_ula
read_sdc $::env(SDC_FILE)
source flow/scan_swap.tcl

# OUTLINE
# Three columns of slices with plain channels between them, two rows facing
# a middle band, and a die 1.5 times as wide as high. The band takes what the
# aspect ratio leaves between the rows.
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ula_slice"} {
    lappend slices [list [$inst getName] $inst]
  }
}
set slices [lsort -dictionary -index 0 $slices]
set slice_master [[lindex [lindex $slices 0] 1] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set channel $::env(SLICE_CHANNEL)
set margin 1.08
set die_width [expr {0.054 * ceil((3 * $slice_width + 2 * $channel + 2 * $margin) / 0.054)}]
set die_height [expr {0.54 * ceil($die_width / 1.5 / 0.54)}]
set band_bottom [expr {$margin + $slice_height}]
set band_top [expr {$die_height - $margin - $slice_height}]
puts [format "outline: die %.3f x %.3f um, slice %.3f x %.3f um, band %.3f um" $die_width $die_height $slice_width $slice_height [expr {$band_top - $band_bottom}]]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# SLICES
# Slices 0 to 2 form the lower row from west to east with their pins to the
# north. Slices 3 to 5 form the upper row, mirrored about the x axis, so
# that their pins face the band too.
set upper_y [expr {0.27 * floor(($die_height - $margin - $slice_height) / 0.27)}]
for {set index 0} {$index < 6} {incr index} {
  set column [expr {$index % 3}]
  set x [expr {0.054 * round(($margin + $column * ($slice_width + $channel)) / 0.054)}]
  if {$index < 3} {
    place_macro -macro_name [lindex [lindex $slices $index] 0] -location [list $x $margin] -orientation R0
  } else {
    place_macro -macro_name [lindex [lindex $slices $index] 0] -location [list $x $upper_y] -orientation MX
  }
}

# KEEP-OUT
# The process and thermal monitor sits beside the upper middle slice's
# lanes. Its 25 um square takes no cells and no wires on M1 to M6.
set keepout_x [expr {0.4 * $die_width}]
set keepout_y [expr {0.55 * $die_height}]
set half 12.5
set keepout [list [ord::microns_to_dbu [expr {$keepout_x - $half}]] [ord::microns_to_dbu [expr {$keepout_y - $half}]] \
  [ord::microns_to_dbu [expr {$keepout_x + $half}]] [ord::microns_to_dbu [expr {$keepout_y + $half}]]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}
puts [format "keep-out: centre %.3f %.3f um" $keepout_x $keepout_y]

# ROWS
# Cells belong in the band only, so the rows beside the slices and in the
# column channels are removed, and the band's rows are cut at the keep-out.
# Two rows stay free along each row of slices, so no cell abuts a slice.
# A cell's M1 rails reach 9 nm beyond its outline and need the layer's
# spacing beside them, so the rows are cut at the keep-out grown by two
# sites (0.108 um) on each side: a row that ends or starts within that
# margin of the keep-out is cut too.
set band_bottom [expr {$band_bottom + 0.54}]
set band_top [expr {$upper_y - 0.54}]
set site_width [ord::microns_to_dbu 0.054]
set row_margin [expr {2 * $site_width}]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set keepout_x0 [expr {$keepout_x0 - $row_margin}]
set keepout_y0 [expr {$keepout_y0 - $row_margin}]
set keepout_x1 [expr {$keepout_x1 + $row_margin}]
set keepout_y1 [expr {$keepout_y1 + $row_margin}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y0 [$box yMin]
  set row_y1 [$box yMax]
  if {$row_y0 < [ord::microns_to_dbu $band_bottom] || $row_y1 > [ord::microns_to_dbu $band_top]} {
    odb::dbRow_destroy $row
    continue
  }
  if {$row_y1 <= $keepout_y0 || $row_y0 >= $keepout_y1} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  odb::dbRow_destroy $row
  set left_sites [expr {($keepout_x0 - $row_x0) / $site_width}]
  odb::dbRow_create $block "${name}_west" $site $row_x0 $row_y0 $orient HORIZONTAL $left_sites $site_width
  set right_x [expr {$row_x0 + $site_width * int(ceil(double($keepout_x1 - $row_x0) / $site_width))}]
  set right_sites [expr {($row_x1 - $right_x) / $site_width}]
  odb::dbRow_create $block "${name}_east" $site $right_x $row_y0 $orient HORIZONTAL $right_sites $site_width
}

# TAPS
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 \
  -halo_width_y 2

source flow/top/pdn.tcl
source flow/top/pins.tcl

write_db $::env(OUT_DIR)/2_floorplan.odb
write_def $::env(OUT_DIR)/2_floorplan.def
