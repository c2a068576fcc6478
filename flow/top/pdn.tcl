# Top power grid

source flow/top/settings.tcl
set_thread_count $threads
read_db $top_build/keepout.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Well taps and end caps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $partition_halo \
  -halo_width_y $partition_halo

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the partitions' centre lines, from the core's west edge
# The IR analysis draws a hardened block's current at the middle of each of
# its supply pins, and the partitions' M6 pins span their whole width, so all
# of a partition's current enters on its centre line. The M7 and M9 straps
# are placed by these lines.
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set centres {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $core_x}]
  lappend centres $centre
  if {[[$inst getMaster] getName] eq "fdb_tree"} { set tree_centre $centre }
}

# Standard cell grid: rails, the kit's M5 and M6 straps, then M7 to M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513

# M7 runs at a quarter of the mesh pitch, since a partition's own IR run is
# fed only at the vias it drops on the partition's M6 pins. At the mesh pitch
# of 40 um the bank's VDD dropped 3.7%, and at 20 um 1.3%, against its 1%.
# The straps go in VSS and VDD pairs, one pair astride the tree's centre line.
set m7_pitch [expr {$mesh_pitch / 4}]
set m7_pair [expr {$m7_width + $m7_gap}]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set column_strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set west [expr {[[$inst getBBox] xMin] / double($dbu) - $partition_halo}]
  set east [expr {[[$inst getBBox] xMax] / double($dbu) + $partition_halo}]
  if {$west - $core_west < $m7_pitch} { lappend column_strips [list $core_west $west] }
  if {$core_east - $east < $m7_pitch} { lappend column_strips [list $east $core_east] }
}

# Shift the pairs off the tree's centre line only as far as needed to keep
# them out of the strips between a partition's halo and the core's edge,
# where pdngen otherwise patches the other net with a strap below M7's
# minimum width.
set m7_ideal [expr {$tree_centre - $m7_pair / 2}]
set m7_shift ""
for {set index 0} {$index <= 200} {incr index} {
  set step [expr {($index % 2 ? 1 : -1) * (($index + 1) / 2) * 0.02}]
  set clear 1
  for {set centre [expr {$core_west + fmod($m7_ideal + $step + $m7_pitch, $m7_pitch)}]} {$centre < $core_east} \
      {set centre [expr {$centre + $m7_pitch}]} {
    foreach strap [list $centre [expr {$centre + $m7_pair}]] {
      foreach strip $column_strips {
        lassign $strip west east
        if {$strap + $m7_width / 2 + 0.1 > $west && $strap - $m7_width / 2 - 0.1 < $east} { set clear 0 }
      }
    }
  }
  if {$clear} {
    set m7_shift $step
    break
  }
}
if {$m7_shift eq ""} { error "pdn: no M7 offset near the tree's centre line keeps the straps clear of the edge strips" }
set m7_offset [expr {round(fmod($m7_ideal + $m7_shift + $m7_pitch, $m7_pitch) / 0.004) * 0.004}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_gap -pitch $m7_pitch -offset $m7_offset

# M8 and M9 carry no signals, so they take wide straps at a fine pitch
# An M8 strap that reaches into the thin strip between a partition's halo and
# the core's edge leaves pdngen with an M7 channel it cannot repair (PDN-0179),
# so the offset is chosen to keep every strap clear of those strips.
set core_low [expr {[$core yMin] / double($dbu)}]
set core_high [expr {[$core yMax] / double($dbu)}]
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set low [expr {[[$inst getBBox] yMin] / double($dbu) - $partition_halo}]
  set high [expr {[[$inst getBBox] yMax] / double($dbu) + $partition_halo}]
  if {$core_high - $high < $m8_pitch} { lappend strips [list $high $core_high] }
  if {$low - $core_low < $m8_pitch} { lappend strips [list $core_low $low] }
}
set m8_offset ""
set m8_clearance -1.0
for {set step 0} {$step < 600} {incr step} {
  set offset [expr {$mesh_pitch / 4 + $step * $m8_pitch / 600.0}]
  set clearance $m8_pitch
  for {set centre [expr {$core_low + $offset}]} {$centre < $core_high} {set centre [expr {$centre + $m8_pitch / 2}]} {
    foreach strip $strips {
      lassign $strip low high
      set gap [expr {max($low - ($centre + $m8_width / 2), ($centre - $m8_width / 2) - $high)}]
      set clearance [expr {min($clearance, $gap)}]
    }
  }
  if {$clearance > $m8_clearance} {
    set m8_clearance $clearance
    set m8_offset [expr {round($offset / 0.004) * 0.004}]
  }
}
if {$m8_clearance < 0.1} { error "pdn: no M8 offset keeps the straps clear of the strips at the core's edges" }
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset $m8_offset

# Place the M9 pairs, and with them the bump columns, so that the farthest
# partition centre line is as near a pair as the mesh pitch allows
set m9_half_pair [expr {($m9_width + $m9_gap) / 2}]
set nearest_worst $mesh_pitch
for {set step 0} {$step < 400} {incr step} {
  set pair_centre [expr {$step * $mesh_pitch / 400.0}]
  set worst 0.0
  foreach centre $centres {
    set distance [expr {abs(fmod($centre - $pair_centre + 1.5 * $mesh_pitch, $mesh_pitch) - $mesh_pitch / 2)}]
    set worst [expr {max($worst, $distance)}]
  }
  if {$worst < $nearest_worst} {
    set nearest_worst $worst
    set m9_centre $pair_centre
  }
}
set m9_offset [expr {round(fmod($m9_centre - $m9_half_pair + $mesh_pitch, $mesh_pitch) / 0.004) * 0.004}]
puts [format "pdn: M7 pairs at offset %.3f um, M8 at %.3f um (%.2f um clear of the edge strips), M9 pairs at %.3f um" \
  $m7_offset $m8_offset $m8_clearance $m9_offset]
puts [format "pdn: M7 pairs %.2f um off the tree's centre line, every partition centre line within %.2f um of an M9 pair" \
  $m7_shift $nearest_worst]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_gap -pitch $mesh_pitch -offset $m9_offset

# Give V6 and V8 a cut pitch, since the default arrays break their spacing rules
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: the top's M7 straps land on their M6 supply pins
# A grid of the banks' own, with a pair on each bank's centre line, left the
# strip between u_bank0 and the core's north-west corner with M6 that no M7
# reached, and pdngen stopped on it (PDN-0179). A grid of the tree's own
# would leave the strip between the tree and the keep-out without M7 in the
# same way.
define_pdn_grid -macro -name partitions -cells {fdb_bank fdb_tree} -voltage_domains CORE \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# Remove straps below their layer's minimum width, with their vias
# pdngen repairs the strip between u_bank0's halo and the core's north-west
# corner with an M7 VDD strap 18 nm wide, whose V7 cuts stand outside it. No
# M6 via reaches that strap (PDN-0110), so it adds nothing to the grid, and
# removing it leaves every supply shape connected.
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    set narrow {}
    foreach wire [$swire getWires] {
      if {![$wire isVia] && min([$wire getDX], [$wire getDY]) < [[$wire getTechLayer] getWidth]} {
        lappend narrow $wire
      }
    }
    foreach wire $narrow {
      set layer [$wire getTechLayer]
      foreach via [$swire getWires] {
        if {![$via isVia]} continue
        set master [$via getBlockVia]
        if {$master eq "NULL"} { set master [$via getTechVia] }
        if {[$master getBottomLayer] ne $layer && [$master getTopLayer] ne $layer} continue
        if {[$via xMax] < [$wire xMin] || [$via xMin] > [$wire xMax] || [$via yMax] < [$wire yMin] || [$via yMin] > [$wire yMax]} continue
        odb::dbSBox_destroy $via
      }
      puts [format "pdn: removed a %s %s strap %.3f um wide from (%.3f, %.3f) to (%.3f, %.3f)" [$net getName] [$layer getName] \
        [expr {min([$wire getDX], [$wire getDY]) / double($dbu)}] [expr {[$wire xMin] / double($dbu)}] \
        [expr {[$wire yMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
      odb::dbSBox_destroy $wire
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $top_build/pdn.odb
