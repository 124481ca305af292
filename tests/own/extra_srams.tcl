# =============================================================================
# extra_srams.tcl
# Database copy with eight more SRAMs in the core
# =============================================================================

read_db $::env(OWN_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster fakeram_256x64]
set core [$block getCoreArea]

for {set index 0} {$index < 8} {incr index} {
    set inst [odb::dbInst_create $block $master "extra_sram_$index"]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
}

write_db $::env(OWN_BAD_ODB)
puts "extra_srams: $::env(OWN_BAD_ODB) holds 16 SRAMs"
