# Supply taps and routing over the macros

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top_metal [$tech findLayer TopMetal1]
set grid [$tech getManufacturingGrid]

# Make the ten taps on the north edge the block's only supply pins, each a 20 um TopMetal1 pin
set tap_width [expr {20 * $dbu}]
set tap_depth [expr {5 * $dbu}]
foreach {net_name fractions} {VDD {0.05 0.25 0.45 0.65 0.85} VSS {0.15 0.35 0.55 0.75 0.95}} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  # Remove the pins that pdngen puts wherever a strap meets the die edge
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  foreach fraction $fractions {
    set center [expr {round($fraction * [$die dx] / double($grid)) * $grid}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top_metal [expr {$center - $tap_width / 2}] [expr {[$die yMax] - $tap_depth}] \
      [expr {$center + $tap_width / 2}] [$die yMax]
    $pin setPlacementStatus FIRM
  }
}

# Keep signal routes off TopMetal1 over the macros, so that they cross the strips in the corridors
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set obstruction [odb::dbObstruction_create $block $top_metal [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $obstruction setExceptPGNetsObstruction
}

# Stop on any supply pin that is off the supply nets or that the grid does not reach
source $::env(FLOW_SCRIPTS)/supply_connect.tcl
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
