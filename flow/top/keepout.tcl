# PLL keep-out

source flow/top/settings.tcl
set_thread_count $threads
read_db $top_build/pins.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set size [expr {round($keepout_size * $dbu)}]
set x1 [expr {[$die xMax] - $size}]
set y1 [$die yMin]
set x2 [$die xMax]
set y2 [expr {[$die yMin] + $size}]
puts [format "keepout: %.3f %.3f %.3f %.3f um" [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
  [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]

# Block placement
set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]

# Block routing on M1 to M7; M8 and M9 stay open for the power mesh
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}

# Trim the rows that reach into the keep-out
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $x1 || [$box yMin] >= $y2} continue
  set site [$row getSite]
  set origin [$row getOrigin]
  set sites [expr {($x1 - [lindex $origin 0]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
  }
}

# Trim the rows of the egress strip below the result pins
# A cell there reaches the spine only around the north end of the tree, and
# the placer and the repairs, which estimate straight wires, put the output
# buffer there with 108 of its nets across the tree, where no horizontal layer
# is free.
source $top_build/floorplan_plan.tcl
set strip_x [expr {round([lindex $plan_egress 0] * $dbu)}]
set strip_top [expr {[$die yMax] - round(($result_pin_span + 2 * $edge_margin) * $dbu)}]
set strip_low [$die yMax]
set strip_high 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $strip_x || [$box yMax] > $strip_top || [$box yMin] < $y2} continue
  set strip_low [expr {min($strip_low, [$box yMin])}]
  set strip_high [expr {max($strip_high, [$box yMax])}]
  set site [$row getSite]
  set origin [$row getOrigin]
  set sites [expr {($strip_x - [lindex $origin 0]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}

# Trim the rows of the west bank channel away from the spine
# The placer put the descriptor register beside the west pins, where its
# 128 bits, their scan links and their buffers overflowed the 10.9 um
# channel. Only the channel's last ingress_reach um before the spine keeps
# rows, so the descriptor bus runs through the channel as plain wires.
set ingress_reach 60.0
lassign $plan_bank_channel channel_south channel_north
set channel_cut [expr {round(([lindex $plan_spine 0] - $ingress_reach) * $dbu)}]
set channel_low [$die yMax]
set channel_high 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < round($channel_south * $dbu) || [$box yMax] > round($channel_north * $dbu)} continue
  if {[$box xMin] >= $channel_cut} continue
  set channel_low [expr {min($channel_low, [$box yMin])}]
  set channel_high [expr {max($channel_high, [$box yMax])}]
  set site [$row getSite]
  lassign [$row getOrigin] origin_x origin_y
  set skip [expr {($channel_cut - $origin_x + [$site getWidth] - 1) / [$site getWidth]}]
  set sites [expr {[$row getSiteCount] - $skip}]
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {$origin_x + $skip * [$site getWidth]}] $origin_y $orient HORIZONTAL $sites $spacing
}

# Block placement over the trimmed rows, since global placement ignores rows
odb::dbBlockage_create $block 0 $channel_low $channel_cut $channel_high
odb::dbBlockage_create $block $strip_x $strip_low [$die xMax] $strip_high

write_db $top_build/keepout.odb
