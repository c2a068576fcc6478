# M3 keep-out beside the grid's via stacks

# Block M3 for 7 nm around each stack's pad
# A stack from the M2 rails to the M5 straps leaves an M3 pad 34 nm tall.
# The kit asks 25 nm between an M3 edge of 36 nm or less and a longer edge,
# and the technology LEF gives the router only M3's 18 nm, so without this
# signal wires pass 21 nm from the pads.
set keepout_block [ord::get_db_block]
set keepout_layer [[[ord::get_db] getTech] findLayer M3]
set keepout_margin [expr {round(0.007 * [$keepout_block getDbUnitsPerMicron])}]
set pads [dict create]
foreach supply {VDD VSS} {
  foreach swire [[$keepout_block findNet $supply] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} continue
      set master [$shape getBlockVia]
      if {$master eq "NULL"} { set master [$shape getTechVia] }
      lassign [$shape getViaXY] x y
      foreach box [$master getBoxes] {
        if {[$box getTechLayer] ne $keepout_layer} continue
        set pad [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        if {[dict exists $pads $x,$y]} {
          lassign [dict get $pads $x,$y] x1 y1 x2 y2
          lassign $pad px1 py1 px2 py2
          set pad [list [expr {min($x1, $px1)}] [expr {min($y1, $py1)}] [expr {max($x2, $px2)}] [expr {max($y2, $py2)}]]
        }
        dict set pads $x,$y $pad
      }
    }
  }
}
dict for {place pad} $pads {
  lassign $pad x1 y1 x2 y2
  odb::dbObstruction_create $keepout_block $keepout_layer [expr {$x1 - $keepout_margin}] [expr {$y1 - $keepout_margin}] \
    [expr {$x2 + $keepout_margin}] [expr {$y2 + $keepout_margin}]
}
puts "pdn: M3 kept 7 nm clear of [dict size $pads] via stack pads"
