name,figure,value
albacore_iqc,bench_fit_interval_cycles,12
albacore_iqc,bench_lane_bins_per_cycle,2
albacore_iqc,bench_latency_cycles,15
albacore_iqc,bench_refresh_cycles,26095
albacore_iqc,cell_area_um2,1.82771e+06
albacore_iqc,core_area_um2,5.30496e+06
albacore_iqc,die_area_um2,5.49072e+06
albacore_iqc,excepted_endpoints,1694
albacore_iqc,exceptions,6
albacore_iqc,hold_slack_ns,0.088583
albacore_iqc,latency_spread_cycles,0
albacore_iqc,max_delays_ns,20
albacore_iqc,period_ns,8
albacore_iqc,power_mw,147.194
albacore_iqc,setup_slack_ns,0.173333
albacore_iqc,synth_cells,98538
albacore_iqc,timed_endpoints,43556
albacore_iqc,wire_length_um,1.07797e+07
albacore_iqc_140,bench_fit_interval_cycles,12
albacore_iqc_140,bench_lane_bins_per_cycle,2
albacore_iqc_140,bench_latency_cycles,15
albacore_iqc_140,bench_refresh_cycles,26095
albacore_iqc_140,cell_area_um2,1.8368e+06
albacore_iqc_140,core_area_um2,3.78387e+06
albacore_iqc_140,die_area_um2,5e+06
albacore_iqc_140,excepted_endpoints,1548
albacore_iqc_140,exceptions,8
albacore_iqc_140,hold_slack_ns,0.048426
albacore_iqc_140,latency_spread_cycles,0
albacore_iqc_140,max_delays_ns,23.572
albacore_iqc_140,period_ns,7.143
albacore_iqc_140,power_mw,160.623
albacore_iqc_140,setup_slack_ns,0.153061
albacore_iqc_140,synth_cells,98722
albacore_iqc_140,timed_endpoints,43617
albacore_iqc_140,wire_length_um,9.75795e+06
albacore_iqc_140b,bench_fit_interval_cycles,12
albacore_iqc_140b,bench_lane_bins_per_cycle,2
albacore_iqc_140b,bench_latency_cycles,15
albacore_iqc_140b,bench_refresh_cycles,26095
albacore_iqc_140b,cell_area_um2,1.87298e+06
albacore_iqc_140b,core_area_um2,3.78387e+06
albacore_iqc_140b,die_area_um2,5e+06
albacore_iqc_140b,excepted_endpoints,1548
albacore_iqc_140b,exceptions,8
albacore_iqc_140b,hold_slack_ns,0.083137
albacore_iqc_140b,latency_spread_cycles,0
albacore_iqc_140b,max_delays_ns,23.572
albacore_iqc_140b,period_ns,7.143
albacore_iqc_140b,power_mw,162.303
albacore_iqc_140b,setup_slack_ns,0.232786
albacore_iqc_140b,synth_cells,98722
albacore_iqc_140b,timed_endpoints,43617
albacore_iqc_140b,wire_length_um,9.81887e+06
albacore_iqc_c,bench_fit_interval_cycles,12
albacore_iqc_c,bench_lane_bins_per_cycle,2
albacore_iqc_c,bench_latency_cycles,15
albacore_iqc_c,bench_refresh_cycles,26095
albacore_iqc_c,cell_area_um2,1.81659e+06
albacore_iqc_c,core_area_um2,3.78387e+06
albacore_iqc_c,die_area_um2,5e+06
albacore_iqc_c,excepted_endpoints,1548
albacore_iqc_c,exceptions,8
albacore_iqc_c,hold_slack_ns,0.031659
albacore_iqc_c,latency_spread_cycles,0
albacore_iqc_c,max_delays_ns,24
albacore_iqc_c,period_ns,8
albacore_iqc_c,power_mw,141.834
albacore_iqc_c,setup_slack_ns,0.157701
albacore_iqc_c,synth_cells,98438
albacore_iqc_c,timed_endpoints,43541
albacore_iqc_c,wire_length_um,9.96581e+06
