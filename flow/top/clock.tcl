# Top clock and timing reports

set clock_buffer BUFx12_ASAP7_75t_L

# Mean of a partition's min and max clock tree path at its clock pin
# A budget abstract has an ideal clock inside and neither arc, so its
# insertion is taken as 0.
proc view_insertion {lib_file} {
  set text [read [set channel [open $lib_file]]]
  close $channel
  if {![string match *clock_tree_path* $text]} {
    if {![info exists ::ideal_views($lib_file)]} {
      puts "clock: $lib_file has no clock tree arcs, insertion taken as 0"
      set ::ideal_views($lib_file) 1
    }
    return 0.0
  }
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $type]
    if {![regexp $pattern $text -> value]} {
      error "no $type arc in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Mean clock arrival at a partition's registers: its pin plus its view's insertion
# Timing is brought up to date first, since the arrival is read from the
# pin's paths and a netlist edit leaves none.
proc partition_register_arrival {inst corner} {
  set views(fdb_bank,slow) $::env(BANK_LIB_SLOW)
  set views(fdb_bank,fast) $::env(BANK_LIB_FAST)
  set views(fdb_tree,slow) $::env(TREE_LIB_SLOW)
  set views(fdb_tree,fast) $::env(TREE_LIB_FAST)
  set master [[[ord::get_db_block] findInst $inst] getMaster]
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $inst/clk] vertices] 0]
  set pin [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]]
  return [expr {$pin + [view_insertion $views([$master getName],$corner)]}]
}

# Print where each partition's registers are clocked against the top's own
proc report_partition_clocks {stage} {
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    set offsets {}
    foreach inst {u_bank0 u_bank1 u_bank2 u_bank3 u_tree} {
      lappend offsets [format "%s %+.0f" $inst [expr {[partition_register_arrival $inst $corner] - $mean}]]
    }
    puts [format "%s %s: top registers' mean clock %.1f ps; partition registers against it: %s" \
      $stage $corner $mean [join $offsets ", "]]
  }
}

# Print setup and hold at both corners and write the stage's timing report
proc report_top_timing {stage} {
  global top_build
  file mkdir $top_build/reports
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  set report $top_build/reports/$stage.rpt
  report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 > $report
  report_clock_skew -digits 1 >> $report
  report_checks -path_delay max -scenes slow -digits 1 -fields {slew capacitance fanout} -format full_clock_expanded >> $report
  report_checks -path_delay min -scenes fast -group_path_count 20 -format end -digits 1 >> $report
  report_checks -path_delay min -scenes fast -digits 1 -fields {slew capacitance fanout} -format full_clock_expanded >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts "$stage: report in $report"
}

# Read the constraints of one mode: func for setup, or the flow's own
# mode, which leaves scan_en free so that shift paths get hold repair
# Reading the SDC again keeps the case analysis of the mode before, so the
# test controls are freed first.
proc use_mode {mode} {
  if {$mode eq "flow"} {
    unset -nocomplain ::SIGNOFF_MODE
    unset_case_analysis [get_ports {scan_en test_mode}]
  } else {
    set ::SIGNOFF_MODE $mode
  }
  read_sdc constraints/crinoid_fdb.sdc
  puts "Constraints of mode $mode"
}

# Hold repair with the kit's hold buffers
# The platform's dont-use list bars HB1xp67 to HB4xp67 with the other
# fractional cells. Each gives several times a BUFx2's delay in the same
# area, so the top's nine thousand hold buffers, which packed the middle of
# the spine, shrink to a fraction. They are freed for hold repair only.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc repair_hold {stage {margin 0}} {
  unset_dont_use $::hold_cells
  if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent 30} message]} {
    puts "$stage: hold repair stopped: $message"
  }
  set_dont_use $::hold_cells
}
