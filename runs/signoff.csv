name,figure,value
seabed_hz,bench_change_cycles_per_kquad,2000
seabed_hz,bench_cycles,14770
seabed_hz,bench_hit_cycles_per_kquad,1000
seabed_hz,bench_pm_change_latency_cycles,12
seabed_hz,bench_pm_hit_latency_cycles,9
seabed_hz,bench_rebuild_cycles_per_tile,6
seabed_hz,bench_refit_cycles,16
seabed_hz,bench_refit_lanes,4
seabed_hz,bench_stress_cycles_per_kquad,1000
seabed_hz,bench_stress_refit_cycles,148
seabed_hz,bench_verdict_latency_cycles,3
seabed_hz,cell_area_um2,13663.9
seabed_hz,core_area_um2,37630.9
seabed_hz,die_area_um2,39372.1
seabed_hz,excepted_endpoints,616
seabed_hz,exceptions,6
seabed_hz,hold_slack_ns,0.00185
seabed_hz,max_delays_ns,10.889
seabed_hz,period_ns,0.889
seabed_hz,power_mw,59.8575
seabed_hz,refit_work,64
seabed_hz,setup_slack_ns,0.000955
seabed_hz,synth_cells,93784
seabed_hz,timed_endpoints,56686
seabed_hz,wire_length_um,903104
seabed_hz_eco,bench_change_cycles_per_kquad,2000
seabed_hz_eco,bench_cycles,14770
seabed_hz_eco,bench_hit_cycles_per_kquad,1000
seabed_hz_eco,bench_pm_change_latency_cycles,12
seabed_hz_eco,bench_pm_hit_latency_cycles,9
seabed_hz_eco,bench_rebuild_cycles_per_tile,6
seabed_hz_eco,bench_refit_cycles,16
seabed_hz_eco,bench_refit_lanes,4
seabed_hz_eco,bench_stress_cycles_per_kquad,1000
seabed_hz_eco,bench_stress_refit_cycles,148
seabed_hz_eco,bench_verdict_latency_cycles,3
seabed_hz_eco,cell_area_um2,13696.6
seabed_hz_eco,core_area_um2,37630.9
seabed_hz_eco,die_area_um2,39372.1
seabed_hz_eco,excepted_endpoints,624
seabed_hz_eco,exceptions,6
seabed_hz_eco,hold_slack_ns,0.003426
seabed_hz_eco,max_delays_ns,10.889
seabed_hz_eco,period_ns,0.889
seabed_hz_eco,power_mw,59.7414
seabed_hz_eco,refit_work,64
seabed_hz_eco,setup_slack_ns,0.000559
seabed_hz_eco,synth_cells,94023
seabed_hz_eco,timed_endpoints,56618
seabed_hz_eco,wire_length_um,919016
