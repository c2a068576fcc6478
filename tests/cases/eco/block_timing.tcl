# ECO timing setup for a routed block

# Read the kit's views of every Vt at both corners
set lib_dir $platform_dir/lib/NLDM
define_corners slow fast
foreach corner {slow fast} kit {SS FF} {
  foreach flavour {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavour}_${kit}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${kit}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavour}_${kit}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${kit}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${kit}_nldm_211120.lib.gz
  }
}

# Read the macros' views, one for both corners
if {[info exists ::env(ECO_LIBS)]} {
  foreach corner {slow fast} {
    foreach lib $::env(ECO_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

# Bar the kit's fractional cells and read the constraints
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
read_sdc $::env(ECO_SDC)
source $platform_dir/setRC.tcl

# Stand-ins for the top's timing procedures
proc use_mode {mode} {
  read_sdc $::env(ECO_SDC)
  puts "Constraints of mode $mode"
}

proc report_partition_clocks {stage} {}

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
  report_checks -path_delay min -scenes fast -group_path_count 20 -format end -digits 1 > $top_build/reports/$stage.rpt
}

# Repair hold with the stage's margin (ECO_HOLD_MARGIN), so that the routed
# block gets hold buffers
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc repair_hold {stage {margin 0}} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::hold_cells
}
