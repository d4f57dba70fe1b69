# Chip with its die and core grown by 100 um

read_db $::env(CASE_SOURCE_DB)

# Move the die's and the core's north-east corners out by 100 um
set block [ord::get_db_block]
set step [expr {100 * [$block getDbUnitsPerMicron]}]
set die [$block getDieArea]
set core [$block getCoreArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $step}] [expr {[$die yMax] + $step}]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $step}] [expr {[$core yMax] + $step}]]
puts "case: die and core grown by 100 um to the north-east"
write_db $::env(CASE_DB)
