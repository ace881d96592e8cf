# ARGUMENTS
set options [dict create threads 8 kit build/kit macro_libs {} macro_lefs {} blackbox {} effort medium]
foreach word $argv {
    set at [string first = $word]
    dict set options [string range $word 0 [expr {$at - 1}]] [string range $word [expr {$at + 1}] end]
}
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out

proc lines {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return [lsearch -all -inline -not [split $text \n] {}]
}

# LIBRARIES
foreach library [lines [dict get $options kit]/lib_ss.list] {
    read_liberty $library
}
foreach library [dict get $options macro_libs] {
    read_liberty $library
}

# Flops must have a scan twin, so DFFHQx4 and DFFLQx4 stay out. DFFASRHQNx1 has none either, but the
# reset synchronizers need its clear and stay off the chains. Scan flops come with the chains.
# The clock gates of the RTL are left free to be sized among the approved RVT and LVT gates, which
# are the only ones the kit list holds. No gate is inferred.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* DHL* DLL*}

read_lef [dict get $options tech_lef]
foreach lef [lines [dict get $options kit]/lef.list] {
    read_lef $lef
}
foreach lef [dict get $options macro_lefs] {
    read_lef $lef
}

# DESIGN
set rtl_options [list -top $top]
foreach module [dict get $options blackbox] {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}[lines [dict get $options files]]

# Registers keep their names, values and polarity, so that the equivalence and RTL checks pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count [dict get $options threads]

# CONSTRAINTS
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Port budgets count from the mean clock arrival at the registers, so the clocks are given no latency.
# Left alone, synthesis would count the ports from the clock pin and charge them the whole tree.
set_clock_latency 0 [all_clocks]

# CLOCK GATES
# A gate whose enable is constant would be swept as a wire, and the layout balances its tree by the gates.
set clock_gates [get_cells -quiet -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# SYNTHESIS
# The inner stages guide the equivalence checker and leave the netlist as it is.
synthesize -effort [dict get $options effort] -stages $out/stages

report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 10 > $out/synth_paths.txt
report_cell_usage > $out/synth_cells.txt
write_netlist $out/synth.v

# FIGURES
set standard 0
set slvt 0
set flops 0
set macros 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master]} {
        incr macros
        continue
    }
    incr standard
    if {[string match *_SL $master]} {
        incr slvt
    }
    if {[regexp {^(DFF|SDF)} $master]} {
        incr flops
    }
}
set share [expr {$standard ? 100.0 * $slvt / $standard : 0.0}]
set figures [format "%s cells %d flops %d slvt_percent %.1f macros %d worst_slack_ps %.1f" \
    $top $standard $flops $share $macros [worst_slack -max]]
puts $figures
set handle [open $out/synth_figures.txt w]
puts $handle $figures
close $handle
