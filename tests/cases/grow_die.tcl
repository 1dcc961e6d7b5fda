# a copy of the placed design with the die one row taller than the frozen outline, which the floorplan check must refuse
read_db $::env(INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 270}]]
write_db $::env(OUTPUT)
