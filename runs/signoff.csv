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
core_router,cell_area_um2,359238
core_router,core_area_um2,1.45534e+06
core_router,die_area_um2,1.47598e+06
core_router,excepted_endpoints,0
core_router,exceptions,2
core_router,hold_slack_ns,0.075398
core_router,period_ns,10
core_router,power_mw,4.6419
core_router,setup_slack_ns,2.29559
core_router,synth_cells,16584
core_router,timed_endpoints,14438
core_router,wire_length_um,1.21775e+06
pleione_er,bench_busy_end_ns,124445
pleione_er,bench_busy_start_ns,100445
pleione_er,bench_cycles,16309
pleione_er,bench_idle_end_ns,163095
pleione_er,bench_idle_start_ns,143095
pleione_er,bench_mesh_hop_cycles,2
pleione_er,bench_spike_latency_cycles,17
pleione_er,bench_tag_latency_cycles,7
pleione_er,bench_tag_rate_mps,100
pleione_er,cell_area_um2,274834
pleione_er,core_area_um2,7.27429e+06
pleione_er,die_area_um2,7.27585e+06
pleione_er,excepted_endpoints,1396
pleione_er,exceptions,16
pleione_er,hold_slack_ns,0.093137
pleione_er,max_delays_ns,10
pleione_er,period_ns,10
pleione_er,power_mw,23.3915
pleione_er,setup_slack_ns,1.56528
pleione_er,synth_cells,11602
pleione_er,timed_endpoints,12928
pleione_er,wire_length_um,1.26869e+06
