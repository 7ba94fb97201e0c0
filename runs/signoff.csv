name,figure,value
obf,bench_drain_rows_per_cycle,1.9845
obf,bench_updates_per_cycle,2.8254
obf,bench_workload_end_ns,24543.7
obf,bench_workload_start_ns,2323.7
obf,cell_area_um2,5482.3
obf,core_area_um2,141746
obf,die_area_um2,143477
obf,excepted_endpoints,1138
obf,exceptions,10
obf,hold_slack_ns,0.007874
obf,max_delays_ns,20
obf,period_ns,1.111
obf,power_mw,153.058
obf,setup_slack_ns,0.134266
obf,synth_cells,28635
obf,timed_endpoints,31054
obf,wire_length_um,521526
obf-eco,bench_drain_rows_per_cycle,1.9845
obf-eco,bench_updates_per_cycle,2.813
obf-eco,bench_workload_end_ns,24543.7
obf-eco,bench_workload_start_ns,2323.7
obf-eco,bench_write_hit_stall_cycles,0
obf-eco,cell_area_um2,5482.3
obf-eco,core_area_um2,141746
obf-eco,die_area_um2,143477
obf-eco,excepted_endpoints,1138
obf-eco,exceptions,10
obf-eco,hold_slack_ns,0.007874
obf-eco,max_delays_ns,20
obf-eco,period_ns,1.111
obf-eco,power_mw,153.218
obf-eco,setup_slack_ns,0.134266
obf-eco,synth_cells,28635
obf-eco,timed_endpoints,31054
obf-eco,wire_length_um,521526
obf-revb,bench_drain_rows_per_cycle,1.9845
obf-revb,bench_updates_per_cycle,2.8254
obf-revb,bench_workload_end_ns,24543.7
obf-revb,bench_workload_start_ns,2323.7
obf-revb,cell_area_um2,5667.03
obf-revb,core_area_um2,141746
obf-revb,die_area_um2,143477
obf-revb,excepted_endpoints,1138
obf-revb,exceptions,10
obf-revb,hold_slack_ns,0.010107
obf-revb,max_delays_ns,20
obf-revb,period_ns,1.111
obf-revb,power_mw,153.569
obf-revb,setup_slack_ns,0.055388
obf-revb,synth_cells,28635
obf-revb,timed_endpoints,31338
obf-revb,wire_length_um,536841
obf-revb1,bench_drain_rows_per_cycle,1.9845
obf-revb1,bench_updates_per_cycle,2.8254
obf-revb1,bench_workload_end_ns,24543.7
obf-revb1,bench_workload_start_ns,2323.7
obf-revb1,cell_area_um2,5667.03
obf-revb1,core_area_um2,141746
obf-revb1,die_area_um2,143477
obf-revb1,excepted_endpoints,1142
obf-revb1,exceptions,10
obf-revb1,hold_slack_ns,0.010156
obf-revb1,max_delays_ns,20
obf-revb1,period_ns,1.111
obf-revb1,power_mw,153.569
obf-revb1,setup_slack_ns,0.055336
obf-revb1,synth_cells,28778
obf-revb1,timed_endpoints,31340
obf-revb1,wire_length_um,537015
obf_1ghz,bench_drain_rows_per_cycle,1.9845
obf_1ghz,bench_updates_per_cycle,2.8236
obf_1ghz,bench_workload_end_ns,22101.5
obf_1ghz,bench_workload_start_ns,2101.5
obf_1ghz,cell_area_um2,5490.3
obf_1ghz,core_area_um2,141746
obf_1ghz,die_area_um2,143477
obf_1ghz,excepted_endpoints,1138
obf_1ghz,exceptions,10
obf_1ghz,hold_slack_ns,0.007237
obf_1ghz,max_delays_ns,20
obf_1ghz,period_ns,1
obf_1ghz,power_mw,170.089
obf_1ghz,setup_slack_ns,0.05034
obf_1ghz,synth_cells,29060
obf_1ghz,timed_endpoints,31054
obf_1ghz,wire_length_um,538709
obf_1ghz-eco,bench_drain_rows_per_cycle,1.9845
obf_1ghz-eco,bench_updates_per_cycle,2.8368
obf_1ghz-eco,bench_workload_end_ns,22101.5
obf_1ghz-eco,bench_workload_start_ns,2101.5
obf_1ghz-eco,bench_write_hit_stall_cycles,0
obf_1ghz-eco,cell_area_um2,5490.3
obf_1ghz-eco,core_area_um2,141746
obf_1ghz-eco,die_area_um2,143477
obf_1ghz-eco,excepted_endpoints,1138
obf_1ghz-eco,exceptions,10
obf_1ghz-eco,hold_slack_ns,0.007237
obf_1ghz-eco,max_delays_ns,20
obf_1ghz-eco,period_ns,1
obf_1ghz-eco,power_mw,170.68
obf_1ghz-eco,setup_slack_ns,0.05034
obf_1ghz-eco,synth_cells,29060
obf_1ghz-eco,timed_endpoints,31054
obf_1ghz-eco,wire_length_um,538709
obf_bank,bench_drain_rows_per_cycle,1.9845
obf_bank,bench_updates_per_cycle,2.8254
obf_bank,bench_workload_end_ns,24543.7
obf_bank,bench_workload_start_ns,2323.7
obf_bank,cell_area_um2,2793.57
obf_bank,core_area_um2,11862.3
obf_bank,die_area_um2,12828.1
obf_bank,excepted_endpoints,0
obf_bank,exceptions,1
obf_bank,hold_slack_ns,0.011028
obf_bank,period_ns,1.111
obf_bank,power_mw,30.6174
obf_bank,setup_slack_ns,0.096789
obf_bank,synth_cells,17097
obf_bank,timed_endpoints,16182
obf_bank,wire_length_um,136762
obf_bank-eco,bench_drain_rows_per_cycle,1.9845
obf_bank-eco,bench_updates_per_cycle,2.813
obf_bank-eco,bench_workload_end_ns,24543.7
obf_bank-eco,bench_workload_start_ns,2323.7
obf_bank-eco,bench_write_hit_stall_cycles,0
obf_bank-eco,cell_area_um2,2818.62
obf_bank-eco,core_area_um2,11862.3
obf_bank-eco,die_area_um2,12828.1
obf_bank-eco,excepted_endpoints,0
obf_bank-eco,exceptions,1
obf_bank-eco,hold_slack_ns,0.015398
obf_bank-eco,period_ns,1.111
obf_bank-eco,power_mw,30.6595
obf_bank-eco,setup_slack_ns,0.054405
obf_bank-eco,synth_cells,17198
obf_bank-eco,timed_endpoints,16182
obf_bank-eco,wire_length_um,144024
obf_bank-revb,bench_drain_rows_per_cycle,1.9845
obf_bank-revb,bench_updates_per_cycle,2.8254
obf_bank-revb,bench_workload_end_ns,24543.7
obf_bank-revb,bench_workload_start_ns,2323.7
obf_bank-revb,cell_area_um2,2830.21
obf_bank-revb,core_area_um2,11862.3
obf_bank-revb,die_area_um2,12828.1
obf_bank-revb,excepted_endpoints,0
obf_bank-revb,exceptions,1
obf_bank-revb,hold_slack_ns,0.012192
obf_bank-revb,period_ns,1.111
obf_bank-revb,power_mw,30.6159
obf_bank-revb,setup_slack_ns,0.009166
obf_bank-revb,synth_cells,16947
obf_bank-revb,timed_endpoints,16228
obf_bank-revb,wire_length_um,136015
obf_bank_1ghz,bench_drain_rows_per_cycle,1.9845
obf_bank_1ghz,bench_updates_per_cycle,2.8236
obf_bank_1ghz,bench_workload_end_ns,22101.5
obf_bank_1ghz,bench_workload_start_ns,2101.5
obf_bank_1ghz,cell_area_um2,2820.37
obf_bank_1ghz,core_area_um2,11862.3
obf_bank_1ghz,die_area_um2,12828.1
obf_bank_1ghz,excepted_endpoints,0
obf_bank_1ghz,exceptions,1
obf_bank_1ghz,hold_slack_ns,0.012618
obf_bank_1ghz,period_ns,1
obf_bank_1ghz,power_mw,33.9997
obf_bank_1ghz,setup_slack_ns,0.036288
obf_bank_1ghz,synth_cells,17107
obf_bank_1ghz,timed_endpoints,16182
obf_bank_1ghz,wire_length_um,134084
obf_bank_1ghz-eco,bench_drain_rows_per_cycle,1.9845
obf_bank_1ghz-eco,bench_updates_per_cycle,2.8368
obf_bank_1ghz-eco,bench_workload_end_ns,22101.5
obf_bank_1ghz-eco,bench_workload_start_ns,2101.5
obf_bank_1ghz-eco,bench_write_hit_stall_cycles,0
obf_bank_1ghz-eco,cell_area_um2,2837.76
obf_bank_1ghz-eco,core_area_um2,11862.3
obf_bank_1ghz-eco,die_area_um2,12828.1
obf_bank_1ghz-eco,excepted_endpoints,0
obf_bank_1ghz-eco,exceptions,1
obf_bank_1ghz-eco,hold_slack_ns,0.012612
obf_bank_1ghz-eco,period_ns,1
obf_bank_1ghz-eco,power_mw,34.1404
obf_bank_1ghz-eco,setup_slack_ns,0.024194
obf_bank_1ghz-eco,synth_cells,17316
obf_bank_1ghz-eco,timed_endpoints,16182
obf_bank_1ghz-eco,wire_length_um,142485
obf_bank_lp,bench_drain_rows_per_cycle,1.9845
obf_bank_lp,bench_updates_per_cycle,2.8254
obf_bank_lp,bench_workload_end_ns,24543.7
obf_bank_lp,bench_workload_start_ns,2323.7
obf_bank_lp,cell_area_um2,2801.9
obf_bank_lp,core_area_um2,11862.3
obf_bank_lp,die_area_um2,12828.1
obf_bank_lp,excepted_endpoints,0
obf_bank_lp,exceptions,1
obf_bank_lp,hold_slack_ns,0.013422
obf_bank_lp,period_ns,1.111
obf_bank_lp,power_mw,23.9361
obf_bank_lp,setup_slack_ns,0.022775
obf_bank_lp,synth_cells,16973
obf_bank_lp,timed_endpoints,16236
obf_bank_lp,wire_length_um,133528
obf_lp,bench_drain_rows_per_cycle,1.9845
obf_lp,bench_updates_per_cycle,2.8254
obf_lp,bench_workload_end_ns,24543.7
obf_lp,bench_workload_start_ns,2323.7
obf_lp,cell_area_um2,5679.62
obf_lp,core_area_um2,141746
obf_lp,die_area_um2,143477
obf_lp,excepted_endpoints,1138
obf_lp,exceptions,10
obf_lp,hold_slack_ns,0.010542
obf_lp,max_delays_ns,20
obf_lp,period_ns,1.111
obf_lp,power_mw,122.379
obf_lp,setup_slack_ns,0.10618
obf_lp,synth_cells,28753
obf_lp,timed_endpoints,31342
obf_lp,wire_length_um,545030
