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
