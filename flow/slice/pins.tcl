# PINS
# Every signal pin is on the north edge, which faces the top's middle band.
# Bin streams come along the band from the west, the sequencer and collector
# sit at its east end, and the clock arrives in the middle.
set_io_pin_constraint -region top:* -pin_names [get_ports *]
set_io_pin_constraint -group -order -pin_names [concat \
  [get_ports bin_*] \
  [get_ports {rst_n scan_*}] \
  [get_ports clk] \
  [get_ports cfg_*] \
  [get_ports ctl_*] \
  [get_ports rpt_*]]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.384 -corner_avoidance 10
