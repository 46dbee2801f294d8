name,figure,value
lphy_lane_pair,bench_rx_flit_cycles,2
lphy_lane_pair,bench_tx_flit_cycles,2
lphy_lane_pair,bench_tx_latency_cycles,5
lphy_lane_pair,bench_workload_end_ns,1584.5
lphy_lane_pair,bench_workload_start_ns,84.5
lphy_lane_pair,cell_area_um2,2680.96
lphy_lane_pair,core_area_um2,4769.41
lphy_lane_pair,die_area_um2,5234.8
lphy_lane_pair,excepted_endpoints,888
lphy_lane_pair,exceptions,13
lphy_lane_pair,hold_slack_ns,0.004896
lphy_lane_pair,max_delays_ns,3.8
lphy_lane_pair,period_ns,1
lphy_lane_pair,power_mw,6.14218
lphy_lane_pair,setup_slack_ns,0.038011
lphy_lane_pair,synth_cells,9115
lphy_lane_pair,timed_endpoints,17912
lphy_lane_pair,wire_length_um,73640.8
rugby_lphy,bench_rx_flit_cycles,2
rugby_lphy,bench_tx_flit_cycles,2
rugby_lphy,bench_tx_latency_cycles,5
rugby_lphy,bench_workload_end_ns,1584.5
rugby_lphy,bench_workload_start_ns,84.5
rugby_lphy,cell_area_um2,11741.8
rugby_lphy,core_area_um2,259082
rugby_lphy,die_area_um2,260975
rugby_lphy,excepted_endpoints,936
rugby_lphy,exceptions,11
rugby_lphy,hold_slack_ns,0.007456
rugby_lphy,max_delays_ns,1.8
rugby_lphy,period_ns,1
rugby_lphy,power_mw,221.6
rugby_lphy,setup_slack_ns,0.004837
rugby_lphy,synth_cells,41738
rugby_lphy,timed_endpoints,67747
rugby_lphy,wire_length_um,2.61798e+06
