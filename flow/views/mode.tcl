source flow/common.tcl
read_db $::env(OUT_DIR)/6_eco.odb
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(VIEW_MODE)
read_sdc $::env(SDC_FILE)

# MODE CONSTRAINTS
# The port budgets are written against the register that the sign-off
# helper picks at the slow corner, so the file needs no helper to be read.
write_sdc -digits 3 $::env(VIEW_DIR)/$::env(LEVEL)_$::env(VIEW_MODE).sdc
