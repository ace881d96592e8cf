# Spoils the routed slice for the SRAM port check's self-test: the first
# output port is driven by an SRAM's first data output, and the same SRAM's
# first data input is fed by the first data input port. Writes BAD_DEF_FILE.
# Usage: DEF_FILE=... BAD_DEF_FILE=... LEF_FILES=... openroad -exit sram_to_port.tcl
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

set sram ""
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set sram $inst
    break
  }
}
set sram_out ""
set sram_in ""
foreach iterm [$sram getITerms] {
  set name [[$iterm getMTerm] getName]
  if {$sram_out eq "" && [string match rd_out* $name] && [$iterm getNet] ne "NULL"} {
    set sram_out $iterm
  }
  if {$sram_in eq "" && [string match wd_in* $name] && [$iterm getNet] ne "NULL"} {
    set sram_in $iterm
  }
}

set out_port ""
set in_port ""
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {$out_port eq "" && [$bterm getIoType] eq "OUTPUT"} {
    set out_port $bterm
  }
  if {$in_port eq "" && [$bterm getIoType] eq "INPUT" && [string match bin_* [$bterm getName]]} {
    set in_port $bterm
  }
}

$out_port disconnect
$out_port connect [$sram_out getNet]
set in_net [$in_port getNet]
$sram_in disconnect
$sram_in connect $in_net
puts "[$out_port getName] now driven by [$sram getName]/[[$sram_out getMTerm] getName]"
puts "[$sram getName]/[[$sram_in getMTerm] getName] now fed by [$in_port getName]"
write_def $::env(BAD_DEF_FILE)
