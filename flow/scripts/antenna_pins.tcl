# SRAM pins of the strict deck's gate markers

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
set found [dict create]
set file [open $::env(ANTENNA_GATE_PINS)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq ""} continue
  lassign $line x y ratio pin_x pin_y
  dict incr found "$x $y" 0
  if {$pin_x eq "none"} continue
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

# Every gate must lead to a pin
set lost 0
dict for {gate count} $found {
  if {$count == 0} {
    puts "Antenna pins: the gate marker at $gate leads to no SRAM pin"
    incr lost
  }
}

# Write the list for the diodes placed before global routing
set pins [lsort -unique $pins]
set out [open $::env(ANTENNA_PINS_OUT) w]
puts $out "# SRAM pins whose nets get an antenna diode before global routing (flow/scripts/route_global.tcl)"
puts $out "# Written by 'make antenna-probe' (scripts/antenna_probe.sh) from $::env(ANTENNA_SOURCE)"
foreach pin $pins {
  puts $out $pin
}
close $out
puts "Antenna pins: [dict size $found] gate markers lead to [llength $pins] SRAM pins"
if {$lost} {
  error "Antenna pins: $lost gate markers lead to no SRAM pin"
}
