name,figure,value
fdb_bank,bench_descriptors_per_kcycle,1000
fdb_bank,bench_latency_cycles,14
fdb_bank,cell_area_um2,3261.4
fdb_bank,core_area_um2,17984.4
fdb_bank,die_area_um2,18568.4
fdb_bank,excepted_endpoints,8
fdb_bank,exceptions,3
fdb_bank,hold_slack_ns,0.005818
fdb_bank,period_ns,1
fdb_bank,power_mw,44.8021
fdb_bank,setup_slack_ns,0.077632
fdb_bank,synth_cells,17225
fdb_bank,timed_endpoints,15812
fdb_bank,wire_length_um,174685
