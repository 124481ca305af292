# =============================================================================
# wider_outline.tcl
# Database copy with die and core 10.8 um wider
# =============================================================================

read_db $::env(OWN_ODB)
set block [ord::get_db_block]
set step [ord::microns_to_dbu 10.8]

set die  [$block getDieArea]
set core [$block getCoreArea]
set wider [odb::Rect]
$wider init [$die xMin] [$die yMin] [expr {[$die xMax] + $step}] [$die yMax]
$block setDieArea $wider
set wider [odb::Rect]
$wider init [$core xMin] [$core yMin] [expr {[$core xMax] + $step}] [$core yMax]
$block setCoreArea $wider

write_db $::env(OWN_BAD_ODB)
puts "wider_outline: $::env(OWN_BAD_ODB) is 10.8 um wider"
