name,figure,value
rri,bench_cycles,2000
rri,bench_issues_after_conflict_alu_per_cycle,4
rri,bench_issues_after_conflict_branch_per_cycle,4
rri,bench_issues_after_conflict_pair_per_cycle,4
rri,bench_issues_after_conflict_spread_per_cycle,4
rri,bench_issues_per_cycle,4
rri,bench_renames_after_conflict_alu_per_cycle,4
rri,bench_renames_after_conflict_branch_per_cycle,4
rri,bench_renames_after_conflict_pair_per_cycle,4
rri,bench_renames_after_conflict_spread_per_cycle,4
rri,bench_renames_per_cycle,4
rri,cell_area_um2,12422.3
rri,core_area_um2,35313.9
rri,die_area_um2,36956.2
rri,excepted_endpoints,510
rri,exceptions,8
rri,hold_slack_ns,0.008804
rri,max_delays_ns,1
rri,period_ns,1.111
rri,power_mw,85.6688
rri,setup_slack_ns,0.015129
rri,synth_cells,72845
rri,timed_endpoints,50316
rri,wire_length_um,913413
rri_1g,bench_cycles,2000
rri_1g,bench_issues_after_conflict_alu_per_cycle,4
rri_1g,bench_issues_after_conflict_branch_per_cycle,4
rri_1g,bench_issues_after_conflict_pair_per_cycle,4
rri_1g,bench_issues_after_conflict_spread_per_cycle,4
rri_1g,bench_issues_per_cycle,4
rri_1g,bench_renames_after_conflict_alu_per_cycle,4
rri_1g,bench_renames_after_conflict_branch_per_cycle,4
rri_1g,bench_renames_after_conflict_pair_per_cycle,4
rri_1g,bench_renames_after_conflict_spread_per_cycle,4
rri_1g,bench_renames_per_cycle,4
rri_1g,cell_area_um2,12637.6
rri_1g,core_area_um2,35313.9
rri_1g,die_area_um2,36956.2
rri_1g,excepted_endpoints,506
rri_1g,exceptions,8
rri_1g,hold_slack_ns,0.010543
rri_1g,max_delays_ns,1
rri_1g,period_ns,1
rri_1g,power_mw,95.4513
rri_1g,setup_slack_ns,0.005829
rri_1g,synth_cells,72905
rri_1g,timed_endpoints,50312
rri_1g,wire_length_um,906689
rri_1g_meco,bench_cycles,2000
rri_1g_meco,bench_issues_after_conflict_alu_fixed_per_cycle,4
rri_1g_meco,bench_issues_after_conflict_alu_per_cycle,4
rri_1g_meco,bench_issues_after_conflict_branch_fixed_per_cycle,4
rri_1g_meco,bench_issues_after_conflict_branch_per_cycle,4
rri_1g_meco,bench_issues_after_conflict_pair_fixed_per_cycle,4
rri_1g_meco,bench_issues_after_conflict_pair_per_cycle,4
rri_1g_meco,bench_issues_after_conflict_spread_fixed_per_cycle,4
rri_1g_meco,bench_issues_after_conflict_spread_per_cycle,4
rri_1g_meco,bench_issues_fixed_per_cycle,4
rri_1g_meco,bench_issues_per_cycle,4
rri_1g_meco,bench_renames_after_conflict_alu_fixed_per_cycle,4
rri_1g_meco,bench_renames_after_conflict_alu_per_cycle,4
rri_1g_meco,bench_renames_after_conflict_branch_fixed_per_cycle,4
rri_1g_meco,bench_renames_after_conflict_branch_per_cycle,4
rri_1g_meco,bench_renames_after_conflict_pair_fixed_per_cycle,4
rri_1g_meco,bench_renames_after_conflict_pair_per_cycle,4
rri_1g_meco,bench_renames_after_conflict_spread_fixed_per_cycle,4
rri_1g_meco,bench_renames_after_conflict_spread_per_cycle,4
rri_1g_meco,bench_renames_fixed_per_cycle,4
rri_1g_meco,bench_renames_per_cycle,4
rri_1g_meco,cell_area_um2,12704.7
rri_1g_meco,core_area_um2,35313.9
rri_1g_meco,die_area_um2,36956.2
rri_1g_meco,excepted_endpoints,508
rri_1g_meco,exceptions,8
rri_1g_meco,hold_slack_ns,0.010308
rri_1g_meco,max_delays_ns,1
rri_1g_meco,period_ns,1
rri_1g_meco,power_mw,96.6882
rri_1g_meco,setup_slack_ns,0.00074
rri_1g_meco,synth_cells,72100
rri_1g_meco,timed_endpoints,50320
rri_1g_meco,wire_length_um,924090
rri_eco,bench_cycles,2000
rri_eco,bench_issues_after_conflict_alu_per_cycle,4
rri_eco,bench_issues_after_conflict_branch_per_cycle,4
rri_eco,bench_issues_after_conflict_pair_per_cycle,4
rri_eco,bench_issues_after_conflict_spread_per_cycle,4
rri_eco,bench_issues_per_cycle,4
rri_eco,bench_renames_after_conflict_alu_per_cycle,4
rri_eco,bench_renames_after_conflict_branch_per_cycle,4
rri_eco,bench_renames_after_conflict_pair_per_cycle,4
rri_eco,bench_renames_after_conflict_spread_per_cycle,4
rri_eco,bench_renames_per_cycle,4
rri_eco,cell_area_um2,12458.7
rri_eco,core_area_um2,35313.9
rri_eco,die_area_um2,36956.2
rri_eco,excepted_endpoints,510
rri_eco,exceptions,8
rri_eco,hold_slack_ns,0.009498
rri_eco,max_delays_ns,1
rri_eco,period_ns,1.111
rri_eco,power_mw,86.1121
rri_eco,setup_slack_ns,0.01214
rri_eco,synth_cells,72845
rri_eco,timed_endpoints,50316
rri_eco,wire_length_um,914834
