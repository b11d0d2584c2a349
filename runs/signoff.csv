name,figure,value
deskew,bench_cycles,3993
deskew,bench_latency_cycles,12
deskew,bench_samples_per_cycle,48
deskew,cell_area_um2,4573.47
deskew,core_area_um2,79979.6
deskew,die_area_um2,81303.7
deskew,excepted_endpoints,0
deskew,exceptions,1
deskew,hold_slack_ns,0.008099
deskew,period_ns,0.941
deskew,power_mw,192.74
deskew,setup_slack_ns,0.008044
deskew,synth_cells,28289
deskew,timed_endpoints,20615
deskew,wire_length_um,339169
deskew_eco1,bench_cycles,3993
deskew_eco1,bench_latency_cycles,12
deskew_eco1,bench_samples_per_cycle,48
deskew_eco1,cell_area_um2,5117.54
deskew_eco1,core_area_um2,79979.6
deskew_eco1,die_area_um2,81303.7
deskew_eco1,excepted_endpoints,0
deskew_eco1,exceptions,1
deskew_eco1,hold_slack_ns,0.010052
deskew_eco1,period_ns,0.941
deskew_eco1,power_mw,193.818
deskew_eco1,setup_slack_ns,0.003605
deskew_eco1,synth_cells,31230
deskew_eco1,timed_endpoints,23384
deskew_eco1,wire_length_um,365160
deskew_reduced,bench_cycles,3993
deskew_reduced,bench_latency_cycles,12
deskew_reduced,bench_samples_per_cycle,48
deskew_reduced,cell_area_um2,4576.52
deskew_reduced,core_area_um2,72254.3
deskew_reduced,die_area_um2,73173.3
deskew_reduced,excepted_endpoints,0
deskew_reduced,exceptions,1
deskew_reduced,hold_slack_ns,0.008151
deskew_reduced,period_ns,0.941
deskew_reduced,power_mw,192.756
deskew_reduced,setup_slack_ns,0.010895
deskew_reduced,synth_cells,28289
deskew_reduced,timed_endpoints,20615
deskew_reduced,wire_length_um,337838
deskew_reduced_eco1,bench_cycles,3993
deskew_reduced_eco1,bench_latency_cycles,12
deskew_reduced_eco1,bench_samples_per_cycle,48
deskew_reduced_eco1,cell_area_um2,5122.03
deskew_reduced_eco1,core_area_um2,72254.3
deskew_reduced_eco1,die_area_um2,73173.3
deskew_reduced_eco1,excepted_endpoints,0
deskew_reduced_eco1,exceptions,1
deskew_reduced_eco1,hold_slack_ns,0.011167
deskew_reduced_eco1,period_ns,0.941
deskew_reduced_eco1,power_mw,193.822
deskew_reduced_eco1,setup_slack_ns,0.003084
deskew_reduced_eco1,synth_cells,31230
deskew_reduced_eco1,timed_endpoints,23384
deskew_reduced_eco1,wire_length_um,364049
tributary,bench_cycles,3993
tributary,bench_latency_cycles,12
tributary,bench_samples_per_cycle,48
tributary,cell_area_um2,6282.01
tributary,core_area_um2,12811.3
tributary,die_area_um2,13339.8
tributary,excepted_endpoints,0
tributary,exceptions,1
tributary,hold_slack_ns,0.0051
tributary,period_ns,0.941
tributary,power_mw,41.3415
tributary,setup_slack_ns,0.005228
tributary,synth_cells,46564
tributary,timed_endpoints,18757
tributary,wire_length_um,171760
