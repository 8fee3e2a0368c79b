# The slice's floorplan with a core 10% lower than the frozen outline
read_db $::env(INPUT)
set block [ord::get_db_block]
set core [$block getCoreArea]
set height [expr {[$core yMax] - [$core yMin]}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - $height / 10}]]
write_db $::env(OUTPUT)
