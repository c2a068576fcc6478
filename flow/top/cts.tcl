# Top clock tree

source flow/top/settings.tcl
set_thread_count $threads
read_db $top_build/placed.odb
source flow/top/timing.tcl
source flow/top/clock.tcl
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $clock_buffer]

# Estimate clock wires as M5
# The platform estimates them at 51 ohm/um, against 19 on M5, which the
# trunk is built on.
set_wire_rc -clock -layer M5

# Take the partitions off the clock net
# The tree builder puts blocks and clock gates together on a macro tree and
# delays the register tree by the blocks' insertion, so the gated registers
# came 400 ps early. The partitions get a trunk of their own instead.
set partitions {u_bank0 u_bank1 u_bank2 u_bank3 u_tree}
set clock_net [[$block findBTerm clk] getNet]
foreach name $partitions {
  [[$block findInst $name] findITerm clk] disconnect
}

# Split the clock gates whose registers spread widely
# A gate of the output buffer drives 100 registers spread over 160 x 120 um,
# whose own tree then clocks the gate 300 ps ahead of the registers and leaves
# no time for its enable. Each gate gets a copy for every square of
# clone_pitch that holds at least min_clone_sinks of its registers, and the
# copies share its enable, test enable and clock.
set clone_pitch 45.0
set min_clone_sinks 8
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  array unset squares
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend squares([expr {int($x / ($clone_pitch * $dbu))}],[expr {int($y / ($clone_pitch * $dbu))}]) $iterm
  }
  set keys [lsort [array names squares]]
  if {[llength $keys] < 2} continue

  # Fold the sparse squares into the fullest one
  set fullest [lindex $keys 0]
  foreach key $keys {
    if {[llength $squares($key)] > [llength $squares($fullest)]} { set fullest $key }
  }
  foreach key $keys {
    if {$key ne $fullest && [llength $squares($key)] < $min_clone_sinks} {
      lappend squares($fullest) {*}$squares($key)
      unset squares($key)
    }
  }

  # Give every other square its own copy at the square's centre of sinks
  set index 0
  foreach key [lsort [array names squares]] {
    if {$key eq $fullest} continue
    set name "[$gate getName]_clone_$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $squares($key) {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    set count [llength $squares($key)]
    $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $copy setPlacementStatus PLACED
    incr index
    incr clones
  }
}
puts "cts: $clones clock gate copies"
detailed_placement

# Find the port registers in func, as sign-off picks them
# They capture from an input port or launch to an output port, and sign-off
# holds each to within 50 ps of the mean arrival of all the top's registers.
use_mode func
set port_pins {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  if {![$end is_path_delay] && [$end is_check]} {
    set pin [[$end target_clk_path] pin]
    dict set port_pins [get_full_name $pin] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  if {[$pin is_top_level_port]} continue
  dict set port_pins [get_full_name $pin] 1
}
use_mode flow

# Build the trees of clk and hclk over the registers and clock gates
# The builder balances each gate's own tree against the free registers by its
# insertion delay. With -no_insertion_delay the gated registers came 400 ps
# after the free ones. Dummy loads are left out: with both corners loaded the
# builder finds no master for its dummy inverter (CTS-0118).
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable \
  -dont_use_dummy_load -repair_clock_nets
set top_roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} { lappend top_roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
}

# Place a buffer and connect a new net to its output
proc add_clock_buffer {name x y input} {
  global block buffer_master dbu
  set inst [odb::dbInst_create $block $buffer_master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Partition trunk: from the port up the spine to the banks and across to the tree
# Each clock pin gets a buffer of its own just outside the partition.
proc pin_location {name} {
  global block dbu
  set box [[[$block findInst $name] findITerm clk] getBBox]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
set pin_box [[$block findBTerm clk] getBBox]
set port_x [expr {double([$pin_box xMin]) / $dbu}]
set spine_x [expr {([lindex [pin_location u_bank0] 0] + [lindex [pin_location u_bank1] 0]) / 2}]
set spine_y [expr {([lindex [pin_location u_bank0] 1] + [lindex [pin_location u_bank2] 1]) / 2}]
lassign [pin_location u_tree] tree_pin_x tree_pin_y
set trunk [add_clock_buffer partition_clock_root $port_x 2.0 $clock_net]
set spine [add_clock_buffer partition_clock_spine $spine_x $spine_y $trunk]
set tree_feed [add_clock_buffer partition_clock_tree [expr {$tree_pin_x - 2.0}] $tree_pin_y $trunk]
foreach name $partitions {
  set pin [[$block findInst $name] findITerm clk]
  set box [$pin getBBox]
  set x [expr {double([$box xMin]) / $dbu}]
  set y [expr {double([$box yMin]) / $dbu}]
  set source [expr {$name eq "u_tree" ? $tree_feed : $spine}]
  set x [expr {[[[$block findInst $name] getBBox] xMin] == [$box xMin] ? $x - 2.0 : $x + 1.0}]
  set output [add_clock_buffer partition_clock_$name $x $y $source]
  $pin connect $output
}

# Type every net of the clock network as a clock net
# The global route stage leads signal nets only, so the nets of the resizer's
# wire buffers and of the delay chains are typed too.
proc mark_clock_network {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match ICG* $cell] && [[$iterm getMTerm] getName] ne "CLK"} continue
      if {![regexp {^(BUF|HB|ICG)} $cell]} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        set next [$output getNet]
        if {$next ne "NULL" && $next ne ""} { lappend queue $next }
      }
    }
  }
}
proc mark_clock_nets {} {
  set block [ord::get_db_block]
  foreach port {clk hclk} { mark_clock_network [[$block findBTerm $port] getNet] }
}

# Clock the gates across the east bank column from their own side
# The builder fed u_ctrl.u_access.u_hold_gate on the spine from a leaf in the
# tree's channel at the same height, and the lead through the bank channel
# made that a 200 um detour: its registers came 88 ps after the top's mean.
# Such a gate is moved to the shallowest buffer of the top's tree on its own
# side, and the balancing delays it back to the target. The repair buffers
# left without loads on the old path are removed.
source $top_build/floorplan_plan.tcl
set west_x [expr {round([lindex $plan_spine 1] * $dbu)}]
set east_x [expr {round(([lindex $plan_origin(u_tree) 0] - $plain_channel) * $dbu)}]
proc clock_side {inst} {
  set x [lindex [$inst getLocation] 0]
  return [expr {$x < $::west_x ? "west" : ($x >= $::east_x ? "east" : "")}]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc root_depth {inst} {
  for {set depth 1} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || $net eq ""} { return -1 }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} { return $depth }
    }
    set inst [net_driver $net]
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} { return -1 }
  }
  return -1
}
set shallowest {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [string match partition_clock* [$inst getName]]} continue
  set side [clock_side $inst]
  if {$side eq ""} continue
  set depth [root_depth $inst]
  if {$depth < 0} continue
  if {![dict exists $shallowest $side] || $depth < [lindex [dict get $shallowest $side] 1]} {
    dict set shallowest $side [list $inst $depth]
  }
}
set moved_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set side [clock_side $gate]
  if {$side eq "" || ![dict exists $shallowest $side]} continue
  set net [[$gate findITerm CLK] getNet]
  set driver [net_driver $net]
  while {$driver ne "" && [regexp {^(wire|max_length)} [$driver getName]]} {
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  if {$driver eq "" || [clock_side $driver] in [list $side ""]} continue
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [[[lindex [dict get $shallowest $side] 0] findITerm Y] getNet]
  while {[llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(wire|max_length)} [$driver getName]]} break
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
  incr moved_gates
}
puts "cts: $moved_gates clock gates clocked from their own side of the bank column"

# Lead the clock nets between the spine and the tree through the bank channel
# This must come ahead of the balancing: a clock net led at global route gets
# a stage that no balancing sees.
source flow/top/channel.tcl
mark_clock_nets
lead_through_channel cts CLOCK

# Buffer the trunk's long wires and legalize
repair_clock_nets -max_wire_length 80
mark_clock_nets
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/crinoid_fdb.sdc
report_partition_clocks cts_trunk

# Buffer the clock gates' test enables in the flow's mode
# The gate copies hang on their original's test-enable net, far from where
# placement buffered it, at up to 680 ps of slew at SS. Later repairs run in
# func, where scan_en is held by case analysis and its nets show no slew.
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement

# Upsize the clock buffers whose loads see too much slew
# The builder's BUFx12 leaves of 10 to 16 registers gave up to 95 ps at SS.
# A leaf whose registers see more than clock_slew_limit at SS gets a BUFx24,
# and so does the buffer above it where the leaf's own input is over. This
# comes before the balancing, which then sees the new delays. Routed, the
# leaves in the west bank channel came out up to 60.9 ps at TT against the 60
# that sign-off allows (run 22, 8 pins), where their estimate at SS had met
# 50, so the estimate is held 5 ps lower. At 45, three leaves of the output
# buffer's queue still came out at 63.7 ps at TT (run 23), so it is held 10 ps
# lower.
set clock_slew_limit 40.0
set strong_clock_buffer BUFx24_ASAP7_75t_L
proc upsize_slow_drivers {pins} {
  set drivers {}
  foreach pin $pins {
    if {[get_property $pin slew_max] <= $::clock_slew_limit} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} continue
    set inst [get_cells -of_objects $driver]
    if {![regexp {^BUF} [get_property $inst ref_name]]} continue
    dict set drivers [get_full_name $inst] $inst
  }
  set inputs {}
  dict for {name inst} $drivers {
    if {[get_property $inst ref_name] ne $::strong_clock_buffer} {
      replace_cell $inst $::strong_clock_buffer
    }
    lappend inputs [get_pins $name/A]
  }
  return [list [dict size $drivers] $inputs]
}
estimate_parasitics -placement
set clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in [::clock_arrival::macros]} continue
  lappend clock_pins [get_pins [get_full_name $pin]]
}
lassign [upsize_slow_drivers $clock_pins] leaves inputs
estimate_parasitics -placement
lassign [upsize_slow_drivers $inputs] parents
puts "cts: $leaves leaf buffers and $parents buffers above them upsized for clock slew"
detailed_placement
estimate_parasitics -placement

# Split the leaves that stay over the limit, and the buffers above them
# Such a leaf is limited by its wire, even as a BUFx24. Its loads are halved
# across the longer side of their box, the second half gets a copy of the
# leaf on the same input, and each leaf is placed at the centre of its half.
# The buffers above are split alike where their loads see more than
# leaf_input_slew_limit: a BUFx24 at the spine drove 25 leaves spread 60 um
# into the bank channel at 248 ps of slew, and that wire put the west port
# registers 36 ps after the top's mean at SS but 58 ps after it at FF.
set leaf_splits 0
set leaf_input_slew_limit 100.0
set min_split_loads 4
proc split_slow_leaves {pins limit} {
  global block
  set drivers {}
  foreach pin $pins {
    if {[get_property $pin slew_max] <= $limit} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} continue
    set inst [get_cells -of_objects $driver]
    if {![regexp {^BUF} [get_property $inst ref_name]]} continue
    dict set drivers [get_full_name $inst] $inst
  }
  set inputs {}
  dict for {name inst} $drivers {
    set leaf [sta::sta_to_db_inst $inst]
    set points {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $iterm $x $y]
    }
    if {[llength $points] < $::min_split_loads} continue
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set copy [odb::dbInst_create $block [$leaf getMaster] leaf_split_[incr ::leaf_splits]]
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    set net [odb::dbNet_create $block leaf_split_${::leaf_splits}_out]
    $net setSigType CLOCK
    [$copy findITerm Y] connect $net
    foreach point [lrange $points $half end] {
      [lindex $point 0] disconnect
      [lindex $point 0] connect $net
    }
    foreach buffer [list $leaf $copy] group [list [lrange $points 0 $half-1] [lrange $points $half end]] {
      set sum_x 0
      set sum_y 0
      foreach point $group {
        incr sum_x [lindex $point 1]
        incr sum_y [lindex $point 2]
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
    }
    lappend inputs [get_pins $name/A]
  }
  return [list [llength $inputs] $inputs]
}

# List the inputs of the leaf buffers that drive some clock pins
proc leaf_inputs {pins} {
  set inputs {}
  foreach pin $pins {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} continue
    set inst [get_cells -of_objects $driver]
    if {![regexp {^BUF} [get_property $inst ref_name]]} continue
    dict set inputs [get_full_name $inst] [get_pins [get_full_name $inst]/A]
  }
  return [dict values $inputs]
}

# Split and upsize in two rounds
for {set round 1} {$round <= 2} {incr round} {
  lassign [split_slow_leaves $clock_pins $clock_slew_limit] split inputs
  estimate_parasitics -placement
  lassign [split_slow_leaves [leaf_inputs $clock_pins] $leaf_input_slew_limit] split_above above_inputs
  estimate_parasitics -placement
  lassign [upsize_slow_drivers [concat $inputs $above_inputs]] parents
  puts "cts: split round $round: $split leaves and $split_above buffers above them split for clock slew, $parents buffers upsized"
  detailed_placement
  estimate_parasitics -placement
}

# Clock arrival at SS of each of the top's registers of clk, by pin name
proc top_arrivals {} {
  estimate_parasitics -placement
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set arrivals [get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
  }
  return $arrivals
}

proc bank_arrival {} {
  set sum 0.0
  foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
    set sum [expr {$sum + [partition_register_arrival $name slow]}]
  }
  return [expr {$sum / 4}]
}

# Insert a chain of clock buffers ahead of some loads of one net
# A BUFx12 stage with a short wire takes about 25 ps at SS.
set stage_ps 25.0
proc delay_loads {net loads stages location name} {
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell $::clock_buffer -net $net -load_pins $loads -location $location \
      -buffer_name ${name}_$stage -net_name ${name}_$stage
    set net [get_nets -of_objects [lindex $loads 0]]
  }
}

proc pin_point {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

# Tell whether a clock buffer drives registers only
proc drives_registers_only {inst} {
  set net [get_nets -of_objects [get_pins [get_full_name $inst]/Y]]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {[regexp {^(BUF|HB|ICG)} [get_property [get_cells -of_objects $load] ref_name]]} { return 0 }
  }
  return 1
}

# The clock pin's branch: the furthest clock gate above it, or else its leaf
# driver, or else its own net
# A wire buffer of the repair also drives registers of its own beside the
# buffers below it. Delaying such a buffer's input delayed the whole subtree,
# which put the west port registers 45 ps late, so those registers are
# delayed on their own net instead.
proc clock_branch {pin} {
  set net [get_nets -of_objects $pin]
  set branch ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} break
    set inst [get_cells -of_objects $driver]
    set cell [get_property $inst ref_name]
    if {[string match ICG* $cell]} {
      set branch [get_full_name $inst]/CLK
      set net [get_nets -of_objects [get_pins [get_full_name $inst]/CLK]]
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      if {$branch eq "" && $depth == 0} {
        set branch [expr {[drives_registers_only $inst] ? "[get_full_name $inst]/A" : "net [get_full_name $net]"}]
      }
      set net [get_nets -of_objects [get_pins [get_full_name $inst]/A]]
    } else {
      break
    }
  }
  return $branch
}

# Delay each early branch of the top's tree to the target
# A branch is a clock gate with everything below it, or else a leaf buffer.
# Only branches whose registers' mean lies a stage or more before the target
# are delayed, and by whole stages. A branch with port registers is delayed
# no further than keeps its latest one within port_margin of the target.
set max_branch_stages 12
proc balance_branches {pass target} {
  global stage_ps max_branch_stages port_pins port_margin
  set sums {}
  set sinks {}
  set ports {}
  set times {}
  dict for {name time} [top_arrivals] {
    lappend times $time
    set pin [get_pins $name]
    set branch [clock_branch $pin]
    if {$branch eq ""} continue
    dict lappend sums $branch $time
    dict lappend sinks $branch $pin
    if {[dict exists $port_pins $name]} { dict lappend ports $branch $time }
  }
  set times [lsort -real $times]
  set delayed 0
  set added 0
  dict for {branch values} $sums {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set stages [expr {min($max_branch_stages, int(floor(($target - $mean) / $stage_ps + 0.5)))}]
    if {[dict exists $ports $branch]} {
      set latest [tcl::mathfunc::max {*}[dict get $ports $branch]]
      set stages [expr {min($stages, int(floor(($target + $port_margin - $latest) / $stage_ps)))}]
    }
    if {$stages <= 0} continue
    set loads [expr {[string match "net *" $branch] ? [dict get $sinks $branch] : [get_pins $branch]}]
    set pin [lindex $loads 0]
    regsub -all {[^A-Za-z0-9_]} $branch {_} tag
    delay_loads [get_nets -of_objects $pin] $loads $stages [pin_point $pin] branch_delay_${pass}_$tag
    incr delayed
    incr added $stages
  }
  puts [format "cts: branch pass %d: target %.1f ps, registers %.1f to %.1f ps; %d branches delayed by %d stages" \
    $pass $target [lindex $times 0] [lindex $times end] $delayed $added]
  detailed_placement
}

# Set the branches' target
# Branches are lifted to the median of the top's registers, or later where
# the banks' registers or the latest port register need it, but never past
# the 95th percentile. A port register can only be delayed, so the target
# stays within port_margin of the latest one. Lifting every branch to the
# late end put the whole tree at 614 to 731 ps at SS, which cost the flat
# paths their margin to OCV.
set port_margin 40.0
set arrivals [top_arrivals]
set times [lsort -real [dict values $arrivals]]
set median [lindex $times [expr {[llength $times] / 2}]]
set late [lindex $times [expr {int(0.95 * ([llength $times] - 1))}]]
set banks [bank_arrival]
set latest_port 0.0
dict for {name time} $arrivals {
  if {[dict exists $port_pins $name]} { set latest_port [expr {max($latest_port, $time)}] }
}
set target [expr {min($late, max($median, $banks, $latest_port - $port_margin))}]
puts [format "cts: top registers %.1f to %.1f ps, median %.1f, 95th percentile %.1f; bank registers %.1f; latest port register %.1f; target %.1f ps" \
  [lindex $times 0] [lindex $times end] $median $late $banks $latest_port $target]

# Balance the branches in two passes
# The second pass, to the same target, tops up the branches whose chains came
# out short.
balance_branches 1 $target
balance_branches 2 $target
estimate_parasitics -placement
report_partition_clocks cts_branches

# Delay the earlier of the top's tree and the banks' trunk
# A chain's stages come out a little short of stage_ps, so a second pass tops
# it up.
for {set pass 1} {$pass <= 2} {incr pass} {
  set shortfall [expr {[bank_arrival] - [mean_clock_arrival clk slow]}]
  set stages [expr {round(abs($shortfall) / $stage_ps)}]
  if {$shortfall > 0} {
    puts [format "cts: top registers %.1f ps early against the banks; %d delay stages" $shortfall $stages]
    foreach root $top_roots {
      set pin [get_pins $root]
      delay_loads [get_nets -of_objects $pin] $pin $stages [pin_point $pin] top_clock_delay_${pass}_[incr top_delays]
    }
  } else {
    puts [format "cts: bank registers %.1f ps early against the top; %d delay stages" [expr {-$shortfall}] $stages]
    set loads [get_pins -of_objects [get_nets [$spine getName]] -filter "direction == input"]
    delay_loads [get_nets [$spine getName]] $loads $stages [list $spine_x $spine_y] bank_clock_delay_$pass
  }
  detailed_placement
  estimate_parasitics -placement
}

# Delay the tree partition's branch to the top's registers
# Its outputs are captured by the top's registers, whose hold at FF needs the
# tree no earlier than the top. The tree is therefore delayed to the top's
# mean at FF as well, as far as it stays within tree_margin after it at SS.
set fast_stage_ps 14.0
set tree_margin 20.0
for {set pass 1} {$pass <= 2} {incr pass} {
  set slow [expr {[mean_clock_arrival clk slow] - [partition_register_arrival u_tree slow]}]
  set fast [expr {[mean_clock_arrival clk fast] - [partition_register_arrival u_tree fast]}]
  set stages [expr {max(0, round($slow / $stage_ps), int(ceil($fast / $fast_stage_ps)))}]
  set stages [expr {max(0, min($stages, int(floor(($slow + $tree_margin) / $stage_ps))))}]
  puts [format "cts: tree registers %.1f ps early against the top at SS, %.1f ps at FF; %d delay stages" $slow $fast $stages]
  if {$stages == 0} continue
  set pin [get_pins u_tree/clk]
  delay_loads [get_nets -of_objects $pin] $pin $stages [pin_point $pin] tree_clock_delay_$pass
  detailed_placement
  estimate_parasitics -placement
}

# Delay the early port registers to the mean of the top's registers
# Each leaf net's port registers that need the same number of stages share a
# chain. A port register that comes late is only reported, since no chain
# can bring it earlier. The third pass only reports.
for {set pass 1} {$pass <= 3} {incr pass} {
  set arrivals [top_arrivals]
  set top_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set groups {}
  set count 0
  set early 0.0
  set late 0.0
  dict for {name time} $arrivals {
    if {![dict exists $port_pins $name]} continue
    incr count
    set offset [expr {$time - $top_mean}]
    set early [expr {min($early, $offset)}]
    set late [expr {max($late, $offset)}]
    set stages [expr {round(-$offset / $stage_ps)}]
    if {$stages <= 0} continue
    set pin [get_pins $name]
    dict lappend groups [list [get_nets -of_objects $pin] $stages] $pin
  }
  puts [format "cts: pass %d: %d port registers %+.1f to %+.1f ps against the top's mean %.1f; %d chains" \
    $pass $count $early $late $top_mean [dict size $groups]]
  if {$pass == 3} break
  set index 0
  dict for {key pins} $groups {
    lassign $key net stages
    delay_loads $net $pins $stages [pin_point [lindex $pins 0]] port_delay_${pass}_[incr index]
  }
  detailed_placement
}

# Legalize the clock buffers
mark_clock_nets
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_partition_clocks cts

write_db $top_build/cts.odb
use_mode func
report_top_timing cts
