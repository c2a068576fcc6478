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

# Repair hold with a margin for the routed wires
# In run 22, hold at FF stood at -31.1 ps over 93 ps of TNS here, and at
# -52.5 ps over 522 endpoints (TNS -6,257 ps) once routed and extracted, and
# the 484 buffers that the ECO on the routed top then needed could not be
# routed again. Buffers added here are placed and routed with the rest.
# The global-route estimates of this moment are written out and read back as
# fixed parasitics, and the nets that the repair changes get placement
# estimates: on global-route estimates, each hold buffer routed its nets again
# (run 23: no endpoint repaired in 40 minutes). The global router notes the
# nets changed from here on and routes them again at the end, as in the ECO.
set grt_hold_margin 25
# The estimator writes a file for each corner, named after it.
file delete {*}[glob -nocomplain $top_build/grt_estimate*.spef]
estimate_parasitics -global_routing -spef_file $top_build/grt_estimate.spef
global_route -start_incremental
estimate_parasitics -placement
foreach corner {slow fast} {
  set spef $top_build/grt_estimate_$corner.spef
  if {![file exists $spef]} { error "grt: no parasitics written to $spef" }
  read_spef -corner $corner $spef
}
report_top_timing grt_hold_before
repair_hold grt $grt_hold_margin

# Repair the test controls' slew with both of them switching
# Every repair before holds test_mode by case analysis, and the ones after the
# clock tree hold scan_en too, so neither net's slew was seen: in run 22,
# test_mode's port drove the four banks, the tree's lead and three gates in
# the spine unbuffered (552 ps at SS), and scan_en's branch into the west
# channel pocket reached 460 ps after the hold repair's legalization. The
# port gets a buffer of its own, and both nets are repaired on the same
# parasitics as hold.
unset_case_analysis [get_ports {scan_en test_mode}]
set test_mode_driven 0
foreach pin [get_pins -quiet -of_objects [get_nets test_mode]] {
  if {[get_property $pin direction] eq "output"} { set test_mode_driven 1 }
}
if {!$test_mode_driven} {
  insert_buffer -net [get_nets test_mode] -buffer_cell $waypoint_cell -buffer_name test_mode_input \
    -net_name test_mode_buffered
}
repair_design -slew_margin 10 -cap_margin 10
use_mode func
lead_through_channel grt_repair
detailed_placement -max_displacement {2000 400}

# Route the changed nets again
# In run 30 the incremental route stopped on GRT-0232 with one track too many
# in each of three gcells of the channel between u_bank0 and u_bank2, although
# the stage's first route had fitted every net with 15% of the tracks in use.
# The route now finishes, and the gcells it leaves over are counted for the
# detailed router, which must clear them.
file delete -force $congestion_report
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
set over 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  set over [regexp -all {violation type} [read $report]]
  close $report
}
puts "grt: $over gcells over capacity after the incremental route"
estimate_parasitics -global_routing

global_connect
check_placement -verbose
report_partition_clocks grt
write_db $top_build/grt.odb
use_mode func
report_top_timing grt
