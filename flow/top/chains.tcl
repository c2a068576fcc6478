# Top scan order after the clock tree

source flow/top/settings.tcl
set_thread_count $threads
set ::clock_tree_built 1
read_db $top_build/cts.odb
source flow/top/timing.tcl
source flow/top/clock.tcl
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set scan_chains 5
set lockup_latch DLLx1_ASAP7_75t_L

# Centre of an instance or a pin in DBU
proc scan_point {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Follow a scan net through buffers to the next chain element
# An element is {kind object sink buffers}: a top flop and its SI, a
# partition and its scan_in pin, or a scan_out port and the input of its
# buffer (the port itself where it has none).
proc scan_next {net} {
  set buffers {}
  set frontier [list $net]
  set found {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $current $buffers]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $cell] && $pin eq "SI"} {
        lappend found [list flop $inst $iterm $buffers]
      } elseif {[$inst isBlock] && [string match scan_in* $pin]} {
        lappend found [list partition $inst $iterm $buffers]
      } elseif {[regexp {^(BUF|HB)} $cell] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend buffers $inst
          lappend frontier $output
        }
      } elseif {[string match DLL* $cell] && $pin eq "D"} {
        set output [[$inst findITerm Q] getNet]
        if {$output ne "NULL"} { lappend frontier $output }
      }
    }
  }
  if {[llength $found] != 1} {
    error "chains: net [$net getName] reaches [llength $found] chain elements"
  }
  set element [lindex $found 0]
  if {[lindex $element 0] ne "port"} { return $element }

  # Enter the port at the input of the buffer that drives it
  set port_net [lindex $element 2]
  lset element 2 [lindex $element 1]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set driver [$iterm getInst]
      lset element 2 [$driver findITerm A]
      lset element 3 [lsearch -all -inline -not -exact [lindex $element 3] $driver]
    }
  }
  return $element
}

# Walk one chain from its scan_in port to its scan_out port
proc scan_walk {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  for {set step 0} {$step < 100000} {incr step} {
    set element [scan_next $net]
    lappend elements $element
    lassign $element kind object sink
    switch $kind {
      port {
        if {[$object getName] ne "scan_out\[$chain\]"} {
          error "chains: chain $chain ends at [$object getName]"
        }
        return $elements
      }
      flop { set net [[$object findITerm QN] getNet] }
      partition {
        regsub {^scan_in} [[$sink getMTerm] getName] scan_out pin
        set net [[$object findITerm $pin] getNet]
      }
    }
    if {$net eq "NULL"} { error "chains: chain $chain stops at [$object getName]" }
  }
  error "chains: chain $chain does not end"
}

# Output net, clock net and place of the element that launches a link
proc scan_launch {element} {
  lassign $element kind object sink
  if {$kind eq "flop"} {
    return [list [[$object findITerm QN] getNet] [[$object findITerm CLK] getNet] [scan_point $object]]
  }
  regsub {^scan_in} [[$sink getMTerm] getName] scan_out pin
  set output [$object findITerm $pin]
  return [list [$output getNet] [[$object findITerm clk] getNet] [scan_point $output]]
}

proc scan_sink_point {element} {
  lassign $element kind object sink
  return [scan_point [expr {$kind eq "flop" ? $object : $sink}]]
}

# The clock branch of a flop: the furthest clock gate above it, or its leaf buffer
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  set branch ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      set branch [$driver getName]
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      if {$branch eq ""} { set branch [$driver getName] }
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$branch eq ""} { set branch [[[$inst findITerm CLK] getNet] getName] }
  return $branch
}

# Hold slack in ps at every scan link's end, worst corner, keyed by its sink
proc scan_link_slacks {} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SI"]
  foreach inst {u_bank0 u_bank1 u_bank2 u_bank3 u_tree} {
    lappend pins {*}[get_pins -of_objects [get_cells $inst] -filter "lib_pin_name =~ scan_in*"]
  }
  set slacks {}
  foreach pin $pins {
    dict set slacks [sta::sta_to_db_pin $pin] [get_property $pin slack_min]
  }
  foreach port [get_ports scan_out*] {
    dict set slacks [get_full_name $port] [get_property $port slack_min]
  }
  return $slacks
}

proc link_slack {slacks element} {
  lassign $element kind object sink
  if {$kind eq "port"} { set sink [$object getName] }
  if {![dict exists $slacks $sink]} { return 1e9 }
  set slack [dict get $slacks $sink]
  if {$slack eq "" || abs($slack) > 1e20} { return 1e9 }
  return $slack
}

# Print hold on the flops' SI pins at the fast corner in shift and func
proc report_scan_hold {stage} {
  estimate_parasitics -placement
  set pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SI"]
  foreach mode {shift func} {
    use_mode $mode
    set worst 1e9
    set total 0.0
    set count 0
    foreach end [find_timing_paths -path_delay min -scenes fast -to $pins -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max 0.0] {
      set slack [sta::time_sta_ui [$end slack]]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
      incr count
    }
    if {!$count} {
      set end [lindex [find_timing_paths -path_delay min -scenes fast -to $pins -group_path_count 1] 0]
      set worst [expr {$end eq "" ? 1e9 : [sta::time_sta_ui [$end slack]]}]
    }
    puts [format "chains: %s %s hold on SI at fast: worst %.1f ps, TNS %.1f ps, %d of %d pins failing" \
      $stage $mode $worst $total $count [llength $pins]]
  }
  use_mode flow
}

# Order items {item point exit} by nearest neighbour from a start point
proc scan_nearest {items start} {
  set order {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [scan_distance $here [lindex $item 1]]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 0]
    set here [lindex $item 2]
  }
  return $order
}

# Sum of the link distances over all chains in um
proc scan_wire_length {chains} {
  upvar $chains elements
  set total 0
  foreach chain [array names elements] {
    set previous ""
    foreach element $elements($chain) {
      if {$previous ne ""} {
        set total [expr {$total + [scan_distance [lindex [scan_launch $previous] 2] [scan_sink_point $element]]}]
      }
      set previous $element
    }
  }
  return [expr {$total / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Measure the chains as stitched at placement
report_scan_hold before
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set elements($chain) [scan_walk $chain]
  set counts {}
  foreach kind {partition flop} {
    lappend counts "[llength [lsearch -all -index 0 $elements($chain) $kind]] ${kind}s"
  }
  puts "chains: chain $chain has [join $counts {, }]"
}
set wire_before [scan_wire_length elements]

# Note the synchronizer first stages, whose D comes from the other clock
set domain {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach element $elements($chain) {
    if {[lindex $element 0] eq "flop"} {
      dict set domain [lindex $element 1] [expr {$chain == 4 ? "hclk" : "clk"}]
    }
  }
}
# The D net is followed back through buffers and inverters: SDFHx1 has only
# QN, so a crossing's data passes an inverter, and the repairs add buffers.
# Read only at the flop's own D net, the ack synchronizer's first stage was
# missed, chain 4 ended on it, and the crossing check failed (run 24).
proc register_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
# A first stage also feeds one register and nothing else, outside the chain:
# the access port's copies of the request, which take their data from hclk
# too, feed the decode and are no synchronizers.
proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lappend loads {*}[functional_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
set first_stages {}
dict for {inst clock} $domain {
  set source [register_source [[$inst findITerm D] getNet]]
  if {$source eq "" || ![dict exists $domain $source] || [dict get $domain $source] eq $clock} continue
  set loads [functional_loads [[$inst findITerm QN] getNet]]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
    lappend first_stages $inst
  }
}
puts "chains: [llength $first_stages] synchronizer first stages: [lmap inst $first_stages {$inst getName}]"

# Regroup each chain's own flops by clock branch
# Branches go nearest first from the last partition, and so do the flops
# within a branch, but the branch nearest the scan_out port comes last and
# ends beside it, so that the port link stays short. A synchronizer first
# stage is moved off the end of its group, because the crossing check fails
# a first stage that drives a latch or a port.
set buffers {}
set total_flops 0
set total_groups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head {}
  set flops {}
  foreach element $elements($chain) {
    lappend buffers {*}[lindex $element 3]
    if {[lindex $element 0] eq "flop"} {
      lappend flops $element
    } elseif {![llength $flops]} {
      lappend head $element
    }
  }
  set tail [lindex $elements($chain) end]
  if {[llength $head] + [llength $flops] + 1 != [llength $elements($chain)]} {
    error "chains: chain $chain has partitions after its own flops"
  }
  set entry($chain) [[lindex $flops 0 2] getNet]

  array unset group
  foreach element $flops {
    lappend group([clock_branch [lindex $element 1]]) $element
  }
  set branches {}
  foreach branch [array names group] {
    set sum_x 0
    set sum_y 0
    foreach element $group($branch) {
      lassign [scan_point [lindex $element 1]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group($branch)]
    set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    lappend branches [list $branch $centre $centre]
  }
  if {[llength $head]} {
    set here [lindex [scan_launch [lindex $head end]] 2]
  } else {
    set here [scan_point [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]]
  }
  set port_point [scan_sink_point $tail]
  set last [lindex [scan_nearest $branches $port_point] 0]
  set branches [lsearch -all -inline -not -exact -index 0 $branches $last]
  set order {}
  foreach branch [concat [scan_nearest $branches $here] [list $last]] {
    set items {}
    foreach element $group($branch) {
      set point [scan_point [lindex $element 1]]
      lappend items [list $element $point $point]
    }
    if {$branch eq $last} {
      set members [lreverse [scan_nearest $items $port_point]]
    } else {
      set members [scan_nearest $items $here]
    }
    # Two first stages can stand together (the ack and ready synchronizers
    # in run 24), so the last member that is none goes to the end
    if {[lindex $members end 1] in $first_stages} {
      for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
        if {[lindex $members $index 1] ni $first_stages} break
      }
      if {$index >= 0} {
        set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
      }
    }
    foreach element $members { lappend order [list $element $branch] }
    set here [scan_point [lindex $members end 1]]
  }
  set elements($chain) [concat $head [lmap item $order {lindex $item 0}] [list $tail]]
  set branch_of($chain) [concat [lrepeat [llength $head] ""] [lmap item $order {lindex $item 1}] [list ""]]
  incr total_flops [llength $flops]
  incr total_groups [array size group]
}

# Restitch SI in the new order, keeping QN as each flop's scan output
# The first own flop takes the net that fed the old first one, so that the
# buffers from the tree partition or from scan_in[4] stay.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous ""
  foreach element $elements($chain) {
    set kind [lindex $element 0]
    set sink [lindex $element 2]
    if {$kind eq "partition"} {
      set previous $element
      continue
    }
    if {$previous eq "" || [lindex $previous 0] eq "partition"} {
      set net $entry($chain)
    } else {
      set net [lindex [scan_launch $previous] 0]
    }
    $sink disconnect
    $sink connect $net
    set previous $element
  }
}

# Remove the buffers that drove only old scan links
set removed 0
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach inst [lsort -unique $buffers] {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
      lappend kept $inst
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed
    set changed 1
  }
  set buffers $kept
}
puts "chains: $total_flops flops in $total_groups branch groups restitched, $removed scan buffers removed"

# Time the new links in both modes, worst of the two
# Func mode times SI too, against the flop's unconditional hold arc, which
# asks for more than the arc that shift mode selects.
estimate_parasitics -placement
set slacks {}
foreach mode {shift func} {
  use_mode $mode
  dict for {sink slack} [scan_link_slacks] {
    if {![dict exists $slacks $sink] || $slack < [dict get $slacks $sink]} { dict set slacks $sink $slack }
  }
}
use_mode flow

# Put a lock-up latch on every link between branches or levels short of hold
# The latch is open while the launching clock is low, so the next register
# holds for half a shift period whatever the skew. Links are judged on
# placement estimates, ahead of routing and the flat assembly, so a link
# needs 10 ps of slack to go without a latch. The scan_out ports get no
# latch, since the tester would then see each bit half a cycle late, and a
# first stage gets none, since the crossing check fails it.
set lockup_hold_guard 10.0
set master [[ord::get_db] findMaster $lockup_latch]
set crossings 0
set latches 0
set same_branch_misses 0
set left_short {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous ""
  set previous_branch ""
  set chain_latches 0
  set index 0
  foreach element $elements($chain) branch $branch_of($chain) {
    set slack [link_slack $slacks $element]
    set launch $previous
    set launch_branch $previous_branch
    set previous $element
    set previous_branch $branch
    incr index
    if {$launch eq ""} continue
    if {$branch ne "" && $branch eq $launch_branch} {
      if {$slack < 0} { incr same_branch_misses }
      continue
    }
    incr crossings
    if {$slack >= $lockup_hold_guard} continue
    if {[lindex $element 0] eq "port" || [lindex $launch 1] in $first_stages} {
      lappend left_short [format "%s %.1f ps" [[lindex $element 1] getName] $slack]
      continue
    }

    # Clock the latch from the launching element's own clock net
    lassign [scan_launch $launch] output clock point
    set name "scan_lockup_${chain}_$chain_latches"
    set latch [odb::dbInst_create $block $master $name]
    $latch setLocation [lindex $point 0] [lindex $point 1]
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect $clock
    [$latch findITerm D] connect $output
    set net [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $net
    set sink [lindex $element 2]
    $sink disconnect
    $sink connect $net
    puts [format "chains: chain %d link %d, %s to %s, hold %.1f ps: latch %s" $chain [expr {$index - 1}] \
      [[lindex $launch 1] getName] [[lindex $element 1] getName] $slack $name]
    incr chain_latches
  }
  incr latches $chain_latches
}
foreach link $left_short {
  puts "chains: link to $link short of hold, left without a latch"
}

# Legalize the latches and join them to the grid
detailed_placement
check_placement -verbose
global_connect
puts [format "chains: %d chains, %d flops, %d branch or level crossings, %d lock-up latches, %d links within a branch short of hold" \
  $scan_chains $total_flops $crossings $latches $same_branch_misses]
puts [format "chains: scan wires %.0f um before, %.0f um after (sum of link distances)" \
  $wire_before [scan_wire_length elements]]

# Walk the new chains once more and measure them
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [llength [lsearch -all -index 0 [scan_walk $chain] flop]]
  puts "chains: chain $chain restitched with $flops own flops"
}
report_scan_hold after

write_db $top_build/chains.odb
