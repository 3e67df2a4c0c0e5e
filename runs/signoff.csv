name,figure,value
rre,bench_idle_head_latency_cycles,12
rre,bench_port_blocking_beats_per_cycle,0.6481
rre,bench_port_blocking_hold_cycles,0
rre,bench_resident_4k_cycles,136
rre,bench_sustained_beats_per_cycle,0.9755
rre,bench_sustained_host_latency_ns,700.6
rre,bench_sustained_start_ns,2944
rre,bench_sustained_stop_ns,6716
rre,bench_tags,96
rre,bench_virus_beats_per_cycle,0.9917
rre,bench_virus_start_ns,2129.3
rre,bench_virus_stop_ns,22318
rre,cell_area_um2,11226.6
rre,core_area_um2,41539.3
rre,die_area_um2,42691.3
rre,excepted_endpoints,384
rre,exceptions,27
rre,hold_slack_ns,0.013277
rre,max_delays_ns,0.943
rre,period_ns,0.943
rre,power_mw,75.3968
rre,setup_slack_ns,0.026042
rre,sustained_latency_margin_ns,0.6
rre,synth_cells,59134
rre,timed_endpoints,98655
rre,wire_length_um,845116
rre.host_error_count,bench_idle_head_latency_cycles,12
rre.host_error_count,bench_port_blocking_beats_per_cycle,0.6481
rre.host_error_count,bench_port_blocking_hold_cycles,0
rre.host_error_count,bench_resident_4k_cycles,136
rre.host_error_count,bench_sustained_beats_per_cycle,0.9755
rre.host_error_count,bench_sustained_host_latency_ns,700.6
rre.host_error_count,bench_sustained_start_ns,2944
rre.host_error_count,bench_sustained_stop_ns,6716
rre.host_error_count,bench_tags,96
rre.host_error_count,bench_virus_beats_per_cycle,0.9917
rre.host_error_count,bench_virus_start_ns,2129.3
rre.host_error_count,bench_virus_stop_ns,22318
rre.host_error_count,cell_area_um2,11060.5
rre.host_error_count,core_area_um2,41539.3
rre.host_error_count,die_area_um2,42691.3
rre.host_error_count,excepted_endpoints,312
rre.host_error_count,exceptions,27
rre.host_error_count,hold_slack_ns,0.011822
rre.host_error_count,max_delays_ns,0.943
rre.host_error_count,period_ns,0.943
rre.host_error_count,power_mw,74.7991
rre.host_error_count,setup_slack_ns,0.033675
rre.host_error_count,sustained_latency_margin_ns,0.6
rre.host_error_count,synth_cells,58501
rre.host_error_count,timed_endpoints,97809
rre.host_error_count,wire_length_um,824426
