name,figure,value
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
