source flow/common.tcl
read_db $::env(OUT_DIR)/6_eco.odb

# NETLIST WITH SUPPLY PINS
write_verilog -include_pwr_gnd $::env(VIEW_DIR)/$::env(LEVEL)_pg.v
