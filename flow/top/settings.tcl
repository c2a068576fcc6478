# Top flow settings

# Build and kit
set top_build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/crinoid_fdb"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads 8

# Partition planned sizes in um, before the placed views exist
set planned_size(fdb_bank) {132.0 135.0}
set planned_size(fdb_tree) {140.0 225.0}

# Partition budgets in ps, as the partitions' own constraints give them
set partition_period 1000
set partition_input_outside 400
set partition_output_outside 500
set abstract_pin_pitch(fdb_bank) 0.240
set abstract_pin_pitch(fdb_tree) 0.336

# Floorplan
set site_name asap7sc7p5t
set sites_per_row_ratio 8
set edge_margin 2.0
set plain_channel 10.8
set max_plain_channel 12.0
# Repeater island in the middle of the east bank channel, in um: the channel
# is 135 um long, and with no rows in it a net across it was one wire, 631 ps
# of slew at SS once routed among its neighbours (run 23)
set island_width 30.0
set partition_halo 1.0
set keepout_size 40.0
set keepout_clearance 2.0
set partition_y_grid 0.192
set top_utilization 0.50

# Spine and egress strip widths follow from the pin fields and the egress logic.
# Only about a third of the spine's vertical tracks on M3, M5 and M7 are counted
# for the crossbar's buses, since cells, clock and power take the rest.
set spine_track_share 0.33
set egress_utilization 0.30
set egress_prefix u_egress

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_side(desc_) west
set pin_side(res_) east
set pin_side(ahb_) north
set result_pin_span 40.0
set control_pin_span 40.0

# Routing
set signal_layers {M1 M7}
set route_layers {M2 M7}
set clock_route_layers {M4 M7}
set supply_layers {M8 M9}

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.300
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_gap 0.6
set m8_width 1.8
set m8_pitch 6.0
set m9_width 1.8
set m9_gap 2.0
set mesh_pitch 40.0
set tap_distance 25

# Placement
set place_density 0.55
set max_fanout 32
set max_wire_length 100
set scan_band 10.0
set setup_margin 0

# The repeater island's west and east edges in database units, centred in the
# east bank channel; needs the floorplan plan
proc island_box {dbu} {
  global plan_spine plan_origin plain_channel island_width
  set west_end [expr {[lindex $plan_spine 1] * $dbu}]
  set east_end [expr {([lindex $plan_origin(u_tree) 0] - $plain_channel) * $dbu}]
  set centre [expr {($west_end + $east_end) / 2.0}]
  return [list [expr {round($centre - $island_width * $dbu / 2.0)}] [expr {round($centre + $island_width * $dbu / 2.0)}]]
}
