name,figure,value
rre,bench_idle_head_latency_cycles,12
rre,bench_resident_4k_cycles,136
rre,bench_virus_beats_per_cycle,0.9997
rre,bench_virus_start_ns,2123.6
rre,bench_virus_stop_ns,22312.3
rre,cell_area_um2,11020.7
rre,core_area_um2,41539.3
rre,die_area_um2,42691.3
rre,excepted_endpoints,312
rre,exceptions,27
rre,hold_slack_ns,0.002417
rre,max_delays_ns,0.943
rre,period_ns,0.943
rre,power_mw,75.2446
rre,setup_slack_ns,0.030732
rre,synth_cells,53051
rre,timed_endpoints,105609
rre,wire_length_um,743795
