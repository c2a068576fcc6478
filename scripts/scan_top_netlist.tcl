# Top netlist for scan shift

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Rename internal nets that carry a port's name
# Stitching moves a port off its net but leaves the net its name, and
# write_verilog prints such a net as the port bit, which shorts the two.
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] 1
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $ports $name] && [llength [$net getBTerms]] == 0} {
    $net rename "${name}_net"
    puts "scan-top-netlist: net $name renamed ${name}_net"
    incr renamed
  }
}
puts "scan-top-netlist: $renamed nets renamed"

write_verilog $::env(SCAN_VERILOG)
puts "scan-top-netlist: wrote $::env(SCAN_VERILOG)"
