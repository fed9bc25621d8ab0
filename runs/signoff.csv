name,figure,value
core_router,bench_busy_end_ns,124445
core_router,bench_busy_start_ns,100445
core_router,bench_cycles,16309
core_router,bench_idle_end_ns,163095
core_router,bench_idle_start_ns,143095
core_router,bench_mesh_hop_cycles,2
core_router,bench_spike_latency_cycles,17
core_router,bench_tag_latency_cycles,7
core_router,bench_tag_rate_mps,100
core_router,cell_area_um2,373260
core_router,core_area_um2,1.45534e+06
core_router,die_area_um2,1.47598e+06
core_router,excepted_endpoints,0
core_router,exceptions,1
core_router,hold_slack_ns,0.056852
core_router,period_ns,10
core_router,power_mw,4.74978
core_router,setup_slack_ns,2.33059
core_router,synth_cells,16728
core_router,timed_endpoints,17735
core_router,wire_length_um,1.45508e+06
core_router_125,bench_busy_end_ns,116564
core_router_125,bench_busy_start_ns,97364
core_router_125,bench_cycles,18596
core_router_125,bench_idle_end_ns,148772
core_router_125,bench_idle_start_ns,132772
core_router_125,bench_mesh_hop_cycles,2
core_router_125,bench_spike_latency_cycles,17
core_router_125,bench_tag_latency_cycles,7
core_router_125,bench_tag_rate_mps,125
core_router_125,cell_area_um2,373260
core_router_125,core_area_um2,1.45534e+06
core_router_125,die_area_um2,1.47598e+06
core_router_125,excepted_endpoints,0
core_router_125,exceptions,1
core_router_125,hold_slack_ns,0.056852
core_router_125,period_ns,8
core_router_125,power_mw,5.20447
core_router_125,setup_slack_ns,0.330585
core_router_125,synth_cells,16728
core_router_125,timed_endpoints,17735
core_router_125,wire_length_um,1.45508e+06
pleione_er,bench_busy_end_ns,124445
pleione_er,bench_busy_start_ns,100445
pleione_er,bench_cycles,16309
pleione_er,bench_idle_end_ns,163095
pleione_er,bench_idle_start_ns,143095
pleione_er,bench_mesh_hop_cycles,2
pleione_er,bench_spike_latency_cycles,17
pleione_er,bench_tag_latency_cycles,7
pleione_er,bench_tag_rate_mps,100
pleione_er,cell_area_um2,321552
pleione_er,core_area_um2,7.25389e+06
pleione_er,die_area_um2,7.27585e+06
pleione_er,excepted_endpoints,1516
pleione_er,exceptions,16
pleione_er,hold_slack_ns,0.090475
pleione_er,max_delays_ns,10
pleione_er,period_ns,10
pleione_er,power_mw,24.0144
pleione_er,setup_slack_ns,2.45972
pleione_er,synth_cells,11918
pleione_er,timed_endpoints,15908
pleione_er,wire_length_um,1.33182e+06
pleione_er_125,bench_busy_end_ns,116564
pleione_er_125,bench_busy_start_ns,97364
pleione_er_125,bench_cycles,18596
pleione_er_125,bench_idle_end_ns,148772
pleione_er_125,bench_idle_start_ns,132772
pleione_er_125,bench_mesh_hop_cycles,2
pleione_er_125,bench_spike_latency_cycles,17
pleione_er_125,bench_tag_latency_cycles,7
pleione_er_125,bench_tag_rate_mps,125
pleione_er_125,cell_area_um2,321552
pleione_er_125,core_area_um2,7.25389e+06
pleione_er_125,die_area_um2,7.27585e+06
pleione_er_125,excepted_endpoints,1516
pleione_er_125,exceptions,16
pleione_er_125,hold_slack_ns,0.090475
pleione_er_125,max_delays_ns,8
pleione_er_125,period_ns,8
pleione_er_125,power_mw,26.6886
pleione_er_125,setup_slack_ns,0.459718
pleione_er_125,synth_cells,11918
pleione_er_125,timed_endpoints,15908
pleione_er_125,wire_length_um,1.33182e+06
