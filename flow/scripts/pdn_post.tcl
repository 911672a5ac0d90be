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

# Join the two stripes of each trunk with 10 um bridges at six heights, so that both stripes carry
# the tap's current on TopMetal1. A bridge is too short to count as wide metal.
set trunk_width [expr {20 * $dbu}]
set trunk_gap [expr {3 * $dbu}]
set bridge_height [expr {10 * $dbu}]
set bridges 0
foreach {net_name fractions} {VDD {0.05 0.25 0.45 0.65 0.85} VSS {0.15 0.35 0.55 0.75 0.95}} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  foreach fraction $fractions {
    set center [expr {round($fraction * [$die dx] / double($grid)) * $grid}]
    set west [expr {$center - $trunk_width / 2}]
    set east [expr {$center + 3 * $trunk_width / 2 + $trunk_gap}]
    foreach height {0.0 0.2 0.4 0.6 0.8 1.0} {
      set middle [expr {[$die yMin] + round($height * [$die dy] / double($grid)) * $grid}]
      set south [expr {max([$die yMin], $middle - $bridge_height / 2)}]
      set north [expr {min([$die yMax], $south + $bridge_height)}]
      set south [expr {$north - $bridge_height}]
      odb::dbSBox_create $swire $top_metal $west $south $east $north STRIPE
      incr bridges
    }
  }
}
puts "Supply: $bridges TopMetal1 bridges across the trunk gaps"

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
