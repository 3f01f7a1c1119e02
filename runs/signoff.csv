name,figure,value
luffa_omb,bench_capture_to_valid_cycles,6
luffa_omb,bench_issue_per_cycle,1
luffa_omb,bench_return_per_cycle,1
luffa_omb,cell_area_um2,10676.9
luffa_omb,core_area_um2,40422.8
luffa_omb,die_area_um2,42214.3
luffa_omb,excepted_endpoints,66
luffa_omb,exceptions,8
luffa_omb,hold_slack_ns,0.005866
luffa_omb,max_delays_ns,1.176
luffa_omb,period_ns,1.176
luffa_omb,power_mw,68.7278
luffa_omb,setup_slack_ns,0.053845
luffa_omb,synth_cells,53382
luffa_omb,timed_endpoints,105683
luffa_omb,wire_length_um,786093
luffa_omb_eco,bench_capture_to_valid_cycles,6
luffa_omb_eco,bench_issue_per_cycle,1
luffa_omb_eco,bench_return_per_cycle,1
luffa_omb_eco,cell_area_um2,10674.3
luffa_omb_eco,core_area_um2,40422.8
luffa_omb_eco,die_area_um2,42214.3
luffa_omb_eco,excepted_endpoints,66
luffa_omb_eco,exceptions,8
luffa_omb_eco,hold_slack_ns,0.007863
luffa_omb_eco,max_delays_ns,1.176
luffa_omb_eco,period_ns,1.176
luffa_omb_eco,power_mw,68.7742
luffa_omb_eco,setup_slack_ns,0.057034
luffa_omb_eco,synth_cells,53227
luffa_omb_eco,timed_endpoints,105680
luffa_omb_eco,wire_length_um,790881
