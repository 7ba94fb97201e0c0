name,figure,value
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
