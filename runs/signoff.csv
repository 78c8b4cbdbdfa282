name,figure,value
noc_tile,bench_cycles,12365
noc_tile,bench_latency_cycles,4
noc_tile,bench_link_down_mesh_flits_per_cycle,1.589
noc_tile,bench_local_stream_pct,100
noc_tile,bench_local_stream_request_pct,100
noc_tile,bench_mesh_hop_cycles,2
noc_tile,bench_vc_stream_pct,100
noc_tile,bench_workload_mesh_flits_per_cycle,1.89
noc_tile,cell_area_um2,6352.71
noc_tile,core_area_um2,13858
noc_tile,die_area_um2,14113.4
noc_tile,excepted_endpoints,2084
noc_tile,exceptions,16
noc_tile,hold_slack_ns,0.003652
noc_tile,max_delays_ns,0.833
noc_tile,period_ns,0.833
noc_tile,power_mw,9.28806
noc_tile,setup_slack_ns,0.034096
noc_tile,synth_cells,25190
noc_tile,timed_endpoints,47434
noc_tile,wire_length_um,218362
noc_tile_1333,bench_cycles,12399
noc_tile_1333,bench_latency_cycles,4
noc_tile_1333,bench_link_down_mesh_flits_per_cycle,1.513
noc_tile_1333,bench_local_stream_pct,100
noc_tile_1333,bench_local_stream_request_pct,100
noc_tile_1333,bench_mesh_hop_cycles,2
noc_tile_1333,bench_vc_stream_pct,100
noc_tile_1333,bench_workload_mesh_flits_per_cycle,1.766
noc_tile_1333,cell_area_um2,6352.71
noc_tile_1333,core_area_um2,13858
noc_tile_1333,die_area_um2,14113.4
noc_tile_1333,excepted_endpoints,2084
noc_tile_1333,exceptions,16
noc_tile_1333,hold_slack_ns,0.003652
noc_tile_1333,max_delays_ns,0.75
noc_tile_1333,period_ns,0.75
noc_tile_1333,power_mw,9.91752
noc_tile_1333,setup_slack_ns,0.013096
noc_tile_1333,synth_cells,25190
noc_tile_1333,timed_endpoints,47434
noc_tile_1333,wire_length_um,218362
noc_tile_d6,bench_cycles,12359
noc_tile_d6,bench_latency_cycles,4
noc_tile_d6,bench_link_down_mesh_flits_per_cycle,1.601
noc_tile_d6,bench_local_stream_pct,100
noc_tile_d6,bench_local_stream_request_pct,100
noc_tile_d6,bench_mesh_hop_cycles,2
noc_tile_d6,bench_vc_stream_pct,100
noc_tile_d6,bench_workload_mesh_flits_per_cycle,1.929
noc_tile_d6,cell_area_um2,5789.89
noc_tile_d6,core_area_um2,12859.6
noc_tile_d6,die_area_um2,13105.7
noc_tile_d6,excepted_endpoints,1892
noc_tile_d6,exceptions,16
noc_tile_d6,hold_slack_ns,0.002037
noc_tile_d6,max_delays_ns,0.833
noc_tile_d6,period_ns,0.833
noc_tile_d6,power_mw,8.862
noc_tile_d6,setup_slack_ns,0.040476
noc_tile_d6,synth_cells,23255
noc_tile_d6,timed_endpoints,42794
noc_tile_d6,wire_length_um,201022
noc_top,bench_cycles,1801
noc_top,bench_egress_pct,64.2
noc_top,bench_fabric_flits_per_cycle,4.27
noc_top,bench_ingress_pct,64.5
noc_top,bench_load_end_ns,1781
noc_top,bench_load_start_ns,281
noc_top,bench_request_stream_pct,99.8
noc_top,bench_response_stream_pct,100
noc_top,cell_area_um2,1998.95
noc_top,core_area_um2,153900
noc_top,die_area_um2,155746
noc_top,excepted_endpoints,2328
noc_top,exceptions,15
noc_top,hold_slack_ns,0.00204
noc_top,max_delays_ns,0.833
noc_top,period_ns,0.833
noc_top,power_mw,81.6281
noc_top,setup_slack_ns,0.053472
noc_top,synth_cells,6460
noc_top,timed_endpoints,20470
noc_top,wire_length_um,400077
noc_top_1333,bench_cycles,2000
noc_top_1333,bench_egress_pct,58.2
noc_top_1333,bench_fabric_flits_per_cycle,3.49
noc_top_1333,bench_ingress_pct,58.1
noc_top_1333,bench_load_end_ns,1776
noc_top_1333,bench_load_start_ns,276
noc_top_1333,bench_request_stream_pct,99.8
noc_top_1333,bench_response_stream_pct,100
noc_top_1333,cell_area_um2,1998.95
noc_top_1333,core_area_um2,153900
noc_top_1333,die_area_um2,155746
noc_top_1333,excepted_endpoints,2328
noc_top_1333,exceptions,15
noc_top_1333,hold_slack_ns,0.00204
noc_top_1333,max_delays_ns,0.75
noc_top_1333,period_ns,0.75
noc_top_1333,power_mw,87.2611
noc_top_1333,setup_slack_ns,0.012472
noc_top_1333,synth_cells,6460
noc_top_1333,timed_endpoints,20470
noc_top_1333,wire_length_um,400077
noc_top_d6,bench_cycles,1801
noc_top_d6,bench_egress_pct,61.6
noc_top_d6,bench_fabric_flits_per_cycle,4.1
noc_top_d6,bench_ingress_pct,61.9
noc_top_d6,bench_load_end_ns,1781
noc_top_d6,bench_load_start_ns,281
noc_top_d6,bench_request_stream_pct,99.8
noc_top_d6,bench_response_stream_pct,100
noc_top_d6,cell_area_um2,2117.85
noc_top_d6,core_area_um2,144507
noc_top_d6,die_area_um2,146338
noc_top_d6,excepted_endpoints,2328
noc_top_d6,exceptions,15
noc_top_d6,hold_slack_ns,0.002019
noc_top_d6,max_delays_ns,0.833
noc_top_d6,period_ns,0.833
noc_top_d6,power_mw,78.2309
noc_top_d6,setup_slack_ns,0.058243
noc_top_d6,synth_cells,6430
noc_top_d6,timed_endpoints,20470
noc_top_d6,wire_length_um,384756
