# a copy of the placed design with one switch request pin on the north edge, which the floorplan check must refuse
read_db $::env(INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm {sw_req_flit[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [expr {[$box xMax] - $x}]
set depth [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $depth}] [expr {$x + $width}] [$die yMax]
write_db $::env(OUTPUT)
