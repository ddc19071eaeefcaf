name,figure,value
bsf_chip,bench_cycles_per_position,9216
bsf_chip,bench_lanes,1
bsf_chip,bench_steady_end_ns,1.17096e+06
bsf_chip,bench_steady_start_ns,306963
bsf_chip,cell_area_um2,1.04961e+06
bsf_chip,core_area_um2,3.51518e+06
bsf_chip,cycles_per_position_two_lanes,4608
bsf_chip,die_area_um2,6.94322e+06
bsf_chip,excepted_endpoints,3058
bsf_chip,exceptions,26
bsf_chip,hold_slack_ns,0.043401
bsf_chip,max_delays_ns,47.8125
bsf_chip,period_ns,7.8125
bsf_chip,power_mw,47.5307
bsf_chip,setup_slack_ns,0.248158
bsf_chip,synth_cells,50746
bsf_chip,timed_endpoints,34907
bsf_chip,wire_length_um,4.46392e+06
bsf_chip_133,bench_cycles_per_position,9216
bsf_chip_133,bench_lanes,1
bsf_chip_133,bench_steady_end_ns,1.17096e+06
bsf_chip_133,bench_steady_start_ns,306963
bsf_chip_133,cell_area_um2,1.04963e+06
bsf_chip_133,core_area_um2,3.51518e+06
bsf_chip_133,cycles_per_position_two_lanes,4608
bsf_chip_133,die_area_um2,6.94322e+06
bsf_chip_133,eco_cells_pct,0.00462413
bsf_chip_133,excepted_endpoints,3058
bsf_chip_133,exceptions,26
bsf_chip_133,hold_slack_ns,0.043037
bsf_chip_133,max_delays_ns,47.5188
bsf_chip_133,period_ns,7.5188
bsf_chip_133,power_mw,49.3318
bsf_chip_133,setup_slack_ns,0.064964
bsf_chip_133,synth_cells,50746
bsf_chip_133,timed_endpoints,34907
bsf_chip_133,wire_length_um,4.46352e+06
bsf_chip_133b,bench_cycles_per_position,9216
bsf_chip_133b,bench_lanes,1
bsf_chip_133b,bench_steady_end_ns,1.12696e+06
bsf_chip_133b,bench_steady_start_ns,295443
bsf_chip_133b,cell_area_um2,1.05374e+06
bsf_chip_133b,core_area_um2,3.51518e+06
bsf_chip_133b,cycles_per_position_two_lanes,4608
bsf_chip_133b,die_area_um2,6.94322e+06
bsf_chip_133b,eco_cells_pct,0.403704
bsf_chip_133b,excepted_endpoints,3154
bsf_chip_133b,exceptions,26
bsf_chip_133b,hold_slack_ns,0.043189
bsf_chip_133b,max_delays_ns,47.5188
bsf_chip_133b,period_ns,7.5188
bsf_chip_133b,power_mw,49.4546
bsf_chip_133b,setup_slack_ns,0.083792
bsf_chip_133b,synth_cells,50785
bsf_chip_133b,timed_endpoints,35099
bsf_chip_133b,wire_length_um,4.49963e+06
bsf_chip_133c,bench_cycles_per_position,9216
bsf_chip_133c,bench_lanes,1
bsf_chip_133c,bench_steady_end_ns,1.12696e+06
bsf_chip_133c,bench_steady_start_ns,295443
bsf_chip_133c,cell_area_um2,1.06937e+06
bsf_chip_133c,core_area_um2,3.51518e+06
bsf_chip_133c,cycles_per_position_two_lanes,4608
bsf_chip_133c,die_area_um2,6.94322e+06
bsf_chip_133c,excepted_endpoints,3164
bsf_chip_133c,exceptions,26
bsf_chip_133c,hold_slack_ns,0.043607
bsf_chip_133c,max_delays_ns,47.5188
bsf_chip_133c,period_ns,7.5188
bsf_chip_133c,power_mw,49.479
bsf_chip_133c,setup_slack_ns,0.03694
bsf_chip_133c,synth_cells,50819
bsf_chip_133c,timed_endpoints,35117
bsf_chip_133c,wire_length_um,4.54424e+06
bsf_chip_133m,bench_cycles_per_position,9216
bsf_chip_133m,bench_lanes,1
bsf_chip_133m,bench_steady_end_ns,1.12696e+06
bsf_chip_133m,bench_steady_start_ns,295443
bsf_chip_133m,cell_area_um2,1.06937e+06
bsf_chip_133m,core_area_um2,3.51518e+06
bsf_chip_133m,cycles_per_position_two_lanes,4608
bsf_chip_133m,die_area_um2,6.94322e+06
bsf_chip_133m,excepted_endpoints,3164
bsf_chip_133m,exceptions,26
bsf_chip_133m,hold_slack_ns,0.0434
bsf_chip_133m,max_delays_ns,47.5188
bsf_chip_133m,period_ns,7.5188
bsf_chip_133m,power_mw,49.4714
bsf_chip_133m,setup_slack_ns,0.072851
bsf_chip_133m,synth_cells,50855
bsf_chip_133m,timed_endpoints,35117
bsf_chip_133m,wire_length_um,4.51516e+06
bsf_chip_133s,bench_cycles_per_position,9216
bsf_chip_133s,bench_lanes,1
bsf_chip_133s,bench_steady_end_ns,1.12696e+06
bsf_chip_133s,bench_steady_start_ns,295443
bsf_chip_133s,cell_area_um2,1.06937e+06
bsf_chip_133s,core_area_um2,3.51518e+06
bsf_chip_133s,cycles_per_position_two_lanes,4608
bsf_chip_133s,die_area_um2,6.94322e+06
bsf_chip_133s,excepted_endpoints,3154
bsf_chip_133s,exceptions,26
bsf_chip_133s,hold_slack_ns,0.043293
bsf_chip_133s,max_delays_ns,47.5188
bsf_chip_133s,period_ns,7.5188
bsf_chip_133s,power_mw,49.4601
bsf_chip_133s,setup_slack_ns,0.083642
bsf_chip_133s,spare_area_um2,15622
bsf_chip_133s,spare_cells,1120
bsf_chip_133s,spare_share_pct,0.444416
bsf_chip_133s,synth_cells,50785
bsf_chip_133s,timed_endpoints,35099
bsf_chip_133s,wire_length_um,4.5097e+06
bsf_chip_l2,bench_cycles_per_position,4608
bsf_chip_l2,bench_lanes,2
bsf_chip_l2,bench_steady_end_ns,572623
bsf_chip_l2,bench_steady_start_ns,156863
bsf_chip_l2,cell_area_um2,1.52158e+06
bsf_chip_l2,core_area_um2,4.35373e+06
bsf_chip_l2,die_area_um2,8.10541e+06
bsf_chip_l2,excepted_endpoints,3282
bsf_chip_l2,exceptions,26
bsf_chip_l2,hold_slack_ns,0.03058
bsf_chip_l2,max_delays_ns,47.5188
bsf_chip_l2,period_ns,7.5188
bsf_chip_l2,power_mw,81.0896
bsf_chip_l2,profile_ms,70.9563
bsf_chip_l2,setup_slack_ns,0.050722
bsf_chip_l2,synth_cells,75692
bsf_chip_l2,timed_endpoints,46732
bsf_chip_l2,wire_length_um,6.51782e+06
