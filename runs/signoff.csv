name,figure,value
rmi_lane,bench_hypothesis_cycles,6220
rmi_lane,cell_area_um2,331665
rmi_lane,core_area_um2,1.14933e+06
rmi_lane,die_area_um2,1.19717e+06
rmi_lane,excepted_endpoints,15
rmi_lane,exceptions,3
rmi_lane,hold_slack_ns,0.033152
rmi_lane,period_ns,8.5
rmi_lane,power_mw,29.753
rmi_lane,setup_slack_ns,0.25442
rmi_lane,synth_cells,17795
rmi_lane,timed_endpoints,28788
rmi_lane,wire_length_um,955048
