name,figure,value
katla_ula,bench_analysis_cycles,23188
katla_ula,bench_power_from_ns,197377
katla_ula,bench_power_to_ns,221673
katla_ula,cell_area_um2,2653.05
katla_ula,core_area_um2,99040.6
katla_ula,die_area_um2,408670
katla_ula,excepted_endpoints,656
katla_ula,exceptions,10
katla_ula,hold_slack_ns,0.013994
katla_ula,max_delays_ns,0.90422
katla_ula,period_ns,0.90422
katla_ula,power_mw,361.701
katla_ula,setup_slack_ns,0.045963
katla_ula,synth_cells,7835
katla_ula,timed_endpoints,11304
katla_ula,wire_length_um,717650
ula_slice,bench_analysis_cycles,22419
ula_slice,cell_area_um2,14674.2
ula_slice,core_area_um2,48720.1
ula_slice,die_area_um2,49686.4
ula_slice,excepted_endpoints,8
ula_slice,exceptions,4
ula_slice,hold_slack_ns,0.012
ula_slice,period_ns,0.90422
ula_slice,power_mw,58.7484
ula_slice,setup_slack_ns,0.027261
ula_slice,synth_cells,85792
ula_slice,timed_endpoints,56624
ula_slice,wire_length_um,785519
