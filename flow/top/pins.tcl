# PINS
# Bin streams, the core clock and its reset enter from the west, within the
# band's height. Results, APB, its clock and reset, and scan leave to the east.
set band_low [expr {$band_bottom + 5.0}]
set band_high [expr {$band_top - 5.0}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" $band_low $band_high] -pin_names [concat \
  [get_ports bin_*] [get_ports {clk rst_n}]]
set_io_pin_constraint -region [format "right:%.3f-%.3f" $band_low $band_high] -pin_names [concat \
  [get_ports res_*] [get_ports apb_*] [get_ports {pclk presetn}] [get_ports scan_*]]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.192 -corner_avoidance 5
