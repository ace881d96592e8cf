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

# PCLK
create_clock -name pclk -period 10000.0 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CLK INTERFACES
source /opt/signoff/sdc.tcl
# The flat timing check links the slices' registers too, so it names the
# reference register that these constraints choose for the top alone.
if {[info exists ::top_reference_pin]} {
    set core [list -clock clk -reference_pin [get_pins $::top_reference_pin]]
} else {
    set core [at_mean_arrival clk]
}

# west bin streams
set_input_delay {*}$core -max 360 [get_ports {bin_valid bin_data bin_tag}]
set_input_delay {*}$core -min 0 [get_ports {bin_valid bin_data bin_tag}]
set_output_delay {*}$core -max 360 [get_ports bin_ready]
set_output_delay {*}$core -min 0 [get_ports bin_ready]

# east results
set_input_delay {*}$core -max 450 [get_ports res_tready]
set_input_delay {*}$core -min 0 [get_ports res_tready]
set_output_delay {*}$core -max 450 [get_ports {res_tvalid res_tdata res_tlast res_tuser}]
set_output_delay {*}$core -min 0 [get_ports {res_tvalid res_tdata res_tlast res_tuser}]

# Scan ports carry no data in functional mode. They get a token outside budget there.
if {$timing_mode eq "shift"} {
    set scan_max 4000
} else {
    set scan_max 20
}
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 27} {incr chain} {
    lappend clk_scan_in scan_in\[$chain\]
    lappend clk_scan_out scan_out\[$chain\]
}
set_input_delay {*}$core -max $scan_max [get_ports $clk_scan_in]
set_input_delay {*}$core -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$core -max $scan_max [get_ports $clk_scan_out]
set_output_delay {*}$core -min 0 [get_ports $clk_scan_out]

# PCLK INTERFACES
set apb [at_mean_arrival pclk]

# east APB
set_input_delay {*}$apb -max 4500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb apb_pprot}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb apb_pprot}]
set_output_delay {*}$apb -max 4500 [get_ports {apb_pready apb_prdata apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_pready apb_prdata apb_pslverr}]

# scan chain 27
set_input_delay {*}$apb -max $scan_max [get_ports {scan_in[27]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[27]}]
set_output_delay {*}$apb -max $scan_max [get_ports {scan_out[27]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[27]}]

# SCAN OUTSIDE SHIFT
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

# RESETS
# rst_n and presetn reach only the first stages of their reset synchronizers, which sample them
# asynchronously. The bound keeps the wire from each pin short against a clk period.
set_max_delay 904.22 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The release is resynchronized, so a hold check on the pin has no meaning.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSING
# The bridge holds its request fields stable while the request is high, and the core holds its answer
# while the acknowledge is high. Each side reads them two edges of its own clock after the strobe
# enters its synchronizer, so one clk period bounds the skew between a field and its strobe.
set_max_delay 904.22 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# As above, for the acknowledge, the answer fields and the core-alive flag.
set_max_delay 904.22 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold between unrelated clocks has no meaning, and the bounds above keep the setup side.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# As above, from clk to pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
