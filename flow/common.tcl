# LIBRARIES
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
# The fast corner is loaded beside the slow one where a stage repairs hold,
# since the SRAM and scan hold margins bind at FF.
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# THREADS
set_thread_count $::env(LAYOUT_THREADS)

# WIRE MODEL
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# PORT NETS
# A port that the RTL leaves unread can reach layout without a net.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

# EXTRACTION
# The timer takes extracted parasitics only through a SPEF.
proc extract_for_timing {spef} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
