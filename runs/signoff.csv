name,figure,value
marlin_cas,bench_engines,4
marlin_cas,bench_txn_interval_cycles,23.27
marlin_cas,bench_workload_end_ns,2798.4
marlin_cas,bench_workload_start_ns,410.4
marlin_cas,cell_area_um2,12341.1
marlin_cas,core_area_um2,26224.3
marlin_cas,die_area_um2,32189.6
marlin_cas,engine_txn_cycles,93.08
marlin_cas,excepted_endpoints,1472
marlin_cas,exceptions,23
marlin_cas,hold_slack_ns,0.009527
marlin_cas,max_delays_ns,0.909
marlin_cas,period_ns,0.909
marlin_cas,power_mw,70.2437
marlin_cas,setup_slack_ns,0.038621
marlin_cas,synth_cells,67996
marlin_cas,timed_endpoints,140151
marlin_cas,wire_length_um,637287
marlin_cas_1g2,bench_engines,4
marlin_cas_1g2,bench_txn_interval_cycles,23.09
marlin_cas_1g2,bench_workload_end_ns,2780.1
marlin_cas_1g2,bench_workload_start_ns,382.8
marlin_cas_1g2,cell_area_um2,12313.5
marlin_cas_1g2,core_area_um2,26224.3
marlin_cas_1g2,die_area_um2,32189.6
marlin_cas_1g2,engine_txn_cycles,92.36
marlin_cas_1g2,excepted_endpoints,1472
marlin_cas_1g2,exceptions,23
marlin_cas_1g2,hold_slack_ns,0.009147
marlin_cas_1g2,max_delays_ns,0.833
marlin_cas_1g2,period_ns,0.833
marlin_cas_1g2,power_mw,76.72
marlin_cas_1g2,setup_slack_ns,0.029517
marlin_cas_1g2,synth_cells,68053
marlin_cas_1g2,timed_endpoints,140147
marlin_cas_1g2,wire_length_um,639244
marlin_cas_1g2_eco1,bench_engines,4
marlin_cas_1g2_eco1,bench_txn_interval_cycles,23.09
marlin_cas_1g2_eco1,bench_workload_end_ns,2780.1
marlin_cas_1g2_eco1,bench_workload_start_ns,382.8
marlin_cas_1g2_eco1,cell_area_um2,12313.5
marlin_cas_1g2_eco1,core_area_um2,26224.3
marlin_cas_1g2_eco1,die_area_um2,32189.6
marlin_cas_1g2_eco1,engine_txn_cycles,92.36
marlin_cas_1g2_eco1,excepted_endpoints,1472
marlin_cas_1g2_eco1,exceptions,23
marlin_cas_1g2_eco1,hold_slack_ns,0.009147
marlin_cas_1g2_eco1,max_delays_ns,0.833
marlin_cas_1g2_eco1,period_ns,0.833
marlin_cas_1g2_eco1,power_mw,76.7247
marlin_cas_1g2_eco1,setup_slack_ns,0.009965
marlin_cas_1g2_eco1,synth_cells,67745
marlin_cas_1g2_eco1,timed_endpoints,140147
marlin_cas_1g2_eco1,wire_length_um,641357
marlin_cas_e8_engine,bench_engines,8
marlin_cas_e8_engine,bench_txn_interval_cycles,11.89
marlin_cas_e8_engine,bench_workload_end_ns,2786.5
marlin_cas_e8_engine,bench_workload_start_ns,488.6
marlin_cas_e8_engine,cell_area_um2,1993.07
marlin_cas_e8_engine,core_area_um2,2623.35
marlin_cas_e8_engine,die_area_um2,2868.06
marlin_cas_e8_engine,excepted_endpoints,0
marlin_cas_e8_engine,exceptions,4
marlin_cas_e8_engine,hold_slack_ns,0.013933
marlin_cas_e8_engine,period_ns,0.909
marlin_cas_e8_engine,power_mw,5.03292
marlin_cas_e8_engine,setup_slack_ns,0.017353
marlin_cas_e8_engine,synth_cells,11463
marlin_cas_e8_engine,timed_endpoints,21220
marlin_cas_e8_engine,wire_length_um,83680.4
marlin_cas_eco1,bench_engines,4
marlin_cas_eco1,bench_txn_interval_cycles,23.27
marlin_cas_eco1,bench_workload_end_ns,2798.4
marlin_cas_eco1,bench_workload_start_ns,410.4
marlin_cas_eco1,cell_area_um2,12341.1
marlin_cas_eco1,core_area_um2,26224.3
marlin_cas_eco1,die_area_um2,32189.6
marlin_cas_eco1,engine_txn_cycles,93.08
marlin_cas_eco1,excepted_endpoints,1472
marlin_cas_eco1,exceptions,23
marlin_cas_eco1,hold_slack_ns,0.009527
marlin_cas_eco1,max_delays_ns,0.909
marlin_cas_eco1,period_ns,0.909
marlin_cas_eco1,power_mw,70.2479
marlin_cas_eco1,setup_slack_ns,0.023405
marlin_cas_eco1,synth_cells,68089
marlin_cas_eco1,timed_endpoints,140151
marlin_cas_eco1,wire_length_um,639487
