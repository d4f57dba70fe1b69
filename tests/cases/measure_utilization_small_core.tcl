# Final tile with its core cut to a third

read_db $::env(CASE_SOURCE_DB)

# Keep the south third of the core, so that the cells overfill it
set block [ord::get_db_block]
set core [$block getCoreArea]
set top [expr {[$core yMin] + [$core dy] / 3}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $top]
puts "case: core cut to [$core xMin] [$core yMin] [$core xMax] $top"
write_db $::env(CASE_DB)
