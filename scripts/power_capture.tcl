foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ACTIVITY
read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_FILE)

# PINS WITH ACTIVITY
# A pin counts as annotated only where the activity that power uses came
# from the file, not from the default or propagated estimate.
set pins 0
set annotated 0
set origins [dict create]
set macros [dict create]
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} continue
  set master [get_property $inst ref_name]
  if {[string match fakeram* $master]} {
    dict incr macros $master
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin in {user vcd saif}} {
      incr annotated
    }
  }
}
puts "PINS $pins ANNOTATED $annotated"
dict for {origin count} $origins {
  puts "ORIGIN $origin $count"
}
dict for {master count} $macros {
  puts "MACRO $master $count"
}

# POWER
report_power -digits 6
