# Pin moved north

# Move resp_data[0] from the south edge to the same place on the north edge
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm {resp_data[0]}]
foreach pin [$bterm getBPins] {
  foreach box [$pin getBoxes] {
    set layer [$box getTechLayer]
    set x_min [$box xMin]
    set x_max [$box xMax]
    set height [expr {[$box yMax] - [$box yMin]}]
  }
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $x_min [expr {[$die yMax] - $height}] $x_max [$die yMax]
$pin setPlacementStatus PLACED
puts "Fault: [$bterm getName] moved to the north edge"
write_db $::env(FAULT_ODB)
