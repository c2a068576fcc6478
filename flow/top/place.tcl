# Top placement

source flow/top/settings.tcl
set_thread_count $threads
read_db $top_build/scan.odb
source flow/top/timing.tcl
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove the synthesis buffers so that repair rebuffers against placed wires
remove_buffers

# Find the clk reset's drivers
# The placer puts the inverter that drives most of the synchronized reset at
# the centre of its loads, by the tree. In run 24 the reset then ran from the
# spine to the tree's channel and back to the banks' rst_n pins (flat setup
# -42.3 ps at u_bank1) and on to the command engine's request gate (-20.9
# ps). Each gate within two levels of the synchronizer whose output has more
# than reset_fanout loads is taken here, before timing-driven placement
# buffers those nets, and is held on the synchronizer after the first
# placement, so that the repairs build the reset's buffer tree from there.
set reset_fanout 32
set synchronizer [$block findInst u_clk_reset.u_stage2]
if {$synchronizer eq "NULL"} { error "place: no u_clk_reset.u_stage2" }
set reset_gates {}
set front [list [[$synchronizer findITerm QN] getNet]]
for {set depth 0} {$depth < 2} {incr depth} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set gate [$iterm getInst]
      set master [$gate getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DLL)} [$master getName]] || $gate in $reset_gates} continue
      foreach output [$gate getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {[llength [[$output getNet] getITerms]] > $reset_fanout} { lappend reset_gates $gate }
        lappend next [$output getNet]
      }
    }
  }
  set front $next
}
if {![llength $reset_gates]} { error "place: no gate with more than $reset_fanout loads behind u_clk_reset.u_stage2" }
set reset_names [lmap gate $reset_gates {$gate getName}]

# Global placement
# At a target density of 0.80 the middle of the spine, between the bank pin
# fields and the bank channel's mouth, was packed solid once the clock tree
# and the hold buffers came in, while both ends of the spine stayed empty, and
# global routing overflowed there and over the banks beside it. A lower
# target leaves room for the later cells, and routability-driven placement
# spreads the cells where the estimated wires crowd.
puts "place: global placement"
global_placement -timing_driven -routability_driven -density $place_density

# Keep the command engine's data side together beside the tree
# Its data registers (the write words, the key, the maintenance request, the
# tree's response and the access copy they decode from) sit in the tree's
# channel by the maintenance pins, but global placement left a few of them,
# and the read station cmd_station, in the spine. In run 22 the read word then
# crossed u_bank1 three times on its way from access_index to cmd_station
# (setup -138 ps at SS), and the
# stray registers' gated clocks spanned both sides (hold -52.5 ps at FF from
# the write words to mnt_req_wdata, 195 ps apart at FF). Every register of
# that side that lies west of the tree's channel is moved to it, at its own
# height within the group's, held there, and the rest of the logic is placed
# again around it, so that the read mux follows its data.
source $top_build/floorplan_plan.tcl
set channel_x [expr {round(([lindex $plan_origin(u_tree) 0] - $plain_channel) * $dbu)}]
set cmd_data_patterns {u_ctrl.cmd_station* u_ctrl.u_access.data_* u_ctrl.u_access.u_data_gate*
  u_ctrl.u_cmd.g_write_data* u_ctrl.u_cmd.key_low* u_ctrl.u_cmd.key_high*
  u_ctrl.u_cmd.result* u_ctrl.u_cmd.tree_rsp_* u_ctrl.u_cmd.mnt_req_* u_ctrl.u_cmd.u_key_high_gate*
  u_ctrl.u_cmd.u_key_low_gate* u_ctrl.u_cmd.u_request_gate* u_ctrl.u_cmd.u_result_gate* u_ctrl.u_cmd.u_tree_rsp_gate*}
set cmd_data {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $cmd_data_patterns {
    if {[string match $pattern $name]} { lappend cmd_data $inst; break }
  }
}
set east_xs {}
set east_ys {}
foreach inst $cmd_data {
  lassign [$inst getLocation] x y
  if {$x >= $channel_x} { lappend east_xs $x; lappend east_ys $y }
}
if {[llength $east_xs] >= [llength $cmd_data] / 2} {
  set east_xs [lsort -integer $east_xs]
  set east_ys [lsort -integer $east_ys]
  set target_x [lindex $east_xs [expr {[llength $east_xs] / 2}]]
  set low_y [lindex $east_ys 0]
  set high_y [lindex $east_ys end]
} else {
  # Most of them lie elsewhere, as on the planned-size abstracts that CI
  # places on: aim at the middle of the tree's channel, over the height of
  # the tree's maintenance pins
  set tree [$block findInst u_tree]
  set target_x [expr {($channel_x + round([lindex $plan_origin(u_tree) 0] * $dbu)) / 2}]
  set low_y ""
  set high_y ""
  foreach iterm [$tree getITerms] {
    if {![string match mnt_* [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set low_y [expr {$low_y eq "" ? $y : min($low_y, $y)}]
    set high_y [expr {$high_y eq "" ? $y : max($high_y, $y)}]
  }
  if {$low_y eq ""} { error "place: u_tree has no maintenance pins to place the command data side by" }
  puts "place: [llength $east_xs] of [llength $cmd_data] command data registers lie in the tree's channel; aiming at its middle"
}
set moved {}
foreach inst $cmd_data {
  lassign [$inst getLocation] x y
  if {$x >= $channel_x} continue
  $inst setLocation $target_x [expr {min(max($y, $low_y), $high_y)}]
  lappend moved $inst
}
puts "place: [llength $moved] of [llength $cmd_data] command data registers moved to the tree's channel"

# Move the read word's logic with them: the fan-in of cmd_station back to
# the registers, which the placer put where the stray registers were
set cone {}
set seen [dict create]
set front {}
foreach inst $cmd_data {
  if {[string match u_ctrl.cmd_station* [$inst getName]]} {
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL"} { lappend front $net }
  }
}
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[dict exists $seen [$driver getName]]} continue
      dict set seen [$driver getName] 1
      if {[regexp {^(SDF|DFF|ICG|DLL)} [[$driver getMaster] getName]] || [[$driver getMaster] isBlock]} continue
      lappend cone $driver
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
      }
    }
  }
  set front $next
}
set cone_moved 0
foreach inst $cone {
  lassign [$inst getLocation] x y
  if {$x >= $channel_x} continue
  $inst setLocation $target_x [expr {min(max($y, $low_y), $high_y)}]
  incr cone_moved
}
puts "place: $cone_moved of [llength $cone] cells of the read word's fan-in moved to the tree's channel"

# Hold res_ready's first loads at its pin
# res_ready arrives 500 ps into the cycle and feeds the output buffer's port
# load, its pop and the delivered-result register. The placer pulls that
# register towards the counters it feeds and the pop gates towards the queue:
# in run 27 the register lay 165 um west of the gate that forms its D, and the
# pop gates 58 um west of the pin. Every gate that res_ready reaches through
# buffers alone, and every register whose D such a gate drives (through
# buffers too), is moved to the pin, so that res_ready's wires stay short and the slow side inputs
# travel instead.
set ready_bterm [$block findBTerm res_ready]
if {$ready_bterm eq "NULL"} { error "place: no port res_ready" }
set ready_box [$ready_bterm getBBox]
set core [$block getCoreArea]
set ready_x [expr {min(max(([$ready_box xMin] + [$ready_box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
set ready_y [expr {min(max(([$ready_box yMin] + [$ready_box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
set ready_gates {}
set ready_registers {}
set front [list [$ready_bterm getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set gate [$iterm getInst]
      set master [$gate getMaster]
      if {[$master isBlock] || $gate in $ready_gates} continue
      if {[regexp {^(SDF|DFF|ICG|DLL)} [$master getName]]} {
        error "place: res_ready drives the register [$gate getName] with no gate between"
      }
      lappend ready_gates $gate
      foreach output [$gate getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {[regexp {^BUF} [$master getName]]} {
          lappend next [$output getNet]
          continue
        }
        set loads [[$output getNet] getITerms]
        while {[llength $loads]} {
          set load [lindex $loads 0]
          set loads [lrange $loads 1 end]
          if {![$load isInputSignal]} continue
          set register [$load getInst]
          set load_master [[$register getMaster] getName]
          if {[regexp {^BUF} $load_master]} {
            lappend ready_gates $register
            foreach buffered [$register getITerms] {
              if {[$buffered isOutputSignal] && [$buffered getNet] ne "NULL"} { lappend loads {*}[[$buffered getNet] getITerms] }
            }
          } elseif {[[$load getMTerm] getName] eq "D" && [regexp {^(SDF|DFF)} $load_master] && $register ni $ready_registers} {
            lappend ready_registers $register
          }
        }
      }
    }
  }
  set front $next
}
if {![llength $ready_registers]} { error "place: res_ready reaches no register through one gate and buffers" }
foreach inst [concat $ready_gates $ready_registers] { $inst setLocation $ready_x $ready_y }
puts "place: [llength $ready_gates] gates and [llength $ready_registers] registers moved to res_ready's pin:\
  [lmap inst $ready_registers {$inst getName}]"

# Pull the clk reset's drivers back to its synchronizer
lassign [$synchronizer getLocation] reset_x reset_y
set reset_gates [lmap name $reset_names {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} { error "place: reset gate $name is gone after global placement" }
  set gate
}]
foreach gate $reset_gates { $gate setLocation $reset_x $reset_y }
puts "place: [llength $reset_gates] reset gates moved to the synchronizer: $reset_names"

# Place the rest again around the held cells
# -incremental places only unplaced cells, so the placer starts again from
# the present locations instead
set held [concat $cmd_data $reset_gates $ready_gates $ready_registers]
foreach inst $held { $inst setPlacementStatus FIRM }
global_placement -timing_driven -routability_driven -density $place_density -skip_initial_place
foreach inst $held { $inst setPlacementStatus PLACED }

# Open the repeater island in the middle of the east bank channel to the
# repairs from here on: global placement kept logic out of it, and the
# buffers that the repairs put on the nets across the channel, and the
# channel's lead buffers, are legalized into it
lassign [island_box $dbu] island_west island_east
set island_blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == $island_west && [$box xMax] == $island_east} { lappend island_blockages $blockage }
}
if {[llength $island_blockages] != 1} {
  error "place: [llength $island_blockages] placement blockages over the repeater island, not one"
}
odb::dbBlockage_destroy [lindex $island_blockages 0]
puts "place: repeater island opened"

# Trace a clock net back through buffers and clock gates to its port
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Group the scan flops by clock and note the synchronizer first stages
array set domain {}
set flops(clk) {}
set flops(hclk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk hclk}} { error "place: [$inst getName] is clocked from '$root', not from clk or hclk" }
  set domain($inst) $root
  lappend flops($root) $inst
}
set first_stages {}
foreach inst [array names domain] {
  set data [[$inst findITerm D] getNet]
  foreach iterm [$data getITerms] {
    set source [$iterm getInst]
    if {[$iterm isOutputSignal] && [info exists domain($source)] && $domain($source) ne $domain($inst)} {
      lappend first_stages $inst
    }
  }
}

# Order each clock's flops along a serpentine of horizontal bands
set band [expr {round($scan_band * $dbu)}]
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $item 2] }
  return $ordered
}
set clk_order [serpentine $flops(clk) $band]
set hclk_order [serpentine $flops(hclk) $band]

# Chains 0 to 3 split the clk flops evenly, chain 4 takes the hclk flops
set tree [$block findInst u_tree]
set length [expr {int(ceil([llength $clk_order] / 4.0))}]
for {set chain 0} {$chain < 4} {incr chain} {
  set members($chain) [lrange $clk_order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set head($chain) [[$tree findITerm "scan_out\[$chain\]"] getNet]
}
set members(4) $hclk_order
set head(4) [[$block findBTerm "scan_in\[4\]"] getNet]

# Stitch each chain from its head to its scan_out port
for {set chain 0} {$chain < 5} {incr chain} {
  set order $members($chain)
  if {[lindex $order end] in $first_stages} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect

  # Rename a net that keeps the port's name, or write_verilog joins it to the port
  if {[$old getName] eq [$port getName]} {
    $old rename "[$port getName]_head"
  }

  # Drop the hclk chain's feedthrough buffer from scan_in[4]
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] \
        && [[$inst findITerm A] getNet] eq $head($chain)} {
      odb::dbInst_destroy $inst
    }
  }
  if {$old ne $head($chain) && [llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }

  set previous $head($chain)
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $output
    }
    set previous $output
  }
  $port connect $previous
  puts "place: scan chain $chain has [llength $order] flops"
}

# Repair electrical rules; the fanout limit builds trees for scan_en and the resets
puts "place: repair design"
set_max_fanout $max_fanout [current_design]
buffer_ports
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length

# Legalize and repair setup
# The descriptor register crowds the short stretch of the west channel that
# keeps rows, so cells may move further than the default to find a site.
detailed_placement -max_displacement {2000 400}
puts "place: repair timing"
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Clear the slew and load limits that timing repair left, then legalize
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement -max_displacement {2000 400}
check_placement -verbose

write_db $top_build/placed.odb

# Summary; top-report times every mode
estimate_parasitics -placement
file mkdir $top_build/reports
set report $top_build/reports/place.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -scenes slow -digits 1 >> $report
puts "place: report in $report"
