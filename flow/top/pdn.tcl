# Top power grid

source flow/top/settings.tcl
set_thread_count $threads
read_db $top_build/keepout.odb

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

# Standard cell grid: rails, the kit's M5 and M6 straps, then M7 to M9
set half_mesh [expr {$mesh_pitch / 2}]
set mesh_offset [expr {$mesh_pitch / 4}]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
# M7 runs at a quarter of the mesh pitch, since a partition's own IR run is
# fed only at the vias it drops on the partition's M6 pins. At the mesh pitch
# of 40 um the bank's VDD dropped 3.7%, and at 20 um 1.3%, against its 1%.
set m7_pitch [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$half_mesh - $m8_width}] \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$half_mesh - $m9_width}] \
  -pitch $mesh_pitch -offset $mesh_offset

# Give V6 and V8 a cut pitch, since the default arrays break their spacing rules
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: the M7 straps land on their M6 supply pins
define_pdn_grid -macro -name partitions -cells {fdb_bank fdb_tree} -voltage_domains CORE \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

write_db $top_build/pdn.odb
