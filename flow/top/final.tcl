# Top final database

source flow/top/settings.tcl
set_thread_count $threads
set ::clock_tree_built 1
read_db $top_build/eco.odb

# Rename each net that has a cell's name, since the netlist would then declare
# a wire and a cell under one name, which yosys refuses. The channel buffers
# of routed databases made before the global route stage named their outputs
# apart were built so.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_out"
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from cells"
source flow/top/timing.tcl
source flow/top/clock.tcl

# Fill the rows with plain fillers of each Vt
# The decap cells carry M1 shapes, which can break spacing to the router's M1.
set fillers {}
foreach vt {L SL R} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect
report_design_area

# Write the database, DEF and netlist before extraction
write_db $top_build/final.odb
write_def $top_build/final.def
write_verilog $top_build/final.v

# Extract and time both corners with the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $top_build/final.spef
}
report_partition_clocks final
use_mode func
report_top_timing final
