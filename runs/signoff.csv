name,figure,value
noc_tile,bench_cycles,12365
noc_tile,bench_latency_cycles,4
noc_tile,bench_link_down_mesh_flits_per_cycle,1.589
noc_tile,bench_local_stream_pct,100
noc_tile,bench_local_stream_request_pct,100
noc_tile,bench_mesh_hop_cycles,2
noc_tile,bench_vc_stream_pct,100
noc_tile,bench_workload_mesh_flits_per_cycle,1.89
noc_tile,cell_area_um2,6375.53
noc_tile,core_area_um2,13858
noc_tile,die_area_um2,14113.4
noc_tile,excepted_endpoints,2084
noc_tile,exceptions,16
noc_tile,hold_slack_ns,0.006559
noc_tile,max_delays_ns,0.833
noc_tile,period_ns,0.833
noc_tile,power_mw,9.50413
noc_tile,setup_slack_ns,0.037201
noc_tile,synth_cells,25230
noc_tile,timed_endpoints,47432
noc_tile,wire_length_um,219121
noc_tile_1333,bench_cycles,12399
noc_tile_1333,bench_latency_cycles,4
noc_tile_1333,bench_link_down_mesh_flits_per_cycle,1.513
noc_tile_1333,bench_local_stream_pct,100
noc_tile_1333,bench_local_stream_request_pct,100
noc_tile_1333,bench_mesh_hop_cycles,2
noc_tile_1333,bench_vc_stream_pct,100
noc_tile_1333,bench_workload_mesh_flits_per_cycle,1.766
noc_tile_1333,cell_area_um2,6375.53
noc_tile_1333,core_area_um2,13858
noc_tile_1333,die_area_um2,14113.4
noc_tile_1333,excepted_endpoints,2084
noc_tile_1333,exceptions,16
noc_tile_1333,hold_slack_ns,0.006559
noc_tile_1333,max_delays_ns,0.75
noc_tile_1333,period_ns,0.75
noc_tile_1333,power_mw,10.1538
noc_tile_1333,setup_slack_ns,0.016201
noc_tile_1333,synth_cells,25230
noc_tile_1333,timed_endpoints,47432
noc_tile_1333,wire_length_um,219121
noc_tile_d6,bench_cycles,12359
noc_tile_d6,bench_latency_cycles,4
noc_tile_d6,bench_link_down_mesh_flits_per_cycle,1.601
noc_tile_d6,bench_local_stream_pct,100
noc_tile_d6,bench_local_stream_request_pct,100
noc_tile_d6,bench_mesh_hop_cycles,2
noc_tile_d6,bench_vc_stream_pct,100
noc_tile_d6,bench_workload_mesh_flits_per_cycle,1.929
noc_tile_d6,cell_area_um2,5768.52
noc_tile_d6,core_area_um2,12859.6
noc_tile_d6,die_area_um2,13105.7
noc_tile_d6,excepted_endpoints,1892
noc_tile_d6,exceptions,16
noc_tile_d6,hold_slack_ns,0.006734
noc_tile_d6,max_delays_ns,0.833
noc_tile_d6,period_ns,0.833
noc_tile_d6,power_mw,9.04715
noc_tile_d6,setup_slack_ns,0.039045
noc_tile_d6,synth_cells,22490
noc_tile_d6,timed_endpoints,42792
noc_tile_d6,wire_length_um,201558
noc_top,bench_cycles,1801
noc_top,bench_egress_pct,64.2
noc_top,bench_fabric_flits_per_cycle,4.27
noc_top,bench_ingress_pct,64.5
noc_top,bench_load_end_ns,1781
noc_top,bench_load_start_ns,281
noc_top,bench_request_stream_pct,99.8
noc_top,bench_response_stream_pct,100
noc_top,cell_area_um2,2074.68
noc_top,core_area_um2,153900
noc_top,die_area_um2,155746
noc_top,excepted_endpoints,2328
noc_top,exceptions,15
noc_top,hold_slack_ns,0.001952
noc_top,max_delays_ns,0.833
noc_top,period_ns,0.833
noc_top,power_mw,83.552
noc_top,setup_slack_ns,0.0544
noc_top,synth_cells,6565
noc_top,timed_endpoints,20506
noc_top,wire_length_um,396587
noc_top_1333,bench_cycles,2000
noc_top_1333,bench_egress_pct,58.2
noc_top_1333,bench_fabric_flits_per_cycle,3.49
noc_top_1333,bench_ingress_pct,58.1
noc_top_1333,bench_load_end_ns,1776
noc_top_1333,bench_load_start_ns,276
noc_top_1333,bench_request_stream_pct,99.8
noc_top_1333,bench_response_stream_pct,100
noc_top_1333,cell_area_um2,2074.68
noc_top_1333,core_area_um2,153900
noc_top_1333,die_area_um2,155746
noc_top_1333,excepted_endpoints,2328
noc_top_1333,exceptions,15
noc_top_1333,hold_slack_ns,0.001952
noc_top_1333,max_delays_ns,0.75
noc_top_1333,period_ns,0.75
noc_top_1333,power_mw,89.3662
noc_top_1333,setup_slack_ns,0.0134
noc_top_1333,synth_cells,6565
noc_top_1333,timed_endpoints,20506
noc_top_1333,wire_length_um,396587
noc_top_d6,bench_cycles,1801
noc_top_d6,bench_egress_pct,61.6
noc_top_d6,bench_fabric_flits_per_cycle,4.1
noc_top_d6,bench_ingress_pct,61.9
noc_top_d6,bench_load_end_ns,1781
noc_top_d6,bench_load_start_ns,281
noc_top_d6,bench_request_stream_pct,99.8
noc_top_d6,bench_response_stream_pct,100
noc_top_d6,cell_area_um2,2047.66
noc_top_d6,core_area_um2,144507
noc_top_d6,die_area_um2,146338
noc_top_d6,excepted_endpoints,2328
noc_top_d6,exceptions,15
noc_top_d6,hold_slack_ns,0.002031
noc_top_d6,max_delays_ns,0.833
noc_top_d6,period_ns,0.833
noc_top_d6,power_mw,79.8407
noc_top_d6,setup_slack_ns,0.039161
noc_top_d6,synth_cells,6482
noc_top_d6,timed_endpoints,20506
noc_top_d6,wire_length_um,390621
