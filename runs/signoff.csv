name,figure,value
katla_ula,bench_analysis_cycles,22428
katla_ula,bench_power_from_ns,197737
katla_ula,bench_power_to_ns,222139
katla_ula,cell_area_um2,2573.17
katla_ula,core_area_um2,102065
katla_ula,die_area_um2,419222
katla_ula,excepted_endpoints,600
katla_ula,exceptions,8
katla_ula,hold_slack_ns,0.012238
katla_ula,max_delays_ns,0.90422
katla_ula,period_ns,0.90422
katla_ula,power_mw,647.454
katla_ula,setup_slack_ns,0.011619
katla_ula,synth_cells,8545
katla_ula,timed_endpoints,11332
katla_ula,wire_length_um,729253
ula_slice,bench_analysis_cycles,22419
ula_slice,cell_area_um2,15399.6
ula_slice,core_area_um2,49940.4
ula_slice,die_area_um2,50918.8
ula_slice,excepted_endpoints,0
ula_slice,exceptions,2
ula_slice,hold_slack_ns,0.012142
ula_slice,period_ns,0.90422
ula_slice,power_mw,106.259
ula_slice,setup_slack_ns,0.01756
ula_slice,synth_cells,93025
ula_slice,timed_endpoints,56458
ula_slice,wire_length_um,756558
