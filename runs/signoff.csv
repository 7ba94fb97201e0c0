name,figure,value
obf,bench_drain_rows_per_cycle,1.9845
obf,bench_updates_per_cycle,2.8254
obf,bench_workload_end_ns,24543.7
obf,bench_workload_start_ns,2323.7
obf,cell_area_um2,5425.63
obf,core_area_um2,141746
obf,die_area_um2,143477
obf,excepted_endpoints,1138
obf,exceptions,10
obf,hold_slack_ns,0.003856
obf,max_delays_ns,20
obf,period_ns,1.111
obf,power_mw,152.96
obf,setup_slack_ns,0.051252
obf,synth_cells,29102
obf,timed_endpoints,31054
obf,wire_length_um,521364
obf_bank,bench_drain_rows_per_cycle,1.9845
obf_bank,bench_updates_per_cycle,2.8254
obf_bank,bench_workload_end_ns,24543.7
obf_bank,bench_workload_start_ns,2323.7
obf_bank,cell_area_um2,2799.11
obf_bank,core_area_um2,11862.3
obf_bank,die_area_um2,12828.1
obf_bank,excepted_endpoints,0
obf_bank,exceptions,1
obf_bank,hold_slack_ns,0.013656
obf_bank,period_ns,1.111
obf_bank,power_mw,30.6264
obf_bank,setup_slack_ns,0.047089
obf_bank,synth_cells,16953
obf_bank,timed_endpoints,16242
obf_bank,wire_length_um,136729
