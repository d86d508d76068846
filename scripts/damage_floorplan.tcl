# Bad input for the floorplan check: one SRAM of a facing pair turned so
# that its pins face away from its partner. Writes GRD_BAD_ODB.

read_db $::env(GRD_PLACE_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to R0"
    break
  }
}

write_db $::env(GRD_BAD_ODB)
