name,figure,value
hakea_ipm,bench_edge_px_per_cycle,0.5001
hakea_ipm,bench_theta_lanes,2
hakea_ipm,bench_warp_end_ns,196012
hakea_ipm,bench_warp_px_per_cycle,0.7474
hakea_ipm,bench_warp_start_ns,35989
hakea_ipm,cell_area_um2,1.33897e+06
hakea_ipm,core_area_um2,4.37048e+06
hakea_ipm,die_area_um2,4.4712e+06
hakea_ipm,edge_rate_per_lane_share,1.0002
hakea_ipm,excepted_endpoints,3220
hakea_ipm,exceptions,14
hakea_ipm,hold_slack_ns,0.065376
hakea_ipm,max_delays_ns,7.3
hakea_ipm,period_ns,7.3
hakea_ipm,power_mw,42.1175
hakea_ipm,setup_slack_ns,0.054143
hakea_ipm,synth_cells,57110
hakea_ipm,timed_endpoints,51613
hakea_ipm,wire_length_um,4.26499e+06
hakea_ipm_change,bench_edge_px_per_cycle,0.5001
hakea_ipm_change,bench_theta_lanes,2
hakea_ipm_change,bench_warp_end_ns,196012
hakea_ipm_change,bench_warp_px_per_cycle,0.7474
hakea_ipm_change,bench_warp_start_ns,35989
hakea_ipm_change,cell_area_um2,1.33897e+06
hakea_ipm_change,core_area_um2,4.37048e+06
hakea_ipm_change,die_area_um2,4.4712e+06
hakea_ipm_change,edge_rate_per_lane_share,1.0002
hakea_ipm_change,excepted_endpoints,3224
hakea_ipm_change,exceptions,14
hakea_ipm_change,hold_slack_ns,0.059752
hakea_ipm_change,max_delays_ns,7.3
hakea_ipm_change,period_ns,7.3
hakea_ipm_change,power_mw,42.0634
hakea_ipm_change,setup_slack_ns,0.054142
hakea_ipm_change,synth_cells,57352
hakea_ipm_change,timed_endpoints,51636
hakea_ipm_change,wire_length_um,4.27702e+06
hakea_ipm_lanes4,bench_edge_px_per_cycle,1
hakea_ipm_lanes4,bench_theta_lanes,4
hakea_ipm_lanes4,bench_warp_end_ns,196012
hakea_ipm_lanes4,bench_warp_px_per_cycle,0.7474
hakea_ipm_lanes4,bench_warp_start_ns,35989
hakea_ipm_lanes4,cell_area_um2,1.42936e+06
hakea_ipm_lanes4,core_area_um2,4.64679e+06
hakea_ipm_lanes4,die_area_um2,4.7428e+06
hakea_ipm_lanes4,excepted_endpoints,3220
hakea_ipm_lanes4,exceptions,14
hakea_ipm_lanes4,hold_slack_ns,0.058434
hakea_ipm_lanes4,max_delays_ns,7.3
hakea_ipm_lanes4,period_ns,7.3
hakea_ipm_lanes4,power_mw,40.7307
hakea_ipm_lanes4,setup_slack_ns,0.104745
hakea_ipm_lanes4,synth_cells,64199
hakea_ipm_lanes4,timed_endpoints,53329
hakea_ipm_lanes4,wire_length_um,4.54129e+06
