name,figure,value
ascella_rmi,bench_heavy_from_ns,41489
ascella_rmi,bench_heavy_to_ns,50184
ascella_rmi,bench_interval_cycles,24951
ascella_rmi,bench_mbist_cycles,10362
ascella_rmi,cell_area_um2,261874
ascella_rmi,core_area_um2,7.06944e+06
ascella_rmi,die_area_um2,7.09614e+06
ascella_rmi,excepted_endpoints,9826
ascella_rmi,exceptions,16
ascella_rmi,hold_slack_ns,0.03765
ascella_rmi,max_delays_ns,98.5
ascella_rmi,period_ns,8.5
ascella_rmi,power_mw,158.102
ascella_rmi,setup_slack_ns,0.595149
ascella_rmi,synth_cells,9204
ascella_rmi,timed_endpoints,39871
ascella_rmi,wire_length_um,1.88379e+06
ascella_rmi-eco1,bench_heavy_from_ns,41489
ascella_rmi-eco1,bench_heavy_to_ns,50184
ascella_rmi-eco1,bench_interval_cycles,24951
ascella_rmi-eco1,bench_mbist_cycles,10362
ascella_rmi-eco1,cell_area_um2,270097
ascella_rmi-eco1,core_area_um2,7.06944e+06
ascella_rmi-eco1,die_area_um2,7.09614e+06
ascella_rmi-eco1,excepted_endpoints,10142
ascella_rmi-eco1,exceptions,16
ascella_rmi-eco1,hold_slack_ns,0.037648
ascella_rmi-eco1,max_delays_ns,98.5
ascella_rmi-eco1,period_ns,8.5
ascella_rmi-eco1,power_mw,158.365
ascella_rmi-eco1,setup_slack_ns,0.493009
ascella_rmi-eco1,synth_cells,9463
ascella_rmi-eco1,timed_endpoints,40751
ascella_rmi-eco1,wire_length_um,1.97806e+06
ascella_rmi-eco2,bench_heavy_from_ns,41489
ascella_rmi-eco2,bench_heavy_to_ns,50184
ascella_rmi-eco2,bench_interval_cycles,24951
ascella_rmi-eco2,bench_mbist_cycles,10362
ascella_rmi-eco2,cell_area_um2,270097
ascella_rmi-eco2,core_area_um2,7.06944e+06
ascella_rmi-eco2,die_area_um2,7.09614e+06
ascella_rmi-eco2,excepted_endpoints,10142
ascella_rmi-eco2,exceptions,16
ascella_rmi-eco2,hold_slack_ns,0.037953
ascella_rmi-eco2,max_delays_ns,98.5
ascella_rmi-eco2,period_ns,8.5
ascella_rmi-eco2,power_mw,158.39
ascella_rmi-eco2,setup_slack_ns,0.492713
ascella_rmi-eco2,synth_cells,9463
ascella_rmi-eco2,timed_endpoints,40751
ascella_rmi-eco2,wire_length_um,1.97834e+06
ascella_rmi-eco3,bench_heavy_from_ns,41489
ascella_rmi-eco3,bench_heavy_to_ns,50184
ascella_rmi-eco3,bench_interval_cycles,24951
ascella_rmi-eco3,bench_mbist_cycles,10362
ascella_rmi-eco3,cell_area_um2,272303
ascella_rmi-eco3,core_area_um2,7.06944e+06
ascella_rmi-eco3,die_area_um2,7.09614e+06
ascella_rmi-eco3,excepted_endpoints,10146
ascella_rmi-eco3,exceptions,16
ascella_rmi-eco3,hold_slack_ns,0.038005
ascella_rmi-eco3,max_delays_ns,98.5
ascella_rmi-eco3,period_ns,8.5
ascella_rmi-eco3,power_mw,158.434
ascella_rmi-eco3,setup_slack_ns,0.285609
ascella_rmi-eco3,synth_cells,9228
ascella_rmi-eco3,timed_endpoints,40767
ascella_rmi-eco3,wire_length_um,1.99475e+06
ascella_rmi_b2,bench_heavy_from_ns,41489
ascella_rmi_b2,bench_heavy_to_ns,50184
ascella_rmi_b2,bench_interval_cycles,15735
ascella_rmi_b2,bench_mbist_cycles,10403
ascella_rmi_b2,cell_area_um2,275602
ascella_rmi_b2,core_area_um2,8.62778e+06
ascella_rmi_b2,die_area_um2,8.65722e+06
ascella_rmi_b2,excepted_endpoints,10254
ascella_rmi_b2,exceptions,16
ascella_rmi_b2,hold_slack_ns,0.057248
ascella_rmi_b2,max_delays_ns,98.5
ascella_rmi_b2,period_ns,8.5
ascella_rmi_b2,power_mw,206.153
ascella_rmi_b2,setup_slack_ns,0.601228
ascella_rmi_b2,synth_cells,9491
ascella_rmi_b2,timed_endpoints,40831
ascella_rmi_b2,wire_length_um,2.03484e+06
ascella_rmi_b2-eco3,bench_heavy_from_ns,41489
ascella_rmi_b2-eco3,bench_heavy_to_ns,50184
ascella_rmi_b2-eco3,bench_interval_cycles,15735
ascella_rmi_b2-eco3,bench_mbist_cycles,10403
ascella_rmi_b2-eco3,cell_area_um2,277358
ascella_rmi_b2-eco3,core_area_um2,8.62778e+06
ascella_rmi_b2-eco3,die_area_um2,8.65722e+06
ascella_rmi_b2-eco3,excepted_endpoints,10258
ascella_rmi_b2-eco3,exceptions,16
ascella_rmi_b2-eco3,hold_slack_ns,0.057248
ascella_rmi_b2-eco3,max_delays_ns,98.5
ascella_rmi_b2-eco3,period_ns,8.5
ascella_rmi_b2-eco3,power_mw,206.176
ascella_rmi_b2-eco3,setup_slack_ns,0.531095
ascella_rmi_b2-eco3,synth_cells,9502
ascella_rmi_b2-eco3,timed_endpoints,40847
ascella_rmi_b2-eco3,wire_length_um,2.04699e+06
rmi_lane,bench_heavy_from_ns,9474
rmi_lane,bench_heavy_to_ns,53494
rmi_lane,bench_hypothesis_cycles,6220
rmi_lane,cell_area_um2,331665
rmi_lane,core_area_um2,1.14933e+06
rmi_lane,die_area_um2,1.19717e+06
rmi_lane,excepted_endpoints,15
rmi_lane,exceptions,3
rmi_lane,hold_slack_ns,0.033152
rmi_lane,period_ns,8.5
rmi_lane,power_mw,32.084
rmi_lane,setup_slack_ns,0.25442
rmi_lane,synth_cells,17795
rmi_lane,timed_endpoints,28788
rmi_lane,wire_length_um,955048
rmi_lane-eco2,bench_heavy_from_ns,9474
rmi_lane-eco2,bench_heavy_to_ns,53494
rmi_lane-eco2,bench_hypothesis_cycles,6220
rmi_lane-eco2,cell_area_um2,331665
rmi_lane-eco2,core_area_um2,1.14933e+06
rmi_lane-eco2,die_area_um2,1.19717e+06
rmi_lane-eco2,excepted_endpoints,15
rmi_lane-eco2,exceptions,3
rmi_lane-eco2,hold_slack_ns,0.033162
rmi_lane-eco2,period_ns,8.5
rmi_lane-eco2,power_mw,32.0882
rmi_lane-eco2,setup_slack_ns,0.254538
rmi_lane-eco2,synth_cells,17795
rmi_lane-eco2,timed_endpoints,28788
rmi_lane-eco2,wire_length_um,955082
rmi_lane_b2,bench_heavy_from_ns,9474
rmi_lane_b2,bench_heavy_to_ns,33910
rmi_lane_b2,bench_hypothesis_cycles,3916
rmi_lane_b2,cell_area_um2,449719
rmi_lane_b2,core_area_um2,1.473e+06
rmi_lane_b2,die_area_um2,1.52626e+06
rmi_lane_b2,excepted_endpoints,15
rmi_lane_b2,exceptions,3
rmi_lane_b2,hold_slack_ns,0.046852
rmi_lane_b2,period_ns,8.5
rmi_lane_b2,power_mw,43.9345
rmi_lane_b2,setup_slack_ns,0.216751
rmi_lane_b2,synth_cells,24510
rmi_lane_b2,timed_endpoints,36087
rmi_lane_b2,wire_length_um,1.48125e+06
