# V7 cut wider than the M7 metal of its via

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set via [odb::dbVia_create $block wide_cut_via7_8]
odb::dbBox_create $via [$tech findLayer M7] -16 -100 16 100
odb::dbBox_create $via [$tech findLayer V7] -20 -16 20 16
odb::dbBox_create $via [$tech findLayer M8] -100 -24 100 24
set swire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $swire $via 200000 100000 STRIPE
