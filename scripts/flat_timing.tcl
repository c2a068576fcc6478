# Flat timing of the routed assembly

# sta passes a script no arguments, so the settings and the step (FLAT_STEP)
# come from the environment.
set step [expr {[info exists ::env(FLAT_STEP)] ? $::env(FLAT_STEP) : "session"}]
set partitions {u_bank0 fdb_bank u_bank1 fdb_bank u_bank2 fdb_bank u_bank3 fdb_bank u_tree fdb_tree}
set modes {func shift}
set corners {slow fast}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "flat_timing: $name is not set" }
  return $::env($name)
}

# Level of a leaf pin or instance name: a partition instance, or top
proc level_of {name} {
  if {[regexp {^(u_bank[0-3]|u_tree)/} $name -> level]} { return $level }
  return top
}

proc ps {value} {
  if {$value eq "" || $value eq "-"} { return - }
  return [format %.1f $value]
}

# Development top
if {$step eq "netlist"} {
  set placed [setting FLAT_PLACED_ODB]
  set netlist [setting FLAT_NETLIST]
  read_db $placed
  set physical {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
    set signals 0
    foreach term [$master getMTerms] { incr signals [expr {[$term getSigType] ni {POWER GROUND}}] }
    if {!$signals} { lappend physical [$master getName] }
  }
  write_verilog -remove_cells $physical $netlist
  puts "flat_timing: wrote $netlist from $placed, without [join $physical {, }]"
  exit 0
}

if {$step eq "session"} {
  set signoff [setting FLAT_SIGNOFF]
  set mode [setting FLAT_MODE]
  set corner [setting FLAT_CORNER]
  set out [setting FLAT_SESSION]
  set constraints [setting FLAT_CONSTRAINTS]
  set development_top [expr {[info exists ::env(FLAT_DEVELOPMENT_TOP)] ? $::env(FLAT_DEVELOPMENT_TOP) : ""}]
  set session $mode/$corner
  set process [dict get {slow SS fast FF} $corner]
  set failures 0
  file mkdir $out
  set results [open $out/results.tsv w]
  set report $out/report.txt
  close [open $report w]

  proc record {args} {
    puts $::results [join $args \t]
    flush $::results
  }
  proc check {name ok detail} {
    set status [expr {$ok ? "PASS" : "FAIL"}]
    puts "flat_timing: $::session $name $status $detail"
    record check $name $status $detail
    if {!$ok} { incr ::failures }
  }
  proc section {title} {
    set channel [open $::report a]
    puts $channel "\n== $title\n"
    close $channel
  }
  proc note {text} {
    set channel [open $::report a]
    puts $channel $text
    close $channel
  }

  set started [clock seconds]

  # Libraries of the corner
  set lib_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                    OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                    SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
      lappend libraries $lib_dir/asap7sc7p5t_$file
    }
  }
  lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib

  # Netlists and parasitics of every level
  # The signoff run writes each level's parasitics as SS.spef and FF.spef.
  foreach level {fdb_bank fdb_tree crinoid_fdb} {
    set netlist($level) $signoff/$level/layout/final.v
    set parasitics($level) $signoff/$level/parasitics/$process.spef
  }
  if {$development_top ne ""} {
    set netlist(crinoid_fdb) $development_top
    unset parasitics(crinoid_fdb)
  }

  # Check every input
  set inputs [concat $libraries [list $constraints] [lmap {level file} [array get netlist] {set file}] \
                [lmap {level file} [array get parasitics] {set file}]]
  set missing [lmap file $inputs { if {[file readable $file]} continue; set file }]
  check files [expr {![llength $missing]}] \
    [expr {[llength $missing] ? "missing [join $missing {, }]" : "[llength $inputs] files"}]
  if {[llength $missing]} {
    close $results
    exit 1
  }

  set_cmd_units -time ps -capacitance fF
  # The kit's SIMPLE libraries give timing groups on output ports, one warning each.
  suppress_msg 1212
  foreach library $libraries { read_liberty $library }
  read_verilog $netlist(fdb_bank)
  read_verilog $netlist(fdb_tree)
  read_verilog $netlist(crinoid_fdb)
  if {[catch {link_design crinoid_fdb} message]} {
    check link 0 "link_design crinoid_fdb: $message"
    close $results
    exit 1
  }

  # Count cells and find unlinked ones
  set unlinked {}
  foreach instance [sta::network_leaf_instances] {
    set name [get_full_name $instance]
    dict incr cells [level_of $name]
    if {[$instance liberty_cell] eq "NULL"} {
      lappend unlinked "$name ([get_property $instance ref_name])"
    }
  }
  foreach {instance module} $partitions {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne $module || ![get_property $cell is_hierarchical]} {
      lappend unlinked "$instance (no $module partition)"
    }
  }
  set counts [lmap level {u_bank0 u_bank1 u_bank2 u_bank3 u_tree top} {
    expr {[dict exists $cells $level] ? "$level [dict get $cells $level]" : "$level 0"}
  }]
  set total [tcl::mathop::+ {*}[dict values $cells]]
  check link [expr {![llength $unlinked]}] \
    "$total cells ([join $counts {, }]), [llength $unlinked] unlinked[expr {[llength $unlinked] ? ": [join [lrange $unlinked 0 9] {, }]" : ""}]"
  section "Unlinked cells"
  note [expr {[llength $unlinked] ? [join $unlinked \n] : "none"}]

  # Parasitics
  # They are read before the constraints and again after them. The
  # constraints pick their reference register from the annotated clock tree,
  # and the second read brings in the constraints' set_load, which a net
  # reduced before it would keep out. The top's file goes first, because
  # OpenSTA joins a partition's port nets to the top's nets only when those
  # are read already, and leaves them partially annotated otherwise.
  proc read_parasitics {} {
    if {[info exists ::parasitics(crinoid_fdb)]} { read_spef $::parasitics(crinoid_fdb) }
    foreach {instance module} $::partitions {
      read_spef -path $instance $::parasitics($module)
    }
  }
  read_parasitics

  # Constraints of the top in this mode
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  # Derate the fakerams by 10% here as in the partitions' own constraints,
  # since they have a typical view only.
  set ::TYPICAL_ONLY {fakeram_256x64 fakeram_256x128}
  read_sdc $constraints
  read_parasitics

  # Annotation
  # Drivers that reach no load (an unused SRAM output, a port read nowhere)
  # are not counted. Without the top's parasitics every net that touches the
  # top is expected to lack them, and only nets inside one partition count.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  proc loads_of {driver} {
    set loads {}
    set iterator [$driver connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {$pin eq $driver} continue
      if {([$pin is_leaf] && [$pin is_load]) || ([$pin is_top_level_port] && [sta::pin_direction $pin] eq "output")} {
        lappend loads [get_full_name $pin]
      }
    }
    $iterator finish
    return $loads
  }
  proc pin_named {name} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL"} { return $pin }
    set port [get_ports -quiet $name]
    if {$port ne ""} { return [sta::get_port_pin $port] }
    return ""
  }
  proc crosses_top {driver loads} {
    set level [level_of $driver]
    if {$level eq "top"} { return 1 }
    foreach load $loads { if {[level_of $load] ne $level} { return 1 } }
    return 0
  }
  set unannotated {}
  set partial {}
  set unparsed {}
  set unloaded 0
  set expected 0
  set kind ""
  set found_lines {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
      set kind unannotated
      lappend found_lines $line
    } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
      set kind partial
      lappend found_lines $line
    } elseif {$kind eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
      lappend missing_loads($driver) $load
    } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> driver]} {
      lappend drivers($kind) $driver
      set missing_loads($driver) {}
    } elseif {[string trim $line] ne ""} {
      lappend unparsed $line
    }
  }
  if {[llength $found_lines] != 2} { lappend unparsed "(no summary from report_parasitic_annotation)" }
  foreach kind {unannotated partial} {
    if {![info exists drivers($kind)]} continue
    foreach driver $drivers($kind) {
      set pin [pin_named $driver]
      if {$pin eq ""} {
        lappend $kind "$driver (not found)"
        continue
      }
      set loads [expr {$kind eq "partial" ? $missing_loads($driver) : [loads_of $pin]}]
      if {![llength $loads]} {
        incr unloaded
      } elseif {$development_top ne "" && [crosses_top $driver [loads_of $pin]]} {
        incr expected
      } else {
        lappend $kind $driver
      }
    }
  }
  set detail "[llength $unannotated] loaded nets unannotated, [llength $partial] partially, $unloaded unloaded drivers left out"
  if {$development_top ne ""} { append detail ", $expected touching the top, which has no parasitics" }
  if {[llength $unparsed]} { append detail ", [llength $unparsed] report lines not understood" }
  check annotation [expr {![llength $unannotated] && ![llength $partial] && ![llength $unparsed]}] \
    "$detail ([join $found_lines { }])"
  section "Parasitic annotation"
  note [join $found_lines \n]
  note "Unannotated loaded nets by driver:\n[join $unannotated \n]"
  note "Partially annotated nets by driver:\n[join $partial \n]"
  if {[llength $unparsed]} { note "Lines not understood:\n[join $unparsed \n]" }

  # Totals
  set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
  set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]

  # Endpoints of each level
  foreach level {u_bank0 u_bank1 u_bank2 u_bank3 u_tree top} {
    foreach side {max min} {
      set worst($level,$side) ""
      set worst_pin($level,$side) -
    }
    set endpoints($level) 0
  }
  set violations(max) 0
  set violations(min) 0
  set lowest(max) ""
  set lowest(min) ""
  foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    set level [level_of $name]
    incr endpoints($level)
    foreach side {max min} {
      set slack [get_property $pin slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e20} continue
      if {$slack < 0} { incr violations($side) }
      if {$lowest($side) eq "" || $slack < $lowest($side)} { set lowest($side) $slack }
      if {$worst($level,$side) eq "" || $slack < $worst($level,$side)} {
        set worst($level,$side) $slack
        set worst_pin($level,$side) $name
      }
    }
  }
  record summary setup_wns [ps $setup_wns] setup_tns [ps $setup_tns] setup_violations $violations(max) \
    hold_wns [ps $hold_wns] hold_tns [ps $hold_tns] hold_violations $violations(min)
  foreach level {u_bank0 u_bank1 u_bank2 u_bank3 u_tree top} {
    record level $level [ps $worst($level,max)] $worst_pin($level,max) [ps $worst($level,min)] $worst_pin($level,min) $endpoints($level)
  }

  # Compare the endpoint slacks with the timer's own worst slack, since the
  # per-level and per-port figures are read from the same pin slacks.
  set agree 1
  foreach side {max min} total [list $setup_wns $hold_wns] {
    if {$lowest($side) eq ""} {
      if {abs($total) < 1e20} { set agree 0 }
    } elseif {abs($lowest($side) - $total) > 0.05} {
      set agree 0
    }
  }
  check consistency $agree "worst endpoint slack setup [ps $lowest(max)] ps, hold [ps $lowest(min)] ps; timer setup [ps $setup_wns] ps, hold [ps $hold_wns] ps"

  set negative [expr {$setup_wns < 0 || $hold_wns < 0}]
  check slack [expr {!$negative}] "setup [ps $setup_wns] ps (TNS [ps $setup_tns], $violations(max) endpoints), hold [ps $hold_wns] ps (TNS [ps $hold_tns], $violations(min) endpoints)"

  # Partition ports
  # The worst slack through a partition pin is the worst pin slack among the
  # loads it feeds: those inside the partition for an input, those outside
  # (and the top's output ports) for an output. Each of those paths crosses
  # the pin. Pins held by case analysis, clock pins and pins that feed no
  # load carry no data slack.
  foreach {instance module} $partitions {
    foreach pin [get_pins -quiet $instance/*] {
      if {[$pin is_pwr_gnd]} continue
      set name [get_full_name $pin]
      set port [string range $name [string length $instance/] end]
      set direction [sta::pin_direction $pin]
      set setup ""
      set hold ""
      set state unloaded
      set iterator [$pin connected_pin_iterator]
      while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_leaf]} {
          if {![$other is_load]} continue
          set inside [string match $instance/* [get_full_name $other]]
        } elseif {[$other is_top_level_port] && [sta::pin_direction $other] eq "output"} {
          set inside 0
        } else {
          continue
        }
        if {$inside != ($direction eq "input")} continue
        if {[sta::pin_sim_logic_value $other] in {0 1}} { set state constant; continue }
        if {[sta::is_clock $other]} { set state clock; continue }
        set state data
        foreach side {max min} variable {setup hold} {
          set slack [get_property $other slack_$side]
          if {![string is double -strict $slack] || abs($slack) > 1e20} continue
          if {[set $variable] eq "" || $slack < [set $variable]} { set $variable $slack }
        }
      }
      $iterator finish
      if {$setup eq "" && $hold eq "" && $state ne "data"} {
        record port $instance $port $direction $state $state
      } else {
        record port $instance $port $direction [ps $setup] [ps $hold]
      }
    }
  }

  # Full report
  section "Totals"
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_worst_slack -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  section "Constraint checks"
  check_setup -verbose >> $report
  foreach level {u_bank0 u_bank1 u_bank2 u_bank3 u_tree top} {
    foreach side {max min} {
      if {$worst_pin($level,$side) eq "-"} continue
      section "Worst [dict get {max setup min hold} $side] path ending in $level"
      report_checks -path_delay $side -to [pin_named $worst_pin($level,$side)] \
        -fields {slew cap fanout input_pins} -digits 1 >> $report
    }
  }

  record end [expr {[clock seconds] - $started}]
  close $results
  puts "flat_timing: $session finished in [expr {[clock seconds] - $started}] s"
  exit [expr {$failures ? 1 : 0}]
}

# Table of all sessions
set out [setting FLAT_OUT]
set table [setting FLAT_TABLE]
set run [setting FLAT_RUN]
set development_top [expr {[info exists ::env(FLAT_DEVELOPMENT_TOP)] ? $::env(FLAT_DEVELOPMENT_TOP) : ""}]
set failed {}

proc fail {check session detail} {
  lappend ::failed [list $check $session $detail]
}

# Order slacks, with a dash above every figure
proc lower {a b} {
  if {$a eq "-" || ![string is double -strict $a]} { return 0 }
  if {$b eq "-" || ![string is double -strict $b]} { return 1 }
  return [expr {$a < $b}]
}

# Simple reStructuredText table
proc simple_table {header rows} {
  if {![llength $rows]} { return "No figures, since no session got this far." }
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set format [join [lmap width $widths { set _ "%-${width}s" }] "  "]
  set lines [list $rule [string trimright [format $format {*}$header]] $rule]
  foreach row $rows { lappend lines [string trimright [format $format {*}$row]] }
  lappend lines $rule
  return [join $lines \n]
}

# Read every session
set sessions {}
set port_names {}
foreach mode $modes {
  foreach corner $corners {
    set session $mode/$corner
    lappend sessions $session
    set file $out/${mode}_$corner/results.tsv
    set complete($session) 0
    if {![file readable $file]} {
      fail sessions $session "no results ($file)"
      continue
    }
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      set fields [split $line \t]
      switch -- [lindex $fields 0] {
        check {
          lassign $fields - name status detail
          lappend checks($name) [list $session $status $detail]
          if {$status ne "PASS"} { fail $name $session $detail }
        }
        summary { set summary($session) [lrange $fields 1 end] }
        level {
          lassign $fields - level setup setup_pin hold hold_pin endpoints
          set levels($session,$level) [list $setup $setup_pin $hold $hold_pin $endpoints]
        }
        port {
          lassign $fields - instance port direction setup hold
          set ports($session,$instance,$port) [list $direction $setup $hold]
          dict set port_names $instance $port $direction
        }
        end { set complete($session) 1 }
        "" {}
        default { fail sessions $session "line not understood in $file: [string range $line 0 100]" }
      }
    }
    close $channel
    if {!$complete($session)} { fail sessions $session "session did not finish (see $out/${mode}_$corner/session.log)" }
  }
}
if {$development_top ne ""} {
  fail development all "top timed from $development_top without parasitics, which is never a sign-off result"
}

# Totals by session
set rows {}
set overall {setup_wns - setup_tns - hold_wns - hold_tns -}
foreach session $sessions {
  if {![info exists summary($session)]} {
    lappend rows [list {*}[split $session /] - - - - ]
    continue
  }
  set figures $summary($session)
  lappend rows [list {*}[split $session /] [dict get $figures setup_wns] [dict get $figures setup_tns] \
                  [dict get $figures hold_wns] [dict get $figures hold_tns]]
  foreach key {setup_wns setup_tns hold_wns hold_tns} {
    if {[lower [dict get $figures $key] [dict get $overall $key]]} { dict set overall $key [dict get $figures $key] }
  }
}
lappend rows [list worst all [dict get $overall setup_wns] [dict get $overall setup_tns] \
                [dict get $overall hold_wns] [dict get $overall hold_tns]]
set totals [simple_table {Mode Corner "Setup WNS (ps)" "Setup TNS (ps)" "Hold WNS (ps)" "Hold TNS (ps)"} $rows]

# Levels
set rows {}
foreach level {u_bank0 u_bank1 u_bank2 u_bank3 u_tree top} {
  set setup -
  set hold -
  set setup_at -
  set hold_at -
  foreach session $sessions {
    if {![info exists levels($session,$level)]} continue
    lassign $levels($session,$level) session_setup - session_hold
    if {[lower $session_setup $setup]} { set setup $session_setup; set setup_at $session }
    if {[lower $session_hold $hold]} { set hold $session_hold; set hold_at $session }
  }
  set label [expr {$level eq "top" ? "top (own logic)" : $level}]
  lappend rows [list $label $setup $setup_at $hold $hold_at]
}
set level_table [simple_table {Level "Setup (ps)" "At" "Hold (ps)" "At"} $rows]

# Worst setup and hold of a list of {label setup hold}, with the labels
# where they occur. A group that has no slack at all shows why (constant,
# clock or unloaded) in place of the figure.
proc worst_of {entries} {
  set setup -
  set hold -
  set setup_at -
  set hold_at -
  set state -
  foreach entry $entries {
    lassign $entry label entry_setup entry_hold
    if {$entry_setup in {constant clock unloaded}} { set state $entry_setup }
    if {[lower $entry_setup $setup]} { set setup $entry_setup; set setup_at $label }
    if {[lower $entry_hold $hold]} { set hold $entry_hold; set hold_at $label }
  }
  if {$setup eq "-"} { set setup $state }
  if {$hold eq "-"} { set hold $state }
  return [list $setup $setup_at $hold $hold_at]
}

# Port groups and buses
# A group is the ports of a partition that share their first word and
# direction (the banks' req_* inputs), a bus is one port with all its bits.
set group_rows {}
set bus_rows {}
set group_entries {}
set bus_entries {}
set bits {}
set port_lines [list [join {session instance port direction setup_ps hold_ps} \t]]
foreach module {fdb_bank fdb_tree} {
  set groups {}
  foreach {instance instance_module} $partitions {
    if {$instance_module ne $module || ![dict exists $port_names $instance]} continue
    dict for {port direction} [dict get $port_names $instance] {
      set bus [regsub {\[\d+\]$} $port ""]
      set key [list [lindex [split $bus _] 0] $direction]
      dict set groups $key $bus 1
      foreach session $sessions {
        if {![info exists ports($session,$instance,$port)]} continue
        lassign $ports($session,$instance,$port) - setup hold
        lappend port_lines [join [list $session $instance $port $direction $setup $hold] \t]
        dict lappend group_entries $module,$key [list "$instance/$port, $session" $setup $hold]
        dict lappend bus_entries $module,$bus,$instance [list "$port, $session" $setup $hold]
      }
      dict set bits $module,$key,$port 1
    }
  }
  foreach key [lsort [dict keys $groups]] {
    lassign $key word direction
    set buses [dict keys [dict get $groups $key]]
    set label [expr {[llength $buses] > 1 ? "${word}_*" : [lindex $buses 0]}]
    set count [llength [dict keys [dict filter $bits key $module,$key,*]]]
    set entries [expr {[dict exists $group_entries $module,$key] ? [dict get $group_entries $module,$key] : {}}]
    lappend group_rows [list $module $label [dict get {input in output out} $direction] $count {*}[worst_of $entries]]
    foreach bus [lsort $buses] {
      foreach {instance instance_module} $partitions {
        if {$instance_module ne $module} continue
        set entries [expr {[dict exists $bus_entries $module,$bus,$instance] ? [dict get $bus_entries $module,$bus,$instance] : {}}]
        lappend bus_rows [list $module $bus [dict get {input in output out} $direction] $instance {*}[worst_of $entries]]
      }
    }
  }
}
set group_table [simple_table {Partition Ports Dir Bits "Setup (ps)" "Worst at" "Hold (ps)" "Worst at"} $group_rows]
set bus_table [simple_table {Partition Bus Dir Instance "Setup (ps)" "Worst at" "Hold (ps)" "Worst at"} $bus_rows]

# Checks
set rows {}
foreach name {files link annotation consistency slack} {
  if {![info exists checks($name)]} {
    lappend rows [list $name FAIL "not run in any session"]
    fail $name all "not run in any session"
    continue
  }
  set sessions_run [lmap entry $checks($name) { lindex $entry 0 }]
  set bad [lmap entry $checks($name) { if {[lindex $entry 1] eq "PASS"} continue; set entry }]
  set absent [lmap session $sessions { if {$session in $sessions_run} continue; set session }]
  if {[llength $absent] && $name ne "files"} { fail $name [join $absent ,] "not run" }
  if {[llength $bad]} {
    lappend rows [list $name FAIL [join [lmap entry $bad { lindex $entry 0 }] ", "]]
  } elseif {[llength $absent]} {
    lappend rows [list $name FAIL "not run in [join $absent {, }]"]
  } else {
    lappend rows [list $name PASS "all [llength $sessions] sessions"]
  }
}
set missing_sessions [lmap session $sessions { if {$complete($session)} continue; set session }]
lappend rows [list sessions [expr {[llength $missing_sessions] ? "FAIL" : "PASS"}] \
                [expr {[llength $missing_sessions] ? "incomplete: [join $missing_sessions {, }]" : "func and shift at slow and fast"}]]
if {$development_top ne ""} { lappend rows [list development FAIL "top without parasitics"] }
set check_table [simple_table {Check Result Sessions} $rows]

set verdict [expr {[llength $failed] ? "FAIL" : "PASS"}]
set failed_checks [lsort -unique [lmap entry $failed { lindex $entry 0 }]]

# Short table
set text [list ".. Generated by scripts/flat_timing.sh from $run." "" \
  "Flat timing of the routed assembly" \
  "==================================" "" \
  "The four banks, the tree and the top are timed flat in OpenSTA on their final netlists and parasitics, under the top's constraints, in both modes at the slow (SS) and fast (FF) corners. Slacks are in ps." "" \
  "Result: $verdict[expr {[llength $failed] ? " ([join $failed_checks {, }])" : ""}]." "" \
  "Slack by mode and corner" "------------------------" "" $totals "" \
  "Slack by level" "--------------" "" \
  "The worst slack of the paths that end inside each level." "" $level_table "" \
  "Partition ports" "---------------" "" \
  "The worst slack of the paths through each group of partition ports, over every instance, mode and corner. Pins held constant by case analysis, clock pins and pins that reach no load show as such." "" \
  $group_table "" \
  "Checks" "------" "" $check_table ""]
set channel [open $table w]
puts -nonewline $channel [join $text \n]
close $channel

# Fuller report
set lines [list "Flat timing report" "==================" "" "Run: $run." "" "Result: $verdict." "" \
  "Slack by mode and corner" "------------------------" "" $totals "" \
  "Slack by level and session" "--------------------------" ""]
set rows {}
foreach session $sessions {
  foreach level {u_bank0 u_bank1 u_bank2 u_bank3 u_tree top} {
    if {![info exists levels($session,$level)]} continue
    lappend rows [list $session $level {*}$levels($session,$level)]
  }
}
lappend lines [simple_table {Session Level "Setup (ps)" "Setup endpoint" "Hold (ps)" "Hold endpoint" Endpoints} $rows] ""
lappend lines "Port groups" "-----------" "" $group_table "" "Buses by instance" "-----------------" "" $bus_table ""
lappend lines "Checks" "------" "" $check_table "" "Failures" "--------" ""
set rows [lmap entry $failed { list {*}[lrange $entry 0 1] [string range [lindex $entry 2] 0 200] }]
lappend lines [expr {[llength $rows] ? [simple_table {Check Session Detail} $rows] : "None."}] ""
lappend lines "Every pin of every partition instance in every session is in ports.tsv, and each session's paths and annotation are in MODE_CORNER/report.txt."
set channel [open $out/report.rst w]
puts $channel [join $lines \n]
close $channel
set channel [open $out/ports.tsv w]
puts $channel [join $port_lines \n]
close $channel

puts [join [lrange $text 2 end] \n]
foreach entry $failed {
  lassign $entry check session detail
  puts "flat_timing: $check FAIL $session: [string range $detail 0 300]"
}
puts "flat_timing: $verdict, table in $table, report in $out/report.rst"
exit [expr {[llength $failed] ? 1 : 0}]
