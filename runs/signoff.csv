name,figure,value
fse,bench_cycles_per_codeword,42.5
fse,bench_outcome_latency_cycles,87
fse,cell_area_um2,7942.41
fse,core_area_um2,25656.3
fse,die_area_um2,26372.1
fse,excepted_endpoints,0
fse,exceptions,2
fse,hold_slack_ns,0.001145
fse,period_ns,1.2047
fse,power_mw,84.9427
fse,setup_slack_ns,0.017909
fse,synth_cells,51584
fse,timed_endpoints,26134
fse,wire_length_um,324724
