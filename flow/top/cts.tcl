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

# Buffer the trunk's long wires and legalize
repair_clock_nets -max_wire_length 80
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/crinoid_fdb.sdc
report_partition_clocks cts_trunk

# Balance the top's own branches
# The builder's register tree spans the spine and the egress strip, and the
# wire buffers that its long wires need are not balanced: after the fourth
# attempt's tree the free registers spread from 717 to 805 ps at SS and the
# gated ones started at 540, which took 9,693 hold buffers, mostly on scan
# links between branches. Each branch, a clock gate with everything below it
# or else a leaf buffer, gets a chain of buffers ahead of it to bring its
# registers' mean arrival up to the late end of the tree. Scan links between
# branches then see the leaves' own spread only.
set branch_stage_ps 23.0
set max_branch_stages 12
proc clock_branch_input {pin} {
  # The clock pin's branch: the furthest clock gate above it, or its leaf driver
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
      if {$branch eq "" && $depth == 0} { set branch [get_full_name $inst]/A }
      set net [get_nets -of_objects [get_pins [get_full_name $inst]/A]]
    } else {
      break
    }
  }
  return $branch
}
proc balance_branches {pass {target ""}} {
  global branch_stage_ps max_branch_stages
  estimate_parasitics -placement
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set sums {}
  set arrivals {}
  dict for {pin corners} $registers {
    set time [sta::time_sta_ui [dict get $corners slow]]
    lappend arrivals $time
    set branch [clock_branch_input [get_pins [get_full_name $pin]]]
    if {$branch eq ""} continue
    dict lappend sums $branch $time
  }
  set arrivals [lsort -real $arrivals]
  if {$target eq ""} {
    set target [lindex $arrivals [expr {int(0.95 * ([llength $arrivals] - 1))}]]
  }
  set delayed 0
  set added 0
  dict for {branch times} $sums {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set stages [expr {min($max_branch_stages, int(floor(($target - $mean) / $branch_stage_ps + 0.5)))}]
    if {$stages <= 0} continue
    set pin [get_pins $branch]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    regsub -all {[^A-Za-z0-9_]} $branch {_} tag
    delay_loads [get_nets -of_objects $pin] $pin $stages $location branch_delay_${pass}_$tag
    incr delayed
    incr added $stages
  }
  puts [format "cts: branch pass %d: target %.1f ps, spread %.1f to %.1f ps; %d branches delayed by %d stages" \
    $pass $target [lindex $arrivals 0] [lindex $arrivals end] $delayed $added]
  detailed_placement
  return $target
}

# Balance the top's registers against the banks', then the tree's
# Whichever side comes early gets a chain of buffers ahead of its tree: the
# top's own tree at the port, or the banks' branch at the spine. The tree
# partition's branch then gets its own chain. A BUFx12 stage with a short
# wire takes about 25 ps at SS.
proc delay_loads {net loads stages location name} {
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell $::clock_buffer -net $net -load_pins $loads -location $location \
      -buffer_name ${name}_$stage -net_name ${name}_$stage
    set net [get_nets -of_objects [lindex $loads 0]]
  }
}
# A second pass, to the first pass's target, tops up the branches whose
# chains came out short
set target [balance_branches 1]
balance_branches 2 $target
estimate_parasitics -placement
report_partition_clocks cts_branches

set bank_arrival 0.0
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  set bank_arrival [expr {$bank_arrival + [partition_register_arrival $name slow] / 4}]
}
set shortfall [expr {$bank_arrival - [mean_clock_arrival clk slow]}]
set stages [expr {round(abs($shortfall) / 25.0)}]
if {$shortfall > 0} {
  puts [format "cts: top registers %.1f ps early against the banks; %d delay stages" $shortfall $stages]
  delay_loads [get_nets [$clock_net getName]] [get_pins $top_roots] $stages [list $port_x 4.0] top_clock_delay
} else {
  puts [format "cts: bank registers %.1f ps early against the top; %d delay stages" [expr {-$shortfall}] $stages]
  delay_loads [get_nets [$spine getName]] [get_pins -of_objects [get_nets [$spine getName]] -filter "direction == input"] \
    $stages [list $spine_x $spine_y] bank_clock_delay
}
detailed_placement
estimate_parasitics -placement
set shortfall [expr {[mean_clock_arrival clk slow] - [partition_register_arrival u_tree slow]}]
set stages [expr {max(0, round($shortfall / 25.0))}]
puts [format "cts: tree registers %.1f ps early against the top; %d delay stages" $shortfall $stages]
delay_loads [get_nets -of_objects [get_pins u_tree/clk]] [get_pins u_tree/clk] $stages \
  [list [expr {$tree_pin_x - 2.0}] $tree_pin_y] tree_clock_delay

# Legalize the clock buffers
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_partition_clocks cts

write_db $top_build/cts.odb
use_mode func
report_top_timing cts
