name,figure,value
fse,bench_cycles_per_codeword,42.5
fse,bench_outcome_latency_cycles,87
fse,cell_area_um2,8096.86
fse,core_area_um2,25656.3
fse,die_area_um2,26372.1
fse,excepted_endpoints,0
fse,exceptions,2
fse,hold_slack_ns,0.00855
fse,period_ns,1.2047
fse,power_mw,61.9195
fse,setup_slack_ns,0.017627
fse,synth_cells,51654
fse,timed_endpoints,26170
fse,wire_length_um,332176
fse_eco,bench_cycles_per_codeword,42.5
fse_eco,bench_outcome_latency_cycles,87
fse_eco,cell_area_um2,8096.94
fse_eco,changed_cells_pct,0.00175849
fse_eco,core_area_um2,25656.3
fse_eco,die_area_um2,26372.1
fse_eco,excepted_endpoints,0
fse_eco,exceptions,2
fse_eco,hold_slack_ns,0.008749
fse_eco,period_ns,1.2047
fse_eco,power_mw,62.1805
fse_eco,setup_slack_ns,0.005319
fse_eco,synth_cells,51654
fse_eco,timed_endpoints,26170
fse_eco,wire_length_um,332166
