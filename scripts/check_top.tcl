# Top floorplan checks

source flow/top/settings.tcl
if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "check_top: FAIL no database to check (CHECK_ODB)"
  exit 1
}
suppress_message ODB 0227
read_db $::env(CHECK_ODB)
puts "check_top: $::env(CHECK_ODB)"

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc result {check ok detail} {
  global failures
  puts [format "check_top: %-8s %s %s" $check [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if {!$ok} { incr failures }
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# A routed wire's shapes as {routing level, layer, x1, y1, x2, y2}, a via by its
# bottom layer. The wire's own box comes back as a type that Tcl cannot read.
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
        set layer [$via getBottomLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      lappend shapes [list [$layer getRoutingLevel] [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# Area of the union of rectangles {x1 y1 x2 y2}, clipped to a box
proc covered_area {rects x1 y1 x2 y2} {
  set xs [list $x1 $x2]
  foreach rect $rects {
    foreach x [list [lindex $rect 0] [lindex $rect 2]] {
      if {$x > $x1 && $x < $x2} { lappend xs $x }
    }
  }
  set xs [lsort -integer -unique $xs]
  set area 0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach rect $rects {
      lassign $rect rx1 ry1 rx2 ry2
      if {$rx1 <= $left && $rx2 >= $right} {
        lappend spans [list [expr {max($ry1, $y1)}] [expr {min($ry2, $y2)}]]
      }
    }
    set top $y1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$high <= $top} continue
      set area [expr {$area + ($right - $left) * ($high - max($low, $top))}]
      set top $high
    }
  }
  return $area
}

# Outline: n rows by 8n sites, and every row on the site grid
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
set rows [expr {$height / $row_height}]
set ok [expr {[$die xMin] == 0 && [$die yMin] == 0 && $height % $row_height == 0 \
  && $width == $sites_per_row_ratio * $rows * $site_width}]
set off_grid 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {$x % $site_width || $y % $row_height || [$row getSite] ne $site} { incr off_grid }
}
set ok [expr {$ok && $off_grid == 0}]
result outline $ok [format "%s x %s um, n = %d, ratio %.4f, %d rows off the grid" \
  [um $width] [um $height] $rows [expr {double($width) / $height}] $off_grid]

# PLL keep-out at the south-east corner
set size [expr {round($keepout_size * $dbu)}]
set kx1 [expr {[$die xMax] - $size}]
set ky1 [$die yMin]
set kx2 [$die xMax]
set ky2 [expr {[$die yMin] + $size}]
set box_area [expr {wide($size) * $size}]
set placement {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft]} { lappend placement [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
set problems {}
if {[covered_area $placement $kx1 $ky1 $kx2 $ky2] != $box_area} { lappend problems "placement blockage incomplete" }
set cells 0
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $kx1 $ky1 $kx2 $ky2]} { incr cells }
}
if {$cells} { lappend problems "$cells instances inside" }
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set rects {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} { lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }
  if {[covered_area $rects $kx1 $ky1 $kx2 $ky2] != $box_area} { lappend problems "$name routing blockage has gaps" }
}
set wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getBlockVia] }
        set layer [$via getBottomLayer]
      }
      if {[$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= 7 && [overlaps $shape $kx1 $ky1 $kx2 $ky2]} { incr wires }
    }
  }
  # Routed wires, shape by shape
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach item [wire_shapes $wire] {
      lassign $item level name x1 y1 x2 y2
      if {$level >= 1 && $level <= 7 && $x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} { incr wires }
    }
  }
}
if {$wires} { lappend problems "$wires wires on M1 to M7 inside" }
result keepout [expr {[llength $problems] == 0}] [format "%s x %s um at (%s, %s)%s" [um $size] [um $size] \
  [um $kx1] [um $ky1] [expr {[llength $problems] ? ": [join $problems {, }]" : ""}]]

# Partitions: banks R0 or MY, and none over the keep-out
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend partitions $inst }
}
set problems {}
set banks 0
foreach inst $partitions {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "fdb_bank"} {
    incr banks
    if {[$inst getOrient] ni {R0 MY}} { lappend problems "$name is [$inst getOrient]" }
  }
  if {[overlaps [$inst getBBox] $kx1 $ky1 $kx2 $ky2]} { lappend problems "$name is over the keep-out" }
  if {![$inst isPlaced]} { lappend problems "$name is not placed" }
}
if {$banks != 4} { lappend problems "$banks banks" }
result banks [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems {, }] : "4 banks R0 or MY, clear of the keep-out"}]

# Channels: the edge of each partition that carries its pin field
proc pin_side {inst} {
  set box [$inst getBBox]
  set x1 {}
  set y1 {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    lappend x1 [expr {([$pin xMin] + [$pin xMax]) / 2}]
    lappend y1 [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  set x [expr {(([tcl::mathfunc::min {*}$x1] + [tcl::mathfunc::max {*}$x1]) / 2.0 - [$box xMin]) / [$box getDX]}]
  set y [expr {(([tcl::mathfunc::min {*}$y1] + [tcl::mathfunc::max {*}$y1]) / 2.0 - [$box yMin]) / [$box getDY]}]
  if {abs($x - 0.5) >= abs($y - 0.5)} { return [expr {$x > 0.5 ? "east" : "west"}] }
  return [expr {$y > 0.5 ? "north" : "south"}]
}

# A gap between two facing partitions with nothing between them is a plain
# channel unless both pin fields face into it, which makes it the logic spine.
set problems {}
set measured {}
foreach inst $partitions { set side($inst) [pin_side $inst] }
foreach a $partitions {
  foreach b $partitions {
    if {$a eq $b} continue
    set boxa [$a getBBox]
    set boxb [$b getBBox]
    foreach axis {x y} {
      if {$axis eq "x"} {
        set gap [expr {[$boxb xMin] - [$boxa xMax]}]
        set low [expr {max([$boxa yMin], [$boxb yMin])}]
        set high [expr {min([$boxa yMax], [$boxb yMax])}]
        set region [list [$boxa xMax] $low [$boxb xMin] $high]
        set facing [expr {$side($a) eq "east" && $side($b) eq "west"}]
      } else {
        set gap [expr {[$boxb yMin] - [$boxa yMax]}]
        set low [expr {max([$boxa xMin], [$boxb xMin])}]
        set high [expr {min([$boxa xMax], [$boxb xMax])}]
        set region [list $low [$boxa yMax] $high [$boxb yMin]]
        set facing [expr {$side($a) eq "north" && $side($b) eq "south"}]
      }
      if {$gap < 0 || $high <= $low} continue
      set between 0
      foreach c $partitions {
        if {$c ne $a && $c ne $b && [overlaps [$c getBBox] {*}$region]} { set between 1 }
      }
      if {$between} continue
      set pair "[$a getName]-[$b getName]"
      if {$facing} {
        lappend measured "$pair spine [um $gap]"
        continue
      }
      lappend measured "$pair [um $gap]"
      if {$gap > round($max_plain_channel * $dbu)} { lappend problems "$pair [um $gap] um" }
    }
  }
}
result channels [expr {[llength $problems] == 0 && [llength $measured] > 0}] \
  [expr {[llength $problems] ? "over $max_plain_channel um: [join $problems {, }]" : [join $measured {, }]}]

# Pin sides
set problems {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach prefix [array names pin_side] {
    if {![string match $prefix* $name]} continue
    incr counted
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set edges {}
        if {[$box xMin] == [$die xMin]} { lappend edges west }
        if {[$box xMax] == [$die xMax]} { lappend edges east }
        if {[$box yMax] == [$die yMax]} { lappend edges north }
        if {[$box yMin] == [$die yMin]} { lappend edges south }
        if {$pin_side($prefix) ni $edges} { lappend problems "$name on [expr {[llength $edges] ? $edges : {no edge}}]" }
        if {$prefix eq "desc_" && [[$box getTechLayer] getName] ni $pin_layers_horizontal} {
          lappend problems "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    if {![llength [$bterm getBPins]]} { lappend problems "$name has no pin" }
  }
}
result pins [expr {[llength $problems] == 0 && $counted > 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] {, }] : "$counted pins: desc_ west on M4 and M6, res_ east, ahb_ north"}]

# Layers: signals on M1 to M7, supply meshes on M8 and M9
set top_signal [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set problems {}
if {[lindex $route_layers 1] ne [lindex $signal_layers 1]} { lappend problems "flow routes signals up to [lindex $route_layers 1]" }
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} { lappend problems "[$bterm getName] on [[$box getTechLayer] getName]" }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach item [wire_shapes $wire] {
    lassign $item level name
    if {$level > $top_signal} {
      lappend problems "[$net getName] routed on $name"
      break
    }
  }
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} {
    lappend problems "no $supply net"
    continue
  }
  set found {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} { lappend found [[$shape getTechLayer] getName] }
    }
  }
  foreach layer $supply_layers {
    if {$layer ni $found} { lappend problems "$supply has no $layer straps" }
  }
  set top_supply [[$tech findLayer [lindex $supply_layers end]] getRoutingLevel]
  foreach layer [lsort -unique $found] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_supply} { lappend problems "$supply on $layer" }
  }
}
result layers [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] {, }] : "signals on [join $signal_layers -], supply meshes on [join $supply_layers { and }]"}]

# Grid shapes: every strap and via metal at least its layer's minimum width,
# and every via cut inside metal of its net on both of its layers. The cuts
# of a via master are compared once with its own metal, and only a master
# whose metal leaves a cut uncovered is compared with the straps around it.
proc box_inside {box x1 y1 x2 y2} {
  lassign $box left bottom right top
  return [expr {$left >= $x1 && $bottom >= $y1 && $right <= $x2 && $top <= $y2}]
}

set problems {}
set straps 0
set vias 0
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} continue
  set metal [dict create]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      incr straps
      set layer [$shape getTechLayer]
      dict lappend metal [$layer getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {min([$shape getDX], [$shape getDY]) < [$layer getWidth]} {
        lappend problems "$supply [$layer getName] strap [um [expr {min([$shape getDX], [$shape getDY])}]] um wide at ([um [$shape xMin]], [um [$shape yMin]])"
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} continue
      incr vias
      set master [$shape getBlockVia]
      if {$master eq "NULL"} { set master [$shape getTechVia] }
      set name [$master getName]
      if {![info exists cuts_left($name)]} {
        set own [dict create]
        set cuts {}
        foreach box [$master getBoxes] {
          set layer [$box getTechLayer]
          set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {[$layer getType] eq "CUT"} {
            lappend cuts $rect
          } else {
            dict lappend own [$layer getName] $rect
            if {min([$box getDX], [$box getDY]) < [$layer getWidth]} {
              lappend problems "$supply via $name has [$layer getName] metal [um [expr {min([$box getDX], [$box getDY])}]] um wide"
            }
          }
        }
        set cuts_left($name) {}
        foreach cut $cuts {
          foreach layer [list [[$master getBottomLayer] getName] [[$master getTopLayer] getName]] {
            set covered 0
            foreach rect [expr {[dict exists $own $layer] ? [dict get $own $layer] : {}}] {
              if {[box_inside $cut {*}$rect]} { set covered 1 }
            }
            if {!$covered} { lappend cuts_left($name) [list $layer $cut] }
          }
        }
      }
      lassign [$shape getViaXY] x y
      foreach item $cuts_left($name) {
        lassign $item layer cut
        lassign $cut left bottom right top
        set placed [list [expr {$left + $x}] [expr {$bottom + $y}] [expr {$right + $x}] [expr {$top + $y}]]
        set covered 0
        foreach rect [expr {[dict exists $metal $layer] ? [dict get $metal $layer] : {}}] {
          if {[box_inside $placed {*}$rect]} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          lappend problems "$supply via $name cut outside $layer at ([um [lindex $placed 0]], [um [lindex $placed 1]])"
          break
        }
      }
    }
  }
}
result grid [expr {[llength $problems] == 0 && $straps > 0}] \
  [expr {[llength $problems] ? "[llength $problems] faults: [join [lrange $problems 0 9] {, }]" : "$straps straps and $vias vias, metal at least minimum width, every cut inside metal"}]

# Scan chains: trace each from its scan_out port back to its head, through
# the lock-up latches that the chain stage puts between clock branches, each
# of which must be clocked from the chain's own clock
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set problems {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chained 0
set latches 0
set tree [$block findInst u_tree]
set lengths {}
for {set chain 0} {$chain < 5} {incr chain} {
  set clock [expr {$chain < 4 ? "clk" : "hclk"}]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set length 0
  set head ""
  while {$net ne "NULL"} {
    if {$chain == 4 && [$block findBTerm "scan_in\[4\]"] in [$net getBTerms]} {
      set head "scan_in\[4\]"
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {$inst eq $tree} {
      if {[[$driver getMTerm] getName] eq "scan_out\[$chain\]"} { set head "u_tree/scan_out\[$chain\]" }
      break
    }
    if {[string match SDFH* $cell]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
      if {$root ne $clock} { lappend problems "chain $chain holds [$inst getName] on $root" }
      incr length
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DLLx* $cell]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
      if {$root ne $clock} { lappend problems "chain $chain holds lock-up latch [$inst getName] on '$root'" }
      incr latches
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      lappend problems "chain $chain passes $cell [$inst getName]"
      break
    }
  }
  if {$head eq ""} { lappend problems "chain $chain does not start at its head" }
  incr chained $length
  lappend lengths $length
}
if {$chained != $scan_flops} { lappend problems "$chained of $scan_flops scan flops in chains" }
foreach inst [$block getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "SI"} { lappend problems "[$inst getName] feeds a chain" }
      }
    }
  }
}
result chains [expr {[llength $problems] == 0 && $scan_flops > 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] {, }] : "lengths [join $lengths {, }], $latches lock-up latches, reset synchronizers outside"}]

if {$failures} {
  puts "check_top: $failures checks failed"
  exit 1
}
puts "check_top: all checks passed"
