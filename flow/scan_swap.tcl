# Every flop that synthesis mapped to DFFHQN is replaced by the scan flop of
# the same drive and Vt under the same name. SDFH has only QN, as DFFHQN does,
# so no output moves. SI is left for the stitching after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [port_net scan_en]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} $master_name -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"
