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
fdb_bank,power_mw,44.7973
fdb_bank,setup_slack_ns,0.077632
fdb_bank,synth_cells,17225
fdb_bank,timed_endpoints,15812
fdb_bank,wire_length_um,174685
fdb_tree,bench_descriptors_per_kcycle,1000
fdb_tree,bench_latency_cycles,14
fdb_tree,cell_area_um2,1476.11
fdb_tree,core_area_um2,29706.2
fdb_tree,die_area_um2,30482.2
fdb_tree,excepted_endpoints,246
fdb_tree,exceptions,3
fdb_tree,hold_slack_ns,0.001666
fdb_tree,period_ns,1
fdb_tree,power_mw,57.8704
fdb_tree,setup_slack_ns,0.11196
fdb_tree,synth_cells,9804
fdb_tree,timed_endpoints,8624
fdb_tree,wire_length_um,186239
