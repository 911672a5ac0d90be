# Pins of the strict deck's gate markers

read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Input pins of every SRAM with their boxes
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend sram_pins [list "[$inst getName] [[$iterm getMTerm] getName]" [$iterm getBBox]]
  }
}

# Match each gate's pin points, where its wires leave the SRAM, to the pin whose box holds them
set tolerance [expr {round(0.1 * $dbu)}]
set pins {}
set cell_gates {}
set found [dict create]
set file [open $::env(ANTENNA_GATE_PINS)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq ""} continue
  lassign $line x y ratio pin_x pin_y
  dict incr found "$x $y" 0
  if {$pin_x eq "none"} {
    lappend cell_gates [list $x $y]
    continue
  }
  set point_x [expr {round($pin_x * $dbu)}]
  set point_y [expr {round($pin_y * $dbu)}]
  foreach entry $sram_pins {
    lassign $entry name box
    if {$point_x >= [$box xMin] - $tolerance && $point_x <= [$box xMax] + $tolerance && \
        $point_y >= [$box yMin] - $tolerance && $point_y <= [$box yMax] + $tolerance} {
      lappend pins $name
      dict incr found "$x $y"
    }
  }
}
close $file

# Match each gate outside the SRAMs to the input pin nearest to it of the cell that holds it
foreach gate [lsort -unique $cell_gates] {
  lassign $gate x y
  set point_x [expr {round($x * $dbu)}]
  set point_y [expr {round($y * $dbu)}]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$point_x < [$box xMin] || $point_x > [$box xMax] || $point_y < [$box yMin] || $point_y > [$box yMax]} continue
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin_box [$iterm getBBox]
      set dx [expr {max(0, max([$pin_box xMin] - $point_x, $point_x - [$pin_box xMax]))}]
      set dy [expr {max(0, max([$pin_box yMin] - $point_y, $point_y - [$pin_box yMax]))}]
      set distance [expr {$dx + $dy}]
      if {$best eq "" || $distance < $best_distance} {
        set best "[$inst getName] [[$iterm getMTerm] getName]"
        set best_distance $distance
      }
    }
  }
  if {$best ne ""} {
    lappend pins $best
    dict incr found "$x $y"
    puts "Antenna pins: the gate marker at $x $y is under $best"
  }
}

# Every gate must lead to a pin
set lost 0
dict for {gate count} $found {
  if {$count == 0} {
    puts "Antenna pins: the gate marker at $gate leads to no pin"
    incr lost
  }
}

set pins [lsort -unique $pins]
puts "Antenna pins: [dict size $found] gate markers lead to [llength $pins] pins"
if {$lost} {
  error "Antenna pins: $lost gate markers lead to no pin"
}

# Write the list for the antenna round
set out [open $::env(ANTENNA_PINS_OUT) w]
puts $out "# Input pins whose nets get an antenna diode (flow/scripts/antenna_round.tcl; the SRAM pins also in route_global.tcl)"
puts $out "# Written by 'make antenna-probe' (scripts/antenna_probe.sh) from $::env(ANTENNA_SOURCE)"
foreach pin $pins {
  puts $out $pin
}
close $out
