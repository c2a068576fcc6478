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

# Trim the rows of the west bank channel between the pins and the spine
# The placer put the descriptor register beside the west pins, where its
# 128 bits, their scan links and their buffers overflowed the 10.9 um
# channel. Rows stay only within pin_reach um of the pins, for the input
# buffers, and within ingress_reach um of the spine, so the descriptor bus
# runs through the rest of the channel as plain wires. Trimmed up to the pins,
# the input buffers were pushed far off and their wires overflowed the west
# edge. With 12 um (run 22) the pocket held the first descriptor station, its
# input buffers and 334 hold buffers at 78% of its area, and the legalization
# after hold repair pushed 25 cells of the port nets 78 to 88 um east, past
# the trimmed rows, so that those paths ran out and back along the channel
# (setup -171 ps at SS). The pocket is twice as long now.
set pin_reach 24.0
set ingress_reach 60.0
lassign $plan_bank_channel channel_south channel_north
set channel_start [expr {round($pin_reach * $dbu)}]
set channel_cut [expr {round(([lindex $plan_spine 0] - $ingress_reach) * $dbu)}]
set channel_low [$die yMax]
set channel_high 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < round($channel_south * $dbu) || [$box yMax] > round($channel_north * $dbu)} continue
  if {[$box xMin] >= $channel_start} continue
  set channel_low [expr {min($channel_low, [$box yMin])}]
  set channel_high [expr {max($channel_high, [$box yMax])}]
  set site [$row getSite]
  set width [$site getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set total [$row getSiteCount]
  set west_sites [expr {($channel_start - $origin_x) / $width}]
  set east_skip [expr {($channel_cut - $origin_x + $width - 1) / $width}]
  set channel_west_end [expr {$origin_x + $west_sites * $width}]
  set channel_east_start [expr {$origin_x + $east_skip * $width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $spacing
  odb::dbRow_create $block $name $site [expr {$origin_x + $east_skip * $width}] $origin_y $orient HORIZONTAL \
    [expr {$total - $east_skip}] $spacing
}

# Trim the rows of the east bank channel, but for a repeater island
# It carries the tree's 420 signals from the spine to the tree's channel, and
# cells placed in it took the tracks they need. In run 23, with no rows at all,
# each of those nets was one wire of about 140 um on M4 between neighbours at
# minimum spacing: 2.4 kohm and 43 fF, of which 30 fF to two neighbours, so the
# lead buffers' inputs reached 631 ps of slew at SS, the command write's decode
# lost 236 ps on one crossing, and the two clock trunk nets across it came
# apart by tens of ps once routed. The island keeps rows in the middle of the
# channel for repeaters only: it stays blocked through global placement, and
# the placement stage opens it to the repairs and the channel's lead buffers.
set east_start [expr {round([lindex $plan_spine 1] * $dbu)}]
set east_end [expr {round([lindex $plan_origin(u_tree) 0] * $dbu) - round($plain_channel * $dbu)}]
lassign [island_box $dbu] island_west island_east
set east_low [$die yMax]
set east_high 0
set island_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < round($channel_south * $dbu) || [$box yMax] > round($channel_north * $dbu)} continue
  if {[$box xMax] <= $east_start || [$box xMin] >= $east_end} continue
  set east_low [expr {min($east_low, [$box yMin])}]
  set east_high [expr {max($east_high, [$box yMax])}]
  set site [$row getSite]
  set width [$site getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set total [$row getSiteCount]
  odb::dbRow_destroy $row
  if {$origin_x < $east_start} {
    set sites [expr {($east_start - $origin_x) / $width}]
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $spacing
  }
  set first [expr {($island_west - $origin_x + $width - 1) / $width}]
  set last [expr {($island_east - $origin_x) / $width}]
  if {$first < $last && $first >= 0 && $last <= $total} {
    odb::dbRow_create $block ${name}_island $site [expr {$origin_x + $first * $width}] $origin_y $orient HORIZONTAL \
      [expr {$last - $first}] $spacing
    incr island_rows
  }
  set skip [expr {($east_end - $origin_x + $width - 1) / $width}]
  if {$skip < $total} {
    odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $skip * $width}] $origin_y $orient HORIZONTAL \
      [expr {$total - $skip}] $spacing
  }
}
if {$island_rows == 0} { error "keepout: no rows of the east bank channel reach the repeater island" }
puts [format "keepout: repeater island of %d rows at x %.3f to %.3f um" $island_rows \
  [expr {double($island_west) / $dbu}] [expr {double($island_east) / $dbu}]]

# Trim the rows of the west edge margin beside u_bank0 and u_bank2
# The margin's short rows took the descriptor's buffers that found no site in
# the channel's pocket, and their wires ran along the edge, where few
# vertical tracks are free: 650 gcells over at x 0 to 20 um in the sixth
# global route. Only the channel keeps rows west of the banks.
set bank_west [expr {round([lindex $plan_origin(u_bank2) 0] * $dbu)}]
set pocket_south [expr {round($channel_south * $dbu)}]
set pocket_north [expr {round($channel_north * $dbu)}]
set margin_rows 0
set margin_low [$die yMax]
set margin_high [$die yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $bank_west} continue
  if {[$box yMin] >= $pocket_south && [$box yMax] <= $pocket_north} continue
  set margin_low [expr {min($margin_low, [$box yMin])}]
  set margin_high [expr {max($margin_high, [$box yMax])}]
  odb::dbRow_destroy $row
  incr margin_rows
}
puts "keepout: $margin_rows rows of the west edge margin trimmed"

# Block placement over the trimmed rows, since global placement ignores rows
odb::dbBlockage_create $block [$die xMin] $margin_low $bank_west $pocket_south
odb::dbBlockage_create $block [$die xMin] $pocket_north $bank_west $margin_high
odb::dbBlockage_create $block $east_start $east_low $island_west $east_high
odb::dbBlockage_create $block $island_west $east_low $island_east $east_high
odb::dbBlockage_create $block $island_east $east_low $east_end $east_high
odb::dbBlockage_create $block $channel_west_end $channel_low $channel_east_start $channel_high
odb::dbBlockage_create $block $strip_x $strip_low [$die xMax] $strip_high

write_db $top_build/keepout.odb
