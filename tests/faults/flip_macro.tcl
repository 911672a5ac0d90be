# Flipped macro

# Turn u_exp0 so that its pins face north, away from the logic band
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^u_exp0[./]u_macro$} [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
    puts "Fault: [$inst getName] turned to [$inst getOrient]"
  }
}
write_db $::env(FAULT_ODB)
