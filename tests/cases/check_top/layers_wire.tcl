# Routed M8 wire of a signal net, above the top's signal layers

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} break
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint [expr {150 * $dbu}] [expr {100 * $dbu}]
$encoder addPoint [expr {160 * $dbu}] [expr {100 * $dbu}]
$encoder end
