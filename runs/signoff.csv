name,figure,value
noc_tile,bench_cycles,12366
noc_tile,bench_latency_cycles,4
noc_tile,bench_link_down_mesh_flits_per_cycle,1.594
noc_tile,bench_local_stream_pct,100
noc_tile,bench_local_stream_request_pct,100
noc_tile,bench_mesh_hop_cycles,2
noc_tile,bench_vc_stream_pct,100
noc_tile,bench_workload_mesh_flits_per_cycle,1.918
noc_tile,cell_area_um2,6437.71
noc_tile,core_area_um2,13858
noc_tile,die_area_um2,14113.4
noc_tile,excepted_endpoints,2084
noc_tile,exceptions,16
noc_tile,hold_slack_ns,0.005461
noc_tile,max_delays_ns,0.833
noc_tile,period_ns,0.833
noc_tile,power_mw,9.85322
noc_tile,setup_slack_ns,0.034418
noc_tile,synth_cells,24879
noc_tile,timed_endpoints,47974
noc_tile,wire_length_um,220862
noc_tile_1333,bench_cycles,12383
noc_tile_1333,bench_latency_cycles,4
noc_tile_1333,bench_link_down_mesh_flits_per_cycle,1.579
noc_tile_1333,bench_local_stream_pct,100
noc_tile_1333,bench_local_stream_request_pct,100
noc_tile_1333,bench_mesh_hop_cycles,2
noc_tile_1333,bench_vc_stream_pct,100
noc_tile_1333,bench_workload_mesh_flits_per_cycle,1.802
noc_tile_1333,cell_area_um2,6437.71
noc_tile_1333,core_area_um2,13858
noc_tile_1333,die_area_um2,14113.4
noc_tile_1333,excepted_endpoints,2084
noc_tile_1333,exceptions,16
noc_tile_1333,hold_slack_ns,0.005461
noc_tile_1333,max_delays_ns,0.75
noc_tile_1333,period_ns,0.75
noc_tile_1333,power_mw,10.5558
noc_tile_1333,setup_slack_ns,0.013418
noc_tile_1333,synth_cells,24879
noc_tile_1333,timed_endpoints,47974
noc_tile_1333,wire_length_um,220862
noc_tile_d6,bench_cycles,12377
noc_tile_d6,bench_latency_cycles,4
noc_tile_d6,bench_link_down_mesh_flits_per_cycle,1.5
noc_tile_d6,bench_local_stream_pct,100
noc_tile_d6,bench_local_stream_request_pct,100
noc_tile_d6,bench_mesh_hop_cycles,2
noc_tile_d6,bench_vc_stream_pct,100
noc_tile_d6,bench_workload_mesh_flits_per_cycle,1.941
noc_tile_d6,cell_area_um2,5845.46
noc_tile_d6,core_area_um2,12859.6
noc_tile_d6,die_area_um2,13105.7
noc_tile_d6,excepted_endpoints,1892
noc_tile_d6,exceptions,16
noc_tile_d6,hold_slack_ns,0.005141
noc_tile_d6,max_delays_ns,0.833
noc_tile_d6,period_ns,0.833
noc_tile_d6,power_mw,9.15875
noc_tile_d6,setup_slack_ns,0.041653
noc_tile_d6,synth_cells,23734
noc_tile_d6,timed_endpoints,43338
noc_tile_d6,wire_length_um,200777
noc_top,bench_cycles,1801
noc_top,bench_egress_pct,68.3
noc_top,bench_fabric_flits_per_cycle,4.54
noc_top,bench_ingress_pct,68.1
noc_top,bench_load_end_ns,1781
noc_top,bench_load_start_ns,281
noc_top,bench_request_stream_pct,100
noc_top,bench_response_stream_pct,100
noc_top,cell_area_um2,2061.33
noc_top,core_area_um2,153900
noc_top,die_area_um2,155746
noc_top,excepted_endpoints,2328
noc_top,exceptions,15
noc_top,hold_slack_ns,0.002026
noc_top,max_delays_ns,0.833
noc_top,period_ns,0.833
noc_top,power_mw,86.6552
noc_top,setup_slack_ns,0.049739
noc_top,synth_cells,6507
noc_top,timed_endpoints,20506
noc_top,wire_length_um,395797
noc_top_1333,bench_cycles,2000
noc_top_1333,bench_egress_pct,64.4
noc_top_1333,bench_fabric_flits_per_cycle,3.86
noc_top_1333,bench_ingress_pct,65
noc_top_1333,bench_load_end_ns,1776
noc_top_1333,bench_load_start_ns,276
noc_top_1333,bench_request_stream_pct,100
noc_top_1333,bench_response_stream_pct,100
noc_top_1333,cell_area_um2,2061.33
noc_top_1333,core_area_um2,153900
noc_top_1333,die_area_um2,155746
noc_top_1333,excepted_endpoints,2328
noc_top_1333,exceptions,15
noc_top_1333,hold_slack_ns,0.002026
noc_top_1333,max_delays_ns,0.75
noc_top_1333,period_ns,0.75
noc_top_1333,power_mw,92.9871
noc_top_1333,setup_slack_ns,0.008739
noc_top_1333,synth_cells,6507
noc_top_1333,timed_endpoints,20506
noc_top_1333,wire_length_um,395797
noc_top_d6,bench_cycles,1801
noc_top_d6,bench_egress_pct,57.8
noc_top_d6,bench_fabric_flits_per_cycle,3.85
noc_top_d6,bench_ingress_pct,58
noc_top_d6,bench_load_end_ns,1781
noc_top_d6,bench_load_start_ns,281
noc_top_d6,bench_request_stream_pct,100
noc_top_d6,bench_response_stream_pct,100
noc_top_d6,cell_area_um2,2040.66
noc_top_d6,core_area_um2,144507
noc_top_d6,die_area_um2,146338
noc_top_d6,excepted_endpoints,2328
noc_top_d6,exceptions,15
noc_top_d6,hold_slack_ns,0.002138
noc_top_d6,max_delays_ns,0.833
noc_top_d6,period_ns,0.833
noc_top_d6,power_mw,80.6936
noc_top_d6,setup_slack_ns,0.058126
noc_top_d6,synth_cells,6508
noc_top_d6,timed_endpoints,20506
noc_top_d6,wire_length_um,372669
