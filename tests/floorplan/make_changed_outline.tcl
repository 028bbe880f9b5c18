# Database with a changed outline
read_db $::env(BAD_START)
set block [ord::get_db_block]

# Widen the die by one site
set site_width [ord::microns_to_dbu 0.054]
set die [$block getDieArea]
set core [$block getCoreArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $site_width}] [$die yMax]]
puts "make_changed_outline: die widened from [ord::dbu_to_microns [$die dx]] um by one site"

# Lower the core's upper edge by one row
set row_height [ord::microns_to_dbu 0.270]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - $row_height}]]
puts "make_changed_outline: core height now [ord::dbu_to_microns [[$block getCoreArea] dy]] um"
write_db $::env(BAD_DIR)/changed_outline.odb
