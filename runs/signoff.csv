name,figure,value
katla_ula,bench_analysis_cycles,23188
katla_ula,bench_power_from_ns,197377
katla_ula,bench_power_to_ns,221673
katla_ula,cell_area_um2,2308.55
katla_ula,core_area_um2,99040.6
katla_ula,die_area_um2,408670
katla_ula,excepted_endpoints,600
katla_ula,exceptions,8
katla_ula,hold_slack_ns,0.0116
katla_ula,max_delays_ns,0.90422
katla_ula,period_ns,0.90422
katla_ula,power_mw,353.743
katla_ula,setup_slack_ns,0.040514
katla_ula,synth_cells,7614
katla_ula,timed_endpoints,11384
katla_ula,wire_length_um,711788
ula_slice,bench_analysis_cycles,22419
ula_slice,cell_area_um2,14367.9
ula_slice,core_area_um2,48720.1
ula_slice,die_area_um2,49686.4
ula_slice,excepted_endpoints,0
ula_slice,exceptions,2
ula_slice,hold_slack_ns,0.007723
ula_slice,period_ns,0.90422
ula_slice,power_mw,57.7051
ula_slice,setup_slack_ns,0.006477
ula_slice,synth_cells,85792
ula_slice,timed_endpoints,56632
ula_slice,wire_length_um,779178
