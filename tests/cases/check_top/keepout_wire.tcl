# Routed M3 wire of a signal net across the keep-out

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} break
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint [expr {[$die xMax] - 20 * $dbu}] [expr {5 * $dbu}]
$encoder addPoint [expr {[$die xMax] - 20 * $dbu}] [expr {30 * $dbu}]
$encoder end
