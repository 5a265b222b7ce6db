# rck moved to the north edge and two PHY lanes swapped

read_db $::env(PLACED)
set block [ord::get_db_block]
set die [$block getDieArea]

set rck [lindex [[$block findBTerm rck] getBPins] 0]
set box [lindex [$rck getBoxes] 0]
set layer [$box getTechLayer]
set rect [list [$box xMin] [expr {[$die yMax] - [$box getDY]}] [$box xMax] [$die yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $rck $layer {*}$rect

set first [lindex [[$block findBTerm {phy_data[0]}] getBPins] 0]
set second [lindex [[$block findBTerm {phy_data[8]}] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_rect [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_rect [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first $layer {*}$second_rect
odb::dbBox_create $second $layer {*}$first_rect

write_db $::env(BAD)
