# M7 VDD strap 18 nm wide at the core's west edge

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set swire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $swire [$tech findLayer M7] 270 281823 288 287511 STRIPE
