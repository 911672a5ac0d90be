# Signal pins on the south edge

# Ports by interface, west to east in the order of the interface guide, each bus from bit 0 up
set pin_groups {
  {clk_ring rst_ring_n ring_in ring_shift ring_capture ring_update ring_out}
  {ing_valid ing_ready ing_data}
  {clk_core rst_core_n}
  {stim_valid stim_data}
  {resp_data}
  {flag_valid flag_fail}
  {egr_valid egr_ready egr_data}
  {test_mode scan_en scan_in scan_out}
}
set group_gap 4
set pin_layer Metal2

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Expand each port into its bits by query
set ordered {}
set slots 0
foreach group $pin_groups {
  foreach port $group {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^${port}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> whole index]} {
        lappend bits [list [expr {$index eq "" ? -1 : $index}] [$bterm getName]]
      }
    }
    if {![llength $bits]} {
      error "port $port is not in the netlist"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ordered [list [lindex $bit 1] $slots]
      incr slots
    }
  }
  incr slots $group_gap
}
set slots [expr {$slots - $group_gap}]

# Every signal port must be in the list
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$signal_ports != [llength $ordered]} {
  error "the pin list covers [llength $ordered] of $signal_ports signal ports"
}

# Spread the slots evenly across the core width, each pin on a track of the vertical layer
set core [$block getCoreArea]
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
set track_pitch [expr {[lindex [$track_grid getGridPatternX 0] 2] / double($dbu)}]
set west [expr {[$core xMin] / double($dbu)}]
set pitch [expr {([$core xMax] - [$core xMin]) / double($dbu) / $slots}]
puts [format "Pins: %d ports in %d slots at a %.2f um pitch on %s" [llength $ordered] $slots $pitch $pin_layer]
foreach pin $ordered {
  lassign $pin name slot
  set x [expr {round(($west + ($slot + 0.5) * $pitch) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -pin_size {0.2 1.0} -force_to_die_boundary
}
