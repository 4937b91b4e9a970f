name,figure,value
fse,bench_cycles_per_codeword,42.5
fse,bench_outcome_latency_cycles,87
fse,cell_area_um2,8335.09
fse,core_area_um2,25656.3
fse,die_area_um2,26372.1
fse,excepted_endpoints,0
fse,exceptions,2
fse,hold_slack_ns,0.007232
fse,period_ns,1.2047
fse,power_mw,58.9539
fse,setup_slack_ns,0.024128
fse,synth_cells,52766
fse,timed_endpoints,26640
fse,wire_length_um,334852
fse_eco,bench_cycles_per_codeword,42.5
fse_eco,bench_outcome_latency_cycles,87
fse_eco,cell_area_um2,8335.09
fse_eco,changed_cells_pct,0.00856619
fse_eco,core_area_um2,25656.3
fse_eco,die_area_um2,26372.1
fse_eco,excepted_endpoints,0
fse_eco,exceptions,2
fse_eco,hold_slack_ns,0.007791
fse_eco,period_ns,1.2047
fse_eco,power_mw,59.1915
fse_eco,setup_slack_ns,0.01525
fse_eco,synth_cells,52766
fse_eco,timed_endpoints,26640
fse_eco,wire_length_um,334852
fse_revb,bench_cycles_per_codeword,42.5
fse_revb,bench_outcome_latency_cycles,87
fse_revb,cell_area_um2,8335.09
fse_revb,core_area_um2,25656.3
fse_revb,die_area_um2,26372.1
fse_revb,excepted_endpoints,0
fse_revb,exceptions,2
fse_revb,hold_slack_ns,0.007688
fse_revb,period_ns,1.2047
fse_revb,power_mw,59.1915
fse_revb,setup_slack_ns,0.015419
fse_revb,synth_cells,52728
fse_revb,timed_endpoints,26644
fse_revb,wire_length_um,335531
