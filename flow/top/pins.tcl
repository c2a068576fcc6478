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

# Keep the north edge's pins off the grid's M5 straps
# The straps run to the die's north edge, and run 21's detailed route ended
# with AHB pins 0.03 um from a VSS or VDD strap on M5. Each VSS and VDD pair,
# with room for a pin's spacing on both sides, is left out of the edge.
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set pin_clearance 0.10
set strap_exclusions {}
set pair_low [expr {$core_west + $m5_offset - $m5_width / 2}]
set pair_width [expr {2 * $m5_width + $m5_spacing}]
while {$pair_low < $spine_east + $m5_pitch} {
  if {$pair_low + $pair_width > $spine_west - $m5_pitch} {
    lappend strap_exclusions -exclude top:[span [expr {$pair_low - $pin_clearance}] [expr {$pair_low + $pair_width + $pin_clearance}]]
  }
  set pair_low [expr {$pair_low + $m5_pitch}]
}

# Place hclk on its own, clear of the straps and of the other pins
# Its net is a clock root with the tree's double spacing, and run 21 ended
# with two AHB read data pins one track from it. The pin goes on the M5 track
# nearest the middle of the spine's first strap gap, and the other pins keep
# three tracks away on each side.
set m5_track_offset 0.012
set m5_track_pitch 0.048
set hclk_pin_width 0.024
set hclk_pin_depth 0.084
set gap_low [expr {$core_west + $m5_offset - $m5_width / 2 + $pair_width + $m5_pitch * ceil(($spine_west - $core_west) / $m5_pitch)}]
set hclk_x [expr {$m5_track_offset + $m5_track_pitch * round(($gap_low + ($m5_pitch - $pair_width) / 2 - $m5_track_offset) / $m5_track_pitch)}]
if {$hclk_x < $spine_west || $hclk_x > $spine_east} { error "pins: hclk at $hclk_x um falls outside the spine" }
place_pin -pin_name hclk -layer M5 -location [list $hclk_x [expr {$die_height - $hclk_pin_depth / 2}]] \
  -pin_size [list $hclk_pin_width $hclk_pin_depth]
set hclk_keep [expr {3 * $m5_track_pitch}]
lappend strap_exclusions -exclude top:[span [expr {$hclk_x - $hclk_keep}] [expr {$hclk_x + $hclk_keep}]]
puts [format "pins: hclk at x %.3f um, %d intervals of the north edge left out" $hclk_x [expr {[llength $strap_exclusions] / 2}]]

puts "pins: placing [llength [ports *]] pins on [concat $pin_layers_horizontal $pin_layers_vertical]"
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance 1 -min_distance_in_tracks \
  -exclude bottom:[span $keepout_west $die_width] \
  -exclude right:[span 0 $keepout_size] \
  {*}$strap_exclusions

write_db $top_build/pins.odb
