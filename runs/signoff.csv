name,figure,value
hakea_ipm,bench_edge_px_per_cycle,0.5001
hakea_ipm,bench_theta_lanes,2
hakea_ipm,bench_warp_end_ns,196012
hakea_ipm,bench_warp_px_per_cycle,0.7474
hakea_ipm,bench_warp_start_ns,35989
hakea_ipm,cell_area_um2,1.31589e+06
hakea_ipm,core_area_um2,4.37048e+06
hakea_ipm,die_area_um2,4.4712e+06
hakea_ipm,edge_rate_per_lane_share,1.0002
hakea_ipm,excepted_endpoints,3220
hakea_ipm,exceptions,14
hakea_ipm,hold_slack_ns,0.055062
hakea_ipm,max_delays_ns,7.3
hakea_ipm,period_ns,7.3
hakea_ipm,power_mw,41.3288
hakea_ipm,setup_slack_ns,0.239908
hakea_ipm,synth_cells,56923
hakea_ipm,timed_endpoints,51432
hakea_ipm,wire_length_um,4.20596e+06
hakea_ipm_change,bench_edge_px_per_cycle,0.5001
hakea_ipm_change,bench_theta_lanes,2
hakea_ipm_change,bench_warp_end_ns,196012
hakea_ipm_change,bench_warp_px_per_cycle,0.7474
hakea_ipm_change,bench_warp_start_ns,35989
hakea_ipm_change,cell_area_um2,1.31589e+06
hakea_ipm_change,core_area_um2,4.37048e+06
hakea_ipm_change,die_area_um2,4.4712e+06
hakea_ipm_change,edge_rate_per_lane_share,1.0002
hakea_ipm_change,excepted_endpoints,3224
hakea_ipm_change,exceptions,14
hakea_ipm_change,hold_slack_ns,0.054926
hakea_ipm_change,max_delays_ns,7.3
hakea_ipm_change,period_ns,7.3
hakea_ipm_change,power_mw,41.2812
hakea_ipm_change,setup_slack_ns,0.240121
hakea_ipm_change,synth_cells,56970
hakea_ipm_change,timed_endpoints,51455
hakea_ipm_change,wire_length_um,4.23772e+06
