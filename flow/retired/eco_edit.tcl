# Hand edits of the top's ECO stage, for the input res_ready
#
# Sourced by flow/top/eco.tcl on the routed database, ahead of its
# extraction and repairs, so that the repairs see the edits. The edits name cells of the routed top
# of this netlist and flow; each is checked against the connections it
# expects and stops the stage when they differ.
#
# The input res_ready enters on the east edge (x = 463 um). Two of its paths
# took a detour that the placer left (runs/top_route_6.rst, run 27):
# - the result counter's register u_egress.cnt_res_out sat by the ingress
#   credit counter that it feeds (x = 165 um), so its D input crossed 165 um
#   of the die behind the gate that makes it (x = 331 um), four buffers long:
#   setup -4.3 ps at SS at sign-off, -12.8 ps flat;
# - the output buffer's pop gates (an OR2 and an OA21, x = 338 um) took
#   res_ready 58 um west through two buffers and sent the pop 70 um back
#   east to the result registers: +2.0 ps at sign-off, -6.9 ps flat.
# The edits keep the logic and move where it sits:
# E1: the register goes beside its gate, its D pin on the gate's output; the
#     four buffers carry its Q west instead (their slack there is over
#     500 ps), its clock comes from the nearest leaf of the same tree, and
#     its scan enable from the nearest register's net of the enable tree;
# E2: the pop gates go beside the last buffer of res_ready's trunk, and the
#     OR2 takes res_ready from that buffer; their other inputs have over
#     440 ps of slack;
# E3: the same for the output buffer's second pop branch, whose NOR2 also
#     feeds a branch to the west and so stays, with a copy beside the trunk.
# The nets that change are listed in eco_edited_nets and the cells in
# eco_edited_insts, for the stage to estimate, legalize and route again.

set eco_block [ord::get_db_block]
set eco_edited_nets {}
set eco_edited_insts {}

proc eco_inst {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco edit: no instance $name" }
  if {![string match $master [[$inst getMaster] getName]]} {
    error "eco edit: $name is a [[$inst getMaster] getName], not $master"
  }
  return $inst
}

proc eco_net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco edit: [$inst getName]/$pin has no net" }
  return [$iterm getNet]
}

proc eco_note {args} {
  foreach net $args { lappend ::eco_edited_nets [$net getName] }
}

proc eco_note_inst {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { eco_note $net }
  }
}

# E1: the result counter's register beside its gate
set ff [eco_inst {u_egress.cnt_res_out$_SDFF_PN0_} SDFH*]
set gate [eco_inst _33832_ AND3*]
set chain_first [eco_inst place6840 BUF*]
set chain_last [eco_inst wire9503 BUF*]
set d_gate [eco_net_of $gate Y]
set d_chain [eco_net_of $ff D]
set q_old [eco_net_of $ff QN]
if {[eco_net_of $chain_first A] ne $d_gate || [eco_net_of $chain_last Y] ne $d_chain} {
  error "eco edit: the D input of [$ff getName] is not driven by [$gate getName] through [$chain_first getName] to [$chain_last getName]"
}
if {[llength [$d_gate getITerms]] != 2 || [llength [$d_chain getITerms]] != 2} {
  error "eco edit: the gate's or the chain's net has other loads"
}
eco_note_inst $ff
lappend eco_edited_insts [$ff getName]
set q_loads {}
foreach iterm [$q_old getITerms] {
  if {$iterm ne [$ff findITerm QN]} { lappend q_loads $iterm }
}
# D from the gate; Q into the chain, whose last net takes the old Q loads
[$ff findITerm D] disconnect
[$chain_first findITerm A] disconnect
foreach iterm $q_loads {
  $iterm disconnect
  $iterm connect $d_chain
}
[$ff findITerm D] connect $d_gate
[$chain_first findITerm A] connect $q_old
lassign [$gate getLocation] gate_x gate_y
set ff_x [expr {$gate_x - [[$ff getMaster] getWidth]}]
set ff_y $gate_y
$ff setLocation $ff_x $ff_y
# The clock from the nearest leaf buffer of the same tree
set clk_old [eco_net_of $ff CLK]
if {![regsub {^clknet_leaf_[0-9]+_} [$clk_old getName] {} tree]} {
  error "eco edit: [$ff getName] is not on a leaf net ([$clk_old getName])"
}
set leaf ""
set leaf_distance 1e18
foreach inst [$eco_block getInsts] {
  if {![string match "clkbuf_leaf_*_$tree" [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $ff_x) + abs($y - $ff_y)}]
  if {$distance < $leaf_distance} {
    set leaf_distance $distance
    set leaf $inst
  }
}
if {$leaf eq ""} { error "eco edit: no leaf buffer of $tree" }
set clk_new [eco_net_of $leaf Y]
[$ff findITerm CLK] disconnect
[$ff findITerm CLK] connect $clk_new
# The scan enable from the nearest register's net of the same enable tree,
# since the old net would reach 165 um for this one pin (441 ps of slew at
# SS in a first run). The tree is followed from the pin's net through
# buffers to the scan_en port.
proc eco_enable_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}
set se_old [eco_net_of $ff SE]
if {[eco_enable_root $se_old] ne "scan_en"} {
  error "eco edit: [$ff getName]/SE is not on a buffer tree of scan_en"
}
set se_new ""
set se_distance 1e18
foreach inst [$eco_block getInsts] {
  if {$inst eq $ff || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $ff_x) + abs($y - $ff_y)}]
  if {$distance < $se_distance && [eco_enable_root [$iterm getNet]] eq "scan_en"} {
    set se_distance $distance
    set se_new [$iterm getNet]
  }
}
if {$se_new eq ""} { error "eco edit: no scan enable net near [$ff getName]" }
[$ff findITerm SE] disconnect
[$ff findITerm SE] connect $se_new
eco_note $d_gate $d_chain $q_old $clk_old $clk_new $se_old $se_new
puts [format "eco edit: E1 %s takes its scan enable from %s, whose nearest register is %.1f um away, in place of %s" \
  [$ff getName] [$se_new getName] [expr {$se_distance / 1000.0}] [$se_old getName]]
puts [format "eco edit: E1 %s moved to (%.3f, %.3f) beside %s, clocked from %s (%.1f um away) in place of %s" \
  [$ff getName] [expr {$ff_x / 1000.0}] [expr {$ff_y / 1000.0}] [$gate getName] [$leaf getName] \
  [expr {$leaf_distance / 1000.0}] [$clk_old getName]]

# E2: the output buffer's pop gates beside res_ready's trunk
set trunk_buffer [eco_inst wire9487 BUF*]
set pop_or [eco_inst _27807_ OR2*]
set pop_oa [eco_inst _27808_ OA21*]
set trunk [eco_net_of $trunk_buffer Y]
if {[eco_net_of $pop_oa B] ne [eco_net_of $pop_or Y]} {
  error "eco edit: [$pop_oa getName]/B is not driven by [$pop_or getName]"
}
# The trunk: res_ready's port buffer, then this buffer
set port_buffer [eco_inst wire1289 BUF*]
set port_net [[$eco_block findBTerm res_ready] getNet]
if {[eco_net_of $port_buffer A] ne $port_net || [eco_net_of $trunk_buffer A] ne [eco_net_of $port_buffer Y]} {
  error "eco edit: [$trunk_buffer getName] is not on res_ready's trunk"
}
eco_note [eco_net_of $pop_or B]
[$pop_or findITerm B] disconnect
[$pop_or findITerm B] connect $trunk
lassign [$trunk_buffer getLocation] trunk_x trunk_y
set pop_x [expr {$trunk_x + [[$trunk_buffer getMaster] getWidth]}]
$pop_or setLocation $pop_x $trunk_y
$pop_oa setLocation [expr {$pop_x + [[$pop_or getMaster] getWidth]}] $trunk_y
eco_note_inst $pop_or
eco_note_inst $pop_oa
lappend eco_edited_insts [$pop_or getName] [$pop_oa getName]
puts [format "eco edit: E2 %s and %s moved beside %s (%.3f, %.3f), %s/B from %s" \
  [$pop_or getName] [$pop_oa getName] [$trunk_buffer getName] [expr {$trunk_x / 1000.0}] \
  [expr {$trunk_y / 1000.0}] [$pop_or getName] [$trunk getName]]

# E3: the other pop branch. Its NOR2 (beside the first pop gates' old
# place) also took res_ready west, and its AO21 sent the result back east
# to the result registers (+5.9 ps at SS in run 28a, the worst path left).
# The NOR2's other branch goes west, so the NOR2 stays and a copy of it
# beside the trunk drives the AO21, which moves there too.
set pop_nor [eco_inst _27813_ NOR2*]
set pop_ao [eco_inst _27814_ AO21*]
if {[eco_net_of $pop_nor B] ne $trunk || [eco_net_of $pop_ao B] ne [eco_net_of $pop_nor Y]} {
  error "eco edit: the second pop branch is not as expected"
}
set nor_out [eco_net_of $pop_nor Y]
set copy_name eco_copy_27813
set copy_net_name eco_copy_27813_y
if {[$eco_block findInst $copy_name] ne "NULL" || [$eco_block findNet $copy_net_name] ne "NULL"} {
  error "eco edit: $copy_name is already in the database"
}
set pop_copy [odb::dbInst_create $eco_block [$pop_nor getMaster] $copy_name]
set copy_net [odb::dbNet_create $eco_block $copy_net_name]
[$pop_copy findITerm A] connect [eco_net_of $pop_nor A]
[$pop_copy findITerm B] connect $trunk
[$pop_copy findITerm Y] connect $copy_net
[$pop_ao findITerm B] disconnect
[$pop_ao findITerm B] connect $copy_net
set copy_x [expr {$pop_x + [[$pop_or getMaster] getWidth] + [[$pop_oa getMaster] getWidth]}]
$pop_copy setLocation $copy_x $trunk_y
$pop_copy setPlacementStatus PLACED
$pop_ao setLocation [expr {$copy_x + [[$pop_nor getMaster] getWidth]}] $trunk_y
eco_note $nor_out
eco_note_inst $pop_copy
eco_note_inst $pop_ao
lappend eco_edited_insts $copy_name [$pop_ao getName]
puts [format "eco edit: E3 %s, a copy of %s, and %s placed beside %s, %s/B from the copy" \
  $copy_name [$pop_nor getName] [$pop_ao getName] [$trunk_buffer getName] [$pop_ao getName]]

set eco_edited_nets [lsort -unique $eco_edited_nets]
puts "eco edit: [llength $eco_edited_nets] nets changed"
