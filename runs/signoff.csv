name,figure,value
ula_slice,bench_analysis_cycles,22419
ula_slice,cell_area_um2,15450.9
ula_slice,core_area_um2,50056.8
ula_slice,die_area_um2,51036.1
ula_slice,excepted_endpoints,0
ula_slice,exceptions,2
ula_slice,hold_slack_ns,0.010275
ula_slice,period_ns,0.90422
ula_slice,power_mw,107.438
ula_slice,setup_slack_ns,-0.00366
ula_slice,synth_cells,93829
ula_slice,timed_endpoints,56458
ula_slice,wire_length_um,764461
