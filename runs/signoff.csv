name,figure,value
cdeq_tile,bench_latency_cycles,10
cdeq_tile,bench_samples_per_cycle,8
cdeq_tile,bench_virus_end_ns,3178
cdeq_tile,bench_virus_start_ns,1098
cdeq_tile,cell_area_um2,2724.58
cdeq_tile,core_area_um2,3618.74
cdeq_tile,die_area_um2,3883.28
cdeq_tile,excepted_endpoints,0
cdeq_tile,exceptions,1
cdeq_tile,hold_slack_ns,0.010595
cdeq_tile,period_ns,0.6667
cdeq_tile,power_mw,19.604
cdeq_tile,setup_slack_ns,0.025534
cdeq_tile,synth_cells,15101
cdeq_tile,timed_endpoints,12983
cdeq_tile,wire_length_um,66518.8
cdeq_tile-1600,bench_latency_cycles,10
cdeq_tile-1600,bench_samples_per_cycle,8
cdeq_tile-1600,bench_virus_end_ns,3668
cdeq_tile-1600,bench_virus_saturated_outputs,0
cdeq_tile-1600,bench_virus_start_ns,1096
cdeq_tile-1600,cell_area_um2,2464.15
cdeq_tile-1600,core_area_um2,3310.51
cdeq_tile-1600,die_area_um2,3563.73
cdeq_tile-1600,excepted_endpoints,0
cdeq_tile-1600,exceptions,2
cdeq_tile-1600,hold_slack_ns,0.009585
cdeq_tile-1600,period_ns,0.625
cdeq_tile-1600,power_mw,22.6604
cdeq_tile-1600,setup_slack_ns,0.018665
cdeq_tile-1600,synth_cells,13970
cdeq_tile-1600,timed_endpoints,8484
cdeq_tile-1600,wire_length_um,65414.1
cdeq_tile-eco,bench_latency_cycles,10
cdeq_tile-eco,bench_samples_per_cycle,8
cdeq_tile-eco,bench_virus_end_ns,3758
cdeq_tile-eco,bench_virus_saturated_outputs,0
cdeq_tile-eco,bench_virus_start_ns,1098
cdeq_tile-eco,cell_area_um2,2464.15
cdeq_tile-eco,core_area_um2,3310.51
cdeq_tile-eco,die_area_um2,3563.73
cdeq_tile-eco,excepted_endpoints,0
cdeq_tile-eco,exceptions,2
cdeq_tile-eco,hold_slack_ns,0.009585
cdeq_tile-eco,period_ns,0.6667
cdeq_tile-eco,power_mw,21.2392
cdeq_tile-eco,setup_slack_ns,0.060365
cdeq_tile-eco,synth_cells,13970
cdeq_tile-eco,timed_endpoints,8484
cdeq_tile-eco,wire_length_um,65414.1
cdeq_top,bench_latency_cycles,10
cdeq_top,bench_samples_per_cycle,8
cdeq_top,bench_virus_end_ns,3178
cdeq_top,bench_virus_start_ns,1098
cdeq_top,cell_area_um2,2943.98
cdeq_top,core_area_um2,49180.1
cdeq_top,die_area_um2,72364
cdeq_top,excepted_endpoints,4823
cdeq_top,exceptions,22
cdeq_top,hold_slack_ns,0.01002
cdeq_top,max_delays_ns,10.6667
cdeq_top,period_ns,0.6667
cdeq_top,power_mw,193.563
cdeq_top,setup_slack_ns,0.08013
cdeq_top,synth_cells,6670
cdeq_top,timed_endpoints,20539
cdeq_top,wire_length_um,441383
cdeq_top-1600,bench_latency_cycles,10
cdeq_top-1600,bench_samples_per_cycle,8
cdeq_top-1600,bench_virus_end_ns,3668
cdeq_top-1600,bench_virus_saturated_outputs,0
cdeq_top-1600,bench_virus_start_ns,1096
cdeq_top-1600,cell_area_um2,2223.16
cdeq_top-1600,core_area_um2,45689.8
cdeq_top-1600,die_area_um2,68203
cdeq_top-1600,excepted_endpoints,1274
cdeq_top-1600,exceptions,24
cdeq_top-1600,hold_slack_ns,0.011728
cdeq_top-1600,max_delays_ns,10.625
cdeq_top-1600,period_ns,0.625
cdeq_top-1600,power_mw,225.966
cdeq_top-1600,setup_slack_ns,0.069289
cdeq_top-1600,synth_cells,6655
cdeq_top-1600,timed_endpoints,17742
cdeq_top-1600,wire_length_um,401024
cdeq_top-eco,bench_latency_cycles,10
cdeq_top-eco,bench_samples_per_cycle,8
cdeq_top-eco,bench_virus_end_ns,3758
cdeq_top-eco,bench_virus_saturated_outputs,0
cdeq_top-eco,bench_virus_start_ns,1098
cdeq_top-eco,cell_area_um2,2223.16
cdeq_top-eco,core_area_um2,45689.8
cdeq_top-eco,die_area_um2,68203
cdeq_top-eco,excepted_endpoints,1274
cdeq_top-eco,exceptions,24
cdeq_top-eco,hold_slack_ns,0.011728
cdeq_top-eco,max_delays_ns,10.6667
cdeq_top-eco,period_ns,0.6667
cdeq_top-eco,power_mw,212.115
cdeq_top-eco,setup_slack_ns,0.110989
cdeq_top-eco,synth_cells,6655
cdeq_top-eco,timed_endpoints,17742
cdeq_top-eco,wire_length_um,401024
cdeq_top128-1600,bench_latency_cycles,10
cdeq_top128-1600,bench_samples_per_cycle,8
cdeq_top128-1600,bench_virus_end_ns,3168
cdeq_top128-1600,bench_virus_saturated_outputs,0
cdeq_top128-1600,bench_virus_start_ns,1096
cdeq_top128-1600,cell_area_um2,2169.2
cdeq_top128-1600,core_area_um2,45689.8
cdeq_top128-1600,die_area_um2,68203
cdeq_top128-1600,excepted_endpoints,1298
cdeq_top128-1600,exceptions,24
cdeq_top128-1600,hold_slack_ns,0.009969
cdeq_top128-1600,max_delays_ns,10.625
cdeq_top128-1600,period_ns,0.625
cdeq_top128-1600,power_mw,239.769
cdeq_top128-1600,setup_slack_ns,0.040156
cdeq_top128-1600,synth_cells,6751
cdeq_top128-1600,timed_endpoints,17872
cdeq_top128-1600,wire_length_um,386933
cdeq_top128-eco,bench_latency_cycles,10
cdeq_top128-eco,bench_samples_per_cycle,8
cdeq_top128-eco,bench_virus_end_ns,3288
cdeq_top128-eco,bench_virus_saturated_outputs,0
cdeq_top128-eco,bench_virus_start_ns,1098
cdeq_top128-eco,cell_area_um2,2169.2
cdeq_top128-eco,core_area_um2,45689.8
cdeq_top128-eco,die_area_um2,68203
cdeq_top128-eco,excepted_endpoints,1298
cdeq_top128-eco,exceptions,24
cdeq_top128-eco,hold_slack_ns,0.009969
cdeq_top128-eco,max_delays_ns,10.6667
cdeq_top128-eco,period_ns,0.6667
cdeq_top128-eco,power_mw,225.277
cdeq_top128-eco,setup_slack_ns,0.081856
cdeq_top128-eco,synth_cells,6751
cdeq_top128-eco,timed_endpoints,17872
cdeq_top128-eco,wire_length_um,386933
