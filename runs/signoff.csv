name,figure,value
nlc,bench_latency_cycles,8
nlc,bench_samples_per_cycle,2
nlc,bench_steady_end_ns,24027.9
nlc,bench_steady_start_ns,4623.9
nlc,cell_area_um2,9115.94
nlc,core_area_um2,31371.5
nlc,die_area_um2,32141.3
nlc,excepted_endpoints,789
nlc,exceptions,22
nlc,hold_slack_ns,0.010215
nlc,max_delays_ns,0.888
nlc,period_ns,0.8888
nlc,power_mw,71.4656
nlc,setup_slack_ns,0.013488
nlc,synth_cells,57278
nlc,timed_endpoints,31824
nlc,wire_length_um,342593
nlc_eco1,bench_latency_cycles,8
nlc_eco1,bench_samples_per_cycle,2
nlc_eco1,bench_steady_end_ns,24027.9
nlc_eco1,bench_steady_start_ns,4623.9
nlc_eco1,cell_area_um2,9121.42
nlc_eco1,core_area_um2,31371.5
nlc_eco1,die_area_um2,32141.3
nlc_eco1,excepted_endpoints,790
nlc_eco1,exceptions,22
nlc_eco1,hold_slack_ns,0.010259
nlc_eco1,max_delays_ns,0.888
nlc_eco1,period_ns,0.8888
nlc_eco1,power_mw,71.4694
nlc_eco1,setup_slack_ns,0.013488
nlc_eco1,synth_cells,57305
nlc_eco1,timed_endpoints,31836
nlc_eco1,wire_length_um,343131
nlc_eco2,bench_latency_cycles,8
nlc_eco2,bench_samples_per_cycle,2
nlc_eco2,bench_steady_end_ns,24027.9
nlc_eco2,bench_steady_start_ns,4623.9
nlc_eco2,cell_area_um2,9123
nlc_eco2,core_area_um2,31371.5
nlc_eco2,die_area_um2,32141.3
nlc_eco2,excepted_endpoints,790
nlc_eco2,exceptions,22
nlc_eco2,hold_slack_ns,0.007588
nlc_eco2,max_delays_ns,0.888
nlc_eco2,period_ns,0.8888
nlc_eco2,power_mw,52.3208
nlc_eco2,setup_slack_ns,0.005217
nlc_eco2,synth_cells,57311
nlc_eco2,timed_endpoints,31848
nlc_eco2,wire_length_um,343299
nlc_layout2,bench_latency_cycles,8
nlc_layout2,bench_samples_per_cycle,2
nlc_layout2,bench_steady_end_ns,24027.9
nlc_layout2,bench_steady_start_ns,4623.9
nlc_layout2,cell_area_um2,9147.55
nlc_layout2,core_area_um2,31371.5
nlc_layout2,die_area_um2,32141.3
nlc_layout2,excepted_endpoints,790
nlc_layout2,exceptions,22
nlc_layout2,hold_slack_ns,0.010309
nlc_layout2,max_delays_ns,0.888
nlc_layout2,period_ns,0.8888
nlc_layout2,power_mw,53.5826
nlc_layout2,setup_slack_ns,0.00798
nlc_layout2,synth_cells,57743
nlc_layout2,timed_endpoints,31848
nlc_layout2,wire_length_um,342141
