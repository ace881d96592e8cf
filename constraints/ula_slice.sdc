set timing_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
}

# CLK
if {$timing_mode eq "shift"} {
    set clk_period 10000.0
} else {
    set clk_period 904.22
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have one typical view only, so they get 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# SCAN MODE
if {$timing_mode eq "shift"} {
    # Shift mode holds the scan enable high.
    set_case_analysis 1 [get_ports scan_en]
} elseif {$timing_mode eq "func"} {
    # Functional mode holds the scan enable low.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # The layout flow (mode layout) times both at the functional clock with
    # the scan enable free, so that hold repair also pads the shift paths.
    # The enable itself only has to settle within a shift cycle, so its
    # setup is not timed at the functional clock.
    set_false_path -setup -from [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
# Timing views of the slice are written without drivers, which the view writer would count into every arc.
if {!([info exists ::writing_views] && $::writing_views)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# CLK INTERFACES
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set band_input 640
set band_output 620
set band_earliest 20

# bin stream
set_input_delay {*}$core -max $band_input [get_ports {bin_valid bin_data bin_tag}]
set_input_delay {*}$core -min $band_earliest [get_ports {bin_valid bin_data bin_tag}]
set_output_delay {*}$core -max $band_output [get_ports bin_ready]
set_output_delay {*}$core -min 0 [get_ports bin_ready]

# configuration window
set_input_delay {*}$core -max $band_input [get_ports {cfg_valid cfg_write cfg_space cfg_addr cfg_wdata}]
set_input_delay {*}$core -min $band_earliest [get_ports {cfg_valid cfg_write cfg_space cfg_addr cfg_wdata}]
set_output_delay {*}$core -max $band_output [get_ports {cfg_done cfg_error cfg_rdata}]
set_output_delay {*}$core -min 0 [get_ports {cfg_done cfg_error cfg_rdata}]

# jobs and status
set_input_delay {*}$core -max $band_input [get_ports {ctl_arm ctl_job_slot}]
set_input_delay {*}$core -min $band_earliest [get_ports {ctl_arm ctl_job_slot}]
set status [get_ports {ctl_capturing ctl_held ctl_analyzing ctl_pending ctl_armed ctl_held_slot
    ctl_last_slot ctl_job_slot_out ctl_drops ctl_releases ctl_tag_errors ctl_missed}]
set_output_delay {*}$core -max $band_output $status
set_output_delay {*}$core -min 0 $status

# report stream
set_input_delay {*}$core -max $band_input [get_ports rpt_ready]
set_input_delay {*}$core -min $band_earliest [get_ports rpt_ready]
set_output_delay {*}$core -max $band_output [get_ports {rpt_valid rpt_data rpt_last}]
set_output_delay {*}$core -min 0 [get_ports {rpt_valid rpt_data rpt_last}]

# reset, synchronized at the top
set_input_delay {*}$core -max $band_input [get_ports rst_n]
set_input_delay {*}$core -min $band_earliest [get_ports rst_n]

# scan chains, which the tester drives at its own pace in shift mode
if {$timing_mode eq "shift"} {
    set scan_input 5000
    set scan_output 5000
} else {
    set scan_input $band_input
    set scan_output $band_output
}
set_input_delay {*}$core -max $scan_input [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max $scan_output [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# Outside shift the scan enable is low (held in func, free in the flow's
# layout mode, where it only settles within a shift cycle), so every scan flop
# takes D. The library's setup check at SI has no condition on SE, and the
# timer would time scan_in against the functional clock. The equivalence
# check, with scan_en held low and the scan ports off the RTL, proves that no
# register and no functional output depends on scan_in then, and scan_out
# carries data only in shift. Hold stays timed.
if {$timing_mode ne "shift"} {
    set_false_path -setup -from [get_ports scan_in]
    set_false_path -setup -to [get_ports scan_out]
}
