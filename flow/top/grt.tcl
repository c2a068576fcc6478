# Top global route

source flow/top/settings.tcl
set_thread_count $threads
set ::clock_tree_built 1
read_db $top_build/repair.odb
source flow/top/timing.tcl
source flow/top/clock.tcl
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
set congestion_report $top_build/reports/grt_congestion.rpt

source $top_build/floorplan_plan.tcl

# Lead the nets between the spine and the tree through the bank channel
source flow/top/channel.tcl
lead_through_channel grt
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement

# Route with a quarter of every layer kept for the detailed router
set_global_routing_layer_adjustment [join $route_layers -] 0.25
pin_access
global_route -congestion_iterations 30 -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing
use_mode func
report_top_timing grt_before

# Repair on the routed estimates, with the margins and modes of the tree stage
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
repair_hold grt
global_route -start_incremental
lead_through_channel grt_repair
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing

global_connect
check_placement -verbose
report_partition_clocks grt
write_db $top_build/grt.odb
use_mode func
report_top_timing grt
