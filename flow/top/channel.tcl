# Lead the spine's nets to the tree through the bank channel

# Every net between the spine and the tree must cross the east bank column in
# the channel between u_bank1 and u_bank3, since no horizontal layer is free
# over a bank. Global routing searches a net's own bounding box first, and a
# net whose ends all lie north or south of the channel was routed straight
# over u_bank1 (44 nets, 11,690 gcells over in the fourth attempt). Each such
# net gets a buffer in the tree's channel at the bank channel's height, which
# puts the channel inside the bounding box of both its halves. The buffer
# drives the far side's loads. It is not set dont_touch, since the repairs
# then stop on it (RSZ-3006); timing repair runs without buffer removal.
# Buffers placed by the repairs follow straight Steiner wires, so this runs
# after each repair, ahead of the global route that follows it.
# Signal nets are led by default. The clock tree stage leads its own nets
# (kinds CLOCK) ahead of its balancing, since a clock net led later gets a
# stage that no balancing sees: led at global route, nine trunk and branch
# nets came up to 150 ps later at FF than their neighbours.
proc lead_through_channel {tag {kinds SIGNAL}} {
  global plan_spine plan_bank_channel plan_origin plain_channel island_width
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set west_x [expr {round([lindex $plan_spine 1] * $dbu)}]
  set tree_x [expr {round([lindex $plan_origin(u_tree) 0] * $dbu)}]
  set east_x [expr {$tree_x - round($plain_channel * $dbu)}]
  lassign $plan_bank_channel south north
  set south [expr {round($south * $dbu)}]
  set north [expr {round($north * $dbu)}]
  set nets {}
  foreach net [$block getNets] {
    set kind [expr {[$net getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
    if {[$net getSigType] in {POWER GROUND} || $kind ni $kinds} continue
    set west {}
    set east {}
    set driver_side ""
    set low ""
    set high ""
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms [$iterm getBBox] [expr {[$iterm isOutputSignal] ? "driver" : $iterm}]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getBBox] [expr {[$bterm getIoType] eq "INPUT" ? "driver" : ""}]
    }
    foreach {box name} $terms {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set low [expr {$low eq "" ? $y : min($low, $y)}]
      set high [expr {$high eq "" ? $y : max($high, $y)}]
      set side [expr {$x < $west_x ? "west" : ($x >= $east_x ? "east" : "")}]
      if {$side eq ""} continue
      if {$name eq "driver"} {
        set driver_side $side
      } elseif {$name ne ""} {
        lappend $side $name
      }
    }
    # A two-pin net whose box holds the channel's height finds the channel by
    # itself. A larger net is routed as two-pin pieces of its Steiner tree, so
    # one that crosses gets a buffer whatever its box: test_mode, from a port
    # under u_bank3, took the straight way over u_bank1 to the tree.
    if {[llength $terms] == 4 && $low <= $north && $high >= $south} continue
    if {$driver_side in {west ""} && [llength $east] && [llength $west]} {
      lappend nets [list [$net getName] $east [$net getSigType]]
    } elseif {$driver_side eq "west" && [llength $east]} {
      lappend nets [list [$net getName] $east [$net getSigType]]
    } elseif {$driver_side eq "east" && [llength $west]} {
      lappend nets [list [$net getName] $west [$net getSigType]]
    }
  }

  # Spread the buffers over the repeater island in the middle of the bank
  # channel, so that each half of a led net is about 70 um long. At the tree's
  # channel, as in run 23, the driver in the spine saw 140 um of wire.
  lassign [island_box $dbu] island_west island_east
  set margin [expr {round(1.5 * $dbu)}]
  set columns [expr {max(1, int(($island_east - $island_west - 2 * $margin) / (2.0 * $dbu)))}]
  set rows [expr {max(1, int(ceil([llength $nets] / double($columns))))}]
  set x_step [expr {($island_east - $island_west - 2 * $margin) / $columns}]
  set y_step [expr {($north - $south - 2 * $margin) / $rows}]
  set index 0
  set clock_nets 0
  foreach item $nets {
    lassign $item name loads type
    set x [expr {$island_west + $margin + ($index % $columns) * $x_step}]
    set y [expr {$south + $margin + ($index / $columns) * $y_step}]
    set buffer channel_${tag}_$index
    set master [[ord::get_db] findMaster [expr {$type eq "CLOCK" ? $::clock_buffer : $::waypoint_cell}]]
    # Built in the database, since the timer's pin names do not take the
    # escaped brackets of the netlist's names
    set net [$block findNet $name]
    set inserted [odb::dbInst_create $block $master $buffer]
    set output [odb::dbNet_create $block ${buffer}_out]
    $output setSigType [$net getSigType]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$inserted findITerm A] connect $net
    [$inserted findITerm Y] connect $output
    $inserted setLocation $x $y
    $inserted setPlacementStatus PLACED
    if {$type eq "CLOCK"} { incr clock_nets }
    incr index
  }
  puts "channel: $index nets between the spine and the tree led through the bank channel ($tag), $clock_nets of them clock nets"
}
set waypoint_cell BUFx6f_ASAP7_75t_L
