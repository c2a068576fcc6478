# Top repair after the clock tree

source flow/top/settings.tcl
set_thread_count $threads
set ::clock_tree_built 1
read_db $top_build/cts.odb
source flow/top/timing.tcl
source flow/top/clock.tcl
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
use_mode func
report_top_timing repair_before

# Repair slew, capacitance and fanout with 10% to spare
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement

# Repair setup in func, then hold in the flow's mode, at both corners
# Setup is repaired against func, since the flow's mode would time scan_en's
# fan-out at 1 GHz. Hold is repaired without margin and up to a buffer limit:
# at a margin of 20 ps the shift paths between clock-gate branches took 4,071
# buffers, and legalizing them in the egress strip failed (DPL-0036).
repair_timing -setup -setup_margin 20 -repair_tns 100
detailed_placement
estimate_parasitics -placement
use_mode flow
if {[catch {repair_timing -hold -hold_margin 0 -max_buffer_percent 30} message]} {
  puts "repair: hold repair stopped: $message"
}

# Legalize and join the new cells to the grid
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

report_partition_clocks repair
write_db $top_build/repair.odb
use_mode func
report_top_timing repair
