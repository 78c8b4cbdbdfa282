name,figure,value
noc_tile,bench_cycles,12365
noc_tile,bench_latency_cycles,4
noc_tile,bench_link_down_mesh_flits_per_cycle,1.589
noc_tile,bench_local_stream_pct,100
noc_tile,bench_local_stream_request_pct,100
noc_tile,bench_mesh_hop_cycles,2
noc_tile,bench_vc_stream_pct,100
noc_tile,bench_workload_mesh_flits_per_cycle,1.89
noc_tile,cell_area_um2,6328.19
noc_tile,core_area_um2,13858
noc_tile,die_area_um2,14113.4
noc_tile,excepted_endpoints,2084
noc_tile,exceptions,16
noc_tile,hold_slack_ns,0.006136
noc_tile,max_delays_ns,0.833
noc_tile,period_ns,0.833
noc_tile,power_mw,11.9269
noc_tile,setup_slack_ns,0.017425
noc_tile,synth_cells,24997
noc_tile,timed_endpoints,47382
noc_tile,wire_length_um,210968
