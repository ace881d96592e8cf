name,figure,value
katla_ula,bench_analysis_cycles,23188
katla_ula,bench_power_from_ns,197377
katla_ula,bench_power_to_ns,221673
katla_ula,cell_area_um2,2588.3
katla_ula,core_area_um2,101325
katla_ula,die_area_um2,416657
katla_ula,excepted_endpoints,656
katla_ula,exceptions,10
katla_ula,hold_slack_ns,0.013656
katla_ula,max_delays_ns,0.90422
katla_ula,period_ns,0.90422
katla_ula,power_mw,361.212
katla_ula,setup_slack_ns,0.020884
katla_ula,synth_cells,7859
katla_ula,timed_endpoints,11304
katla_ula,wire_length_um,726070
ula_slice,bench_analysis_cycles,22419
ula_slice,cell_area_um2,15334.5
ula_slice,core_area_um2,49644.5
ula_slice,die_area_um2,50620
ula_slice,excepted_endpoints,8
ula_slice,exceptions,4
ula_slice,hold_slack_ns,0.011466
ula_slice,period_ns,0.90422
ula_slice,power_mw,58.7513
ula_slice,setup_slack_ns,0.028671
ula_slice,synth_cells,89518
ula_slice,timed_endpoints,60190
ula_slice,wire_length_um,734613
