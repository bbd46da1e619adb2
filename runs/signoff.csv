name,figure,value
fmc,bench_beats_per_kcycle,1000
fmc,bench_cycles,10052
fmc,bench_lookups_per_kcycle,500
fmc,bench_verdict_latency_max,10
fmc,cell_area_um2,17526.6
fmc,core_area_um2,60052
fmc,die_area_um2,62218
fmc,excepted_endpoints,1436
fmc,exceptions,16
fmc,hold_slack_ns,0.008884
fmc,max_delays_ns,0.943
fmc,period_ns,0.9434
fmc,power_mw,136.904
fmc,setup_slack_ns,0.011576
fmc,synth_cells,65917
fmc,timed_endpoints,95536
fmc,wire_length_um,994589
fmc_eco,bench_beats_per_kcycle,1000
fmc_eco,bench_cycles,10052
fmc_eco,bench_lookups_per_kcycle,500
fmc_eco,bench_verdict_latency_max,10
fmc_eco,cell_area_um2,17735.7
fmc_eco,core_area_um2,60052
fmc_eco,die_area_um2,62218
fmc_eco,excepted_endpoints,1436
fmc_eco,exceptions,16
fmc_eco,hold_slack_ns,0.005172
fmc_eco,max_delays_ns,0.943
fmc_eco,period_ns,0.9434
fmc_eco,power_mw,137.157
fmc_eco,setup_slack_ns,0.003757
fmc_eco,synth_cells,106055
fmc_eco,timed_endpoints,95536
fmc_eco,wire_length_um,998696
