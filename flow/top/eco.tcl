# Top timing ECO on the routed database

# A stage of its own beside the flow: it reads the routed database and
# writes eco.odb, which the final stage does not read yet.

# Hold and setup are repaired on the extracted wires, the cells are
# legalized, and only the nets whose pins changed or moved are routed again.
# Hold repair at global route could not finish: each round legalizes its new
# buffers, and one clock buffer in the crowded pocket of the west channel
# found no site (DPL-0036). With extracted parasitics the repair does not
# legalize, and the legalization that follows it may move cells further.

source flow/top/settings.tcl
set_thread_count 8
set ::clock_tree_built 1
read_db $top_build/route.odb
source flow/top/timing.tcl
source flow/top/clock.tcl
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
set block [ord::get_db_block]

# Extract and time both corners with the routed wires
proc read_extracted {name} {
  global top_build platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $top_build/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $top_build/$name.spef
  }
}
define_process_corner -ext_model_index 0 X
read_extracted eco_before
use_mode func
report_top_timing eco_before

# Note every cell's place and every net's pins
array set location {}
foreach inst [$block getInsts] {
  set location([$inst getName]) [$inst getLocation]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [$iterm getName] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
array set pins {}
foreach net [$block getNets] {
  set pins([$net getName]) [net_pins $net]
}

# Repair, in func, setup without removing buffers and then hold
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal
repair_hold eco
detailed_placement -max_displacement {2000 400}
check_placement -verbose
global_connect

# Drop the wires of every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists location($name)] && $location($name) eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![info exists pins($name)] || $pins($name) ne [net_pins $net]} { dict set touched $name 1 }
}
set dropped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr dropped
  }
}
puts "eco: [dict size $touched] nets touched, $dropped routed ones dropped"
global_route -end_incremental
detailed_route -output_drc $top_build/reports/eco_drc.rpt -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
write_db $top_build/eco.odb

# Time the result with new extraction
read_extracted eco_after
report_partition_clocks eco
use_mode func
report_top_timing eco
