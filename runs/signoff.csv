name,figure,value
tributary,bench_cycles,3993
tributary,bench_latency_cycles,12
tributary,bench_samples_per_cycle,48
tributary,cell_area_um2,6281.69
tributary,core_area_um2,12811.3
tributary,die_area_um2,13339.8
tributary,excepted_endpoints,0
tributary,exceptions,1
tributary,hold_slack_ns,0.004778
tributary,period_ns,0.941
tributary,power_mw,41.3411
tributary,setup_slack_ns,0.005256
tributary,synth_cells,46564
tributary,timed_endpoints,18757
tributary,wire_length_um,171725
