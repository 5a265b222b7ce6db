# A cell in the margin outside the core, a placement blockage over placed cells and a strap on M7

read_db $::env(PLACED)
set block [ord::get_db_block]
set core [$block getCoreArea]

set inst [lindex [$block getInsts] 100]
$inst setLocation 0 0

odb::dbBlockage_create $block [expr {[$core xMin] + 5000}] [expr {[$core yMin] + 5000}] \
  [expr {[$core xMin] + 8000}] [expr {[$core yMin] + 8000}]

set vdd [$block findNet VDD]
set strap [odb::dbSWire_create $vdd ROUTED]
odb::dbSBox_create $strap [[ord::get_db_tech] findLayer M7] \
  [$core xMin] [$core yMin] [expr {[$core xMin] + 200}] [$core yMax] STRIPE

write_db $::env(BAD)
