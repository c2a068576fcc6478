name,figure,value
crinoid_fdb,bench_descriptors_per_kcycle,1000
crinoid_fdb,bench_latency_cycles,14
crinoid_fdb,cell_area_um2,5877.31
crinoid_fdb,core_area_um2,133635
crinoid_fdb,die_area_um2,134041
crinoid_fdb,excepted_endpoints,2567
crinoid_fdb,exceptions,12
crinoid_fdb,hold_slack_ns,0.006449
crinoid_fdb,max_delays_ns,13.5
crinoid_fdb,period_ns,1
crinoid_fdb,power_mw,253.51
crinoid_fdb,setup_slack_ns,0.001931
crinoid_fdb,synth_cells,20285
crinoid_fdb,timed_endpoints,34128
crinoid_fdb,wire_length_um,387887
fdb_bank,bench_descriptors_per_kcycle,1000
fdb_bank,bench_latency_cycles,14
fdb_bank,cell_area_um2,3284.31
fdb_bank,core_area_um2,17984.4
fdb_bank,die_area_um2,18568.4
fdb_bank,excepted_endpoints,8
fdb_bank,exceptions,3
fdb_bank,hold_slack_ns,0.004111
fdb_bank,period_ns,1
fdb_bank,power_mw,44.8043
fdb_bank,setup_slack_ns,0.078407
fdb_bank,synth_cells,17225
fdb_bank,timed_endpoints,15812
fdb_bank,wire_length_um,175288
fdb_tree,bench_descriptors_per_kcycle,1000
fdb_tree,bench_latency_cycles,14
fdb_tree,cell_area_um2,1543.61
fdb_tree,core_area_um2,29706.2
fdb_tree,die_area_um2,30482.2
fdb_tree,excepted_endpoints,246
fdb_tree,exceptions,3
fdb_tree,hold_slack_ns,0.010558
fdb_tree,period_ns,1
fdb_tree,power_mw,57.9098
fdb_tree,setup_slack_ns,0.069223
fdb_tree,synth_cells,9804
fdb_tree,timed_endpoints,8624
fdb_tree,wire_length_um,187672
