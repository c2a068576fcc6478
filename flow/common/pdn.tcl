# Partition taps and power grid

source flow/common/partition.tcl
load_stage 2_2_macros

# Taps and end caps
# The halo cuts the rows one micron short of every SRAM edge.
set halo 1.08
tapcell -distance 25 -halo_width_x $halo -halo_width_y $halo \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid
# The M6 straps are the partition's supply pins, which the top reaches
# through stacked vias from its M8 and M9 mesh at a pitch of 40 um or less.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The SRAM supply pins are horizontal M4 bars, which the M5 straps cross.
set sram_masters {}
foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
  lappend sram_masters [get_property $cell ref_name]
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check that every supply net is one piece that reaches its pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_3_pdn
