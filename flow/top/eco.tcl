# Top timing ECO on the routed database

# The stage between the detailed route and the final stage. The repairs work
# on extracted wires, only new and resized cells are legalized, and only
# their nets and those at the route's last markers are routed again.

source flow/top/settings.tcl

# Route on twelve threads, pinned so that the result repeats. On four, the
# first pass over the routed top took most of an hour.
set_thread_count 12
set ::clock_tree_built 1

# Read the routed database and the timing setup, the top's unless given
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$top_build/route.odb"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$top_build/eco.odb"}]
file mkdir $top_build/reports $top_build/logs
read_db $eco_input
if {[info exists ::env(ECO_TIMING)]} {
  source $::env(ECO_TIMING)
} else {
  source flow/top/timing.tcl
  source flow/top/clock.tcl
}
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
set block [ord::get_db_block]
set start_time [clock seconds]

proc cell_state {inst} {
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [$iterm getName] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

# List a wire's shapes as {layer x1 y1 x2 y2}, a via by its name
set path_itr [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_shapes {wire} {
  global path_itr wire_path path_shape
  set shapes {}
  $path_itr begin $wire
  while {[$path_itr getNextPath $wire_path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layer [$via getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $shapes]
}

# Extract and time both corners with the routed wires
proc read_extracted {name} {
  global top_build platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $top_build/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $top_build/$name.spef
  }
}

# Take out the fillers before any parasitics are made, since the resizer
# refuses a state with cells deleted after them (EST-0104)
remove_fillers

# Apply the hand edits first, for the same reason: made after the
# parasitics, they leave the resizer with nets to estimate again, and every
# repair then stops (EST-0104). The edit script lists the nets and cells
# that it changed in eco_edited_nets and eco_edited_insts. The edited nets
# lose their wires here, so that they get estimated wires below and not the
# extractor's, and they are routed again with the repairs' nets.
set eco_edited_nets {}
set eco_edited_insts {}
if {[info exists ::env(ECO_EDIT)] && $::env(ECO_EDIT) ne ""} {
  puts "eco: edits from $::env(ECO_EDIT)"
  source $::env(ECO_EDIT)
  foreach name $eco_edited_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: edited net $name is not in the database" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: [llength $eco_edited_nets] edited nets unwired, [llength $eco_edited_insts] cells edited"
}

# Estimate from placement first, so that the nets the repair changes get
# estimated wires in place of their extracted ones and not wire load models
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X

# Extract with a copy of every wire set aside. The extractor rewrites each
# wire in an order of its own, which the detailed router then reads as open
# nets (thousands of violations on ORFS's gcd, then a crash), so the wires
# are written back from the copies once the parasitics are read.
array set copy {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set copy([$net getName]) [odb::dbWire_create $block]
    $copy([$net getName]) append [$net getWire]
  }
}
proc restore_wire {name} {
  set net [[ord::get_db_block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  [odb::dbWire_create $net] append $::copy($name)
}
read_extracted eco_before
foreach name [array names copy] {
  restore_wire $name
}
# The extractor writes no section for the unwired edited nets, and reading
# its file leaves them without wires in the timing: estimate them from
# their placement, and time everything again
foreach name $eco_edited_nets {
  est::estimate_parasitic_net [get_nets $name]
}
sta::delays_invalid
use_mode func
report_top_timing eco_before
puts [format "eco_before: %d slew and %d capacitance violations" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# Note every cell's place and master, and every net's pins and wires
array set cell {}
foreach inst [$block getInsts] {
  set cell([$inst getName]) [cell_state $inst]
}
# Edited cells count as changed, so that they are legalized and their nets routed
foreach name $eco_edited_insts {
  set cell($name) edited
}
array set pins {}
array set shapes {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins($name) [net_pins $net]
  if {[$net getWire] ne "NULL"} {
    set shapes($name) [wire_shapes [$net getWire]]
  }
}
puts "eco: [array size shapes] of [array size pins] nets wired before repair"

# Let the global router note every net that changes from here on
set_global_routing_layer_adjustment [join $route_layers -] 0.25
global_route -start_incremental

# A repair that the resizer refuses for its parasitics' state (EST-0104)
# would leave the stage to route an unrepaired database: stop instead
proc eco_stopped {what message} {
  puts "eco: $what stopped: $message"
  if {[string match *EST-0104* $message]} {
    error "eco: $what refused on the parasitics' state (EST-0104)"
  }
}

# Slim the hold buffers on paths near setup failure
# The repair stage sizes hold buffers on estimated wires. Routed, many on the
# queue reads keep 30 to 55 ps more hold at FF than the margin needs, while
# each HB4xp67 costs 75 to 90 ps at SS (run 31). Each hold buffer that a path
# within slim_setup_ps of setup failure passes through takes the fastest
# buffer that leaves every path through it slim_hold_ps of hold, or keeps its
# cell. The swaps count as resized cells below.
set slim_setup_ps [expr {[info exists ::env(ECO_SLIM_SETUP)] ? $::env(ECO_SLIM_SETUP) : 30}]
set slim_hold_ps [expr {[info exists ::env(ECO_SLIM_HOLD)] ? $::env(ECO_SLIM_HOLD) : 10}]
set slim_cells {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set slim_candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match hold* $name] || ![regexp {^(HB[1-4]xp67)_(\S+)$} $master match base flavor]} continue
  set setup [get_property [get_pins $name/Y] slack_max]
  if {$setup < $slim_setup_ps} { lappend slim_candidates [list $setup $name $master $base $flavor] }
}
set slimmed {}
foreach candidate [lsort -real -index 0 $slim_candidates] {
  lassign $candidate setup name master base flavor
  set buffer [get_cells $name]
  set output [get_pins $name/Y]
  foreach faster [lrange $slim_cells 0 [expr {[lsearch -exact $slim_cells $base] - 1}]] {
    set faster ${faster}_$flavor
    replace_cell $buffer $faster
    if {[get_property $output slack_min] >= $slim_hold_ps} {
      lappend slimmed [format "%s %s>%s setup %.1f>%.1f hold %.1f" $name $master $faster $setup \
        [get_property $output slack_max] [get_property $output slack_min]]
      break
    }
    replace_cell $buffer $master
  }
}
puts "eco: [llength $slimmed] of [llength $slim_candidates] hold buffers within $slim_setup_ps ps of setup failure slimmed, each keeping $slim_hold_ps ps of hold"
foreach line $slimmed { puts "eco: slimmed $line" }

# Read the extraction again over the swaps
# The resizer refuses nets whose cells changed after their parasitics were
# read (EST-0104), and the wires are still those that were extracted.
if {$slimmed ne {}} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $top_build/eco_before.spef
  }
  foreach name $eco_edited_nets {
    est::estimate_parasitic_net [get_nets $name]
  }
  sta::delays_invalid
  report_top_timing eco_slimmed
}

# Repair slew and capacitance
if {[catch repair_design message]} {
  eco_stopped "electrical repair" $message
}

# Margins in ps over the stage's own timing, setup 25 and hold 5 unless given
# The repaired nets are timed on estimated wires until they are routed, and
# the command engine's key gate path came out 15 to 48 ps worse routed: with
# a margin of 10 ps, +11.9 became +1.9 ps (run 31) and +11.0 became -4.3 ps
# (run 32); with 25, +26.0 became +4.5 ps (run 31e); with 35, +35.0 became
# -12.6 ps (run 33), since the larger repair touched and rerouted more nets.
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 25}]
set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
puts "eco: margins setup $eco_setup_margin ps, hold $eco_hold_margin ps"

# Repair setup without new buffers. The resizer builds a new buffer's tree
# from the routed database's guides, and on gcd it stopped there (RSZ-0074).
if {[catch {repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal -skip_buffering} message]} {
  eco_stopped "setup repair" $message
}

# Repair hold. Its procedure prints its own stop; the state that EST-0104
# refuses would have stopped the two repairs above first.
repair_hold eco $eco_hold_margin

# Legalize with every unchanged cell locked, so that only new and resized
# cells move and their neighbours keep their wires
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists cell($name)] && $cell($name) eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set legalized [expr {![catch {detailed_placement -max_displacement {2000 400}} message]}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Legalize again with every cell free where the gaps between locked cells
# are too small. The cells that then move count as touched below.
if {!$legalized} {
  puts "eco: legalization with unchanged cells locked stopped ($message), legalizing with every cell free"
  detailed_placement -max_displacement {2000 400}
}
check_placement -verbose
global_connect

# Collect the nets of new, moved and resized cells, and the nets whose pins changed
set touched {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cell($name)]} {
    dict incr added [[$inst getMaster] getName]
  } elseif {$cell($name) eq [cell_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![info exists pins($name)] || $pins($name) ne [net_pins $net]} { dict set touched $name 1 }
}
foreach name [array names pins] {
  if {[$block findNet $name] eq "NULL"} { dict set touched $name 1 }
}
foreach name $eco_edited_nets {
  dict set touched $name 1
}
# Route again the signal nets of the detailed route's last markers, since the
# router left them after its last pass and only new wires clear them
set drc_report [expr {[info exists ::env(ECO_DRC_REPORT)] ? $::env(ECO_DRC_REPORT) : "$top_build/reports/route_drc.rpt"}]
set marked {}
if {[file exists $drc_report]} {
  set text [read [set channel [open $drc_report]]]
  close $channel
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set name [string map {\\\[ \[ \\\] \]} $name]
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: net $name of $drc_report is not in the database" }
    if {[$net isSpecial]} continue
    dict set marked $name 1
    dict set touched $name 1
  }
  puts "eco: [dict size $marked] signal nets at the route's markers in $drc_report [lrange [dict keys $marked] 0 9]"
} else {
  puts "eco: no marker report $drc_report"
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists cell($name)] && [lindex $cell($name) 2] eq [[$inst getMaster] getName] && $cell($name) ne [cell_state $inst]} {
    incr moved
  }
}
puts "eco: [dict size $touched] nets touched, $moved cells moved, cells added: [expr {$added eq {} ? "none" : $added}]"

# Give back their wires to the untouched nets that lost them. The
# resizer's trial moves disconnect and reconnect pins, which drops the
# wires of nets that end up unchanged (25 of 431 on gcd).
set lost {}
foreach name [array names shapes] {
  if {[dict exists $touched $name]} continue
  if {[[$block findNet $name] getWire] eq "NULL"} {
    restore_wire $name
    lappend lost $name
  }
}
puts "eco: wires of [llength $lost] untouched nets restored [lrange $lost 0 9]"

# Drop the wires of the touched nets and route them globally
set dropped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "eco: wires of $dropped touched nets dropped"
# Finish the route over any gcells left full, as the global route stage does
set congestion_report $top_build/reports/eco_congestion.rpt
file delete -force $congestion_report
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
set over 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  set over [regexp -all {violation type} [read $report]]
  close $report
}
puts "eco: $over gcells over capacity after the incremental route"

proc route_changes {} {
  global top_build
  detailed_route -output_drc $top_build/reports/eco_drc.rpt -output_maze $top_build/logs/eco_maze.log \
    -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
}

# Take the non-default rules off the untouched nets while the router runs.
# Read back from the database, their wires lose the taper at the pins, and
# the router marks every such pin for spacing (4 on gcd, about 1,100 on M1
# and M2 on the top), then adds the same markers again on each first pass.
set ruled {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && ![dict exists $touched [$net getName]]} {
    lappend ruled [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
puts "eco: non-default rules set aside on [llength $ruled] untouched nets"

# Route the dropped nets. A pin that the router finds no access to (DRT-1231)
# can sit on an untouched net: drop that net's wire as well and route again.
set route_start [clock seconds]
for {set round 1} {1} {incr round} {
  if {![catch {tee -variable route_log route_changes} message]} break
  set blocked {}
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      odb::dbWire_destroy [[$iterm getNet] getWire]
      lappend blocked [[$iterm getNet] getName]
    }
  }
  if {$round == 3 || $blocked eq {}} {
    error "eco: detailed route stopped: $message"
  }
  puts "eco: no access to pins of [join $blocked {, }], their wires dropped, routing again"
}
set violations [drt::detailed_route_num_drvs]
puts "eco: detailed route took [expr {[clock seconds] - $route_start}] s, $violations violations"
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
if {$violations > 0} {
  error "eco: $violations routing violations remain"
}
check_antennas -report_file $top_build/reports/eco_antennas.rpt

# Give the untouched nets their rules back
foreach entry $ruled {
  [lindex $entry 0] setNonDefaultRule [lindex $entry 1]
}

# Compare the wires of the untouched nets with their own before the ECO
set kept 0
set rerouted {}
foreach name [array names shapes] {
  if {[dict exists $touched $name]} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL" && [wire_shapes [$net getWire]] eq $shapes($name)} {
    incr kept
  } else {
    lappend rerouted $name
  }
}
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { incr wired }
}
puts "eco: $wired nets wired after route; of the untouched, $kept kept their wires and [llength $rerouted] were rerouted [lrange $rerouted 0 9]"

# Drop the copies of the wires
foreach name [array names copy] {
  odb::dbWire_destroy $copy($name)
}
array unset copy

# Fill the rows again, as the final stage does
set fillers {}
foreach vt {L SL R} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect
write_db $eco_output

# Time the result with new extraction
read_extracted eco_after
report_partition_clocks eco
use_mode func
report_top_timing eco
puts [format "eco: %d slew and %d capacitance violations" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts "eco: [expr {[clock seconds] - $start_time}] s in all"
