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
noc_top,bench_cycles,1801
noc_top,bench_egress_pct,64.2
noc_top,bench_fabric_flits_per_cycle,4.27
noc_top,bench_ingress_pct,64.5
noc_top,bench_load_end_ns,1781
noc_top,bench_load_start_ns,281
noc_top,bench_request_stream_pct,99.8
noc_top,bench_response_stream_pct,100
noc_top,cell_area_um2,2320.04
noc_top,core_area_um2,152771
noc_top,die_area_um2,154612
noc_top,excepted_endpoints,2328
noc_top,exceptions,15
noc_top,hold_slack_ns,0.002337
noc_top,max_delays_ns,0.833
noc_top,period_ns,0.833
noc_top,power_mw,83.6779
noc_top,setup_slack_ns,0.016446
noc_top,synth_cells,6449
noc_top,timed_endpoints,20466
noc_top,wire_length_um,743710
noc_top_1333,bench_cycles,2000
noc_top_1333,bench_egress_pct,58.2
noc_top_1333,bench_fabric_flits_per_cycle,3.49
noc_top_1333,bench_ingress_pct,58.1
noc_top_1333,bench_load_end_ns,1776
noc_top_1333,bench_load_start_ns,276
noc_top_1333,bench_request_stream_pct,99.8
noc_top_1333,bench_response_stream_pct,100
noc_top_1333,cell_area_um2,2320.04
noc_top_1333,core_area_um2,152771
noc_top_1333,die_area_um2,154612
noc_top_1333,excepted_endpoints,2328
noc_top_1333,exceptions,15
noc_top_1333,hold_slack_ns,0.002337
noc_top_1333,max_delays_ns,0.75
noc_top_1333,period_ns,0.75
noc_top_1333,power_mw,89.0659
noc_top_1333,setup_slack_ns,0.010804
noc_top_1333,synth_cells,6449
noc_top_1333,timed_endpoints,20466
noc_top_1333,wire_length_um,743710
noc_top_eco,bench_cycles,1801
noc_top_eco,bench_egress_pct,64.2
noc_top_eco,bench_fabric_flits_per_cycle,4.27
noc_top_eco,bench_ingress_pct,64.5
noc_top_eco,bench_load_end_ns,1781
noc_top_eco,bench_load_start_ns,281
noc_top_eco,bench_request_stream_pct,99.8
noc_top_eco,bench_response_stream_pct,100
noc_top_eco,cell_area_um2,2320.04
noc_top_eco,core_area_um2,152771
noc_top_eco,die_area_um2,154612
noc_top_eco,excepted_endpoints,2328
noc_top_eco,exceptions,15
noc_top_eco,hold_slack_ns,0.002337
noc_top_eco,max_delays_ns,0.833
noc_top_eco,period_ns,0.833
noc_top_eco,power_mw,83.6784
noc_top_eco,setup_slack_ns,0.016446
noc_top_eco,synth_cells,6437
noc_top_eco,timed_endpoints,20470
noc_top_eco,wire_length_um,744232
noc_top_eco_1333,bench_cycles,2000
noc_top_eco_1333,bench_egress_pct,58.2
noc_top_eco_1333,bench_fabric_flits_per_cycle,3.49
noc_top_eco_1333,bench_ingress_pct,58.1
noc_top_eco_1333,bench_load_end_ns,1776
noc_top_eco_1333,bench_load_start_ns,276
noc_top_eco_1333,bench_request_stream_pct,99.8
noc_top_eco_1333,bench_response_stream_pct,100
noc_top_eco_1333,cell_area_um2,2320.04
noc_top_eco_1333,core_area_um2,152771
noc_top_eco_1333,die_area_um2,154612
noc_top_eco_1333,excepted_endpoints,2328
noc_top_eco_1333,exceptions,15
noc_top_eco_1333,hold_slack_ns,0.002337
noc_top_eco_1333,max_delays_ns,0.75
noc_top_eco_1333,period_ns,0.75
noc_top_eco_1333,power_mw,89.0664
noc_top_eco_1333,setup_slack_ns,0.000563
noc_top_eco_1333,synth_cells,6437
noc_top_eco_1333,timed_endpoints,20470
noc_top_eco_1333,wire_length_um,744232
