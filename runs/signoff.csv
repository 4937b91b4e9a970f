name,figure,value
fse,bench_cycles_per_codeword,42.5
fse,bench_outcome_latency_cycles,87
fse,cell_area_um2,8008.04
fse,core_area_um2,25656.3
fse,die_area_um2,26372.1
fse,excepted_endpoints,0
fse,exceptions,2
fse,hold_slack_ns,0.005777
fse,period_ns,1.2047
fse,power_mw,84.9911
fse,setup_slack_ns,0.014926
fse,synth_cells,51584
fse,timed_endpoints,26134
fse,wire_length_um,326229
fse_eco,bench_cycles_per_codeword,42.5
fse_eco,bench_outcome_latency_cycles,87
fse_eco,cell_area_um2,8008.05
fse_eco,changed_cells_pct,0.00177431
fse_eco,core_area_um2,25656.3
fse_eco,die_area_um2,26372.1
fse_eco,excepted_endpoints,0
fse_eco,exceptions,2
fse_eco,hold_slack_ns,0.006358
fse_eco,period_ns,1.2047
fse_eco,power_mw,85.1507
fse_eco,setup_slack_ns,0.006261
fse_eco,synth_cells,51584
fse_eco,timed_endpoints,26134
fse_eco,wire_length_um,326229
