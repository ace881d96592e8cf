name,figure,value
katla_ula,bench_analysis_cycles,23188
katla_ula,bench_power_from_ns,197377
katla_ula,bench_power_to_ns,221673
katla_ula,cell_area_um2,2370.78
katla_ula,core_area_um2,101486
katla_ula,die_area_um2,419907
katla_ula,excepted_endpoints,600
katla_ula,exceptions,8
katla_ula,hold_slack_ns,0.012558
katla_ula,max_delays_ns,0.90422
katla_ula,period_ns,0.90422
katla_ula,power_mw,656.406
katla_ula,setup_slack_ns,0.035866
katla_ula,synth_cells,8530
katla_ula,timed_endpoints,11342
katla_ula,wire_length_um,718867
ula_slice,bench_analysis_cycles,22419
ula_slice,cell_area_um2,15470.4
ula_slice,core_area_um2,50109.8
ula_slice,die_area_um2,51089.7
ula_slice,excepted_endpoints,0
ula_slice,exceptions,2
ula_slice,hold_slack_ns,0.012096
ula_slice,period_ns,0.90422
ula_slice,power_mw,107.771
ula_slice,setup_slack_ns,0.022054
ula_slice,synth_cells,94727
ula_slice,timed_endpoints,56458
ula_slice,wire_length_um,755254
