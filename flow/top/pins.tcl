# Top pin placement

source flow/top/settings.tcl
set_thread_count $threads
read_db $top_build/partitions.odb
source $top_build/floorplan_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  return [lsort -dictionary -unique $names]
}

proc span {low high} {
  return [format "%.3f-%.3f" $low $high]
}

lassign $plan_spine spine_west spine_east
lassign $plan_bank_channel channel_south channel_north
set keepout_west [expr {$die_width - $keepout_size}]
set above_keepout [expr {$keepout_size + $keepout_clearance}]

# Descriptors enter on the west edge, in the channel between u_bank0 and u_bank2
set_io_pin_constraint -pin_names [ports desc_*] -region left:[span $channel_south $channel_north]

# Results leave at the north end of the east edge
# The tree blocks every horizontal layer from the spine to the east edge, and
# the keep-out closes the way south of it, so the result bus reaches the east
# edge through the channel north of the tree.
set result_top [expr {$die_height - $edge_margin}]
set_io_pin_constraint -pin_names [ports res_*] -region right:[span [expr {$result_top - $result_pin_span}] $result_top]

# AHB, its clock and reset on the north edge over the spine
set_io_pin_constraint -pin_names [ports ahb_* hclk hresetn] -region top:[span $spine_west $spine_east]

# Core clock beside the PLL keep-out
set_io_pin_constraint -pin_names clk -region bottom:[span [expr {$keepout_west - 10}] [expr {$keepout_west - $keepout_clearance}]]

# Core reset and test controls reach every part of the die, so they enter at
# the middle of the south edge
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [ports rst_n scan_en test_mode scan_in* scan_out*] \
  -region bottom:[span [expr {$middle - $control_pin_span / 2}] [expr {$middle + $control_pin_span / 2}]]

puts "pins: placing [llength [ports *]] pins on [concat $pin_layers_horizontal $pin_layers_vertical]"
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance 1 -min_distance_in_tracks \
  -exclude bottom:[span $keepout_west $die_width] \
  -exclude right:[span 0 $keepout_size]

write_db $top_build/pins.odb
