source flow/common.tcl
read_def $::env(OUT_DIR)/final.def

# EXTRACTION
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(OUT_DIR)/final.spef
