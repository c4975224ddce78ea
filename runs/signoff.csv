name,figure,value
rri,bench_cycles,2000
rri,bench_issues_per_cycle,4
rri,bench_renames_per_cycle,4
rri,cell_area_um2,12516.2
rri,core_area_um2,35313.9
rri,die_area_um2,36956.2
rri,excepted_endpoints,1000
rri,exceptions,8
rri,hold_slack_ns,0.00963
rri,max_delays_ns,1
rri,period_ns,1.111
rri,power_mw,73.6493
rri,setup_slack_ns,0.052861
rri,synth_cells,72035
rri,timed_endpoints,50312
rri,wire_length_um,900036
