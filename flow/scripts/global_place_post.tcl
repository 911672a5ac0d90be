# SRAM read registers and supplies after global placement

source $::env(FLOW_SCRIPTS)/supply_connect.tcl

# Move every register that an SRAM output drives onto the first row outside the halo at its pin,
# since the read leaves about 0.7 ns for wire and skew and the placer pulls the registers towards
# their loads instead. Detailed placement then legalizes them where they stand.
set block [ord::get_db_block]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set facing_north [expr {[$macro getOrient] eq "MX"}]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin_x [lindex [$iterm getAvgXY] 1]

    # Find the nearest row across the halo from the pin
    set rows {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] > $pin_x || [$row_box xMax] < $pin_x} continue
      if {$facing_north && [$row_box yMin] >= [$box yMax]} {
        lappend rows [$row_box yMin]
      } elseif {!$facing_north && [$row_box yMax] <= [$box yMin]} {
        lappend rows [$row_box yMin]
      }
    }
    if {![llength $rows]} continue
    set rows [lsort -integer -unique $rows]
    if {!$facing_north} {
      set rows [lreverse $rows]
    }

    # Stack the pin's registers on that row and the next ones away from the macro
    set step 0
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {$load eq $iterm || ![[$register getMaster] isSequential]} continue
      set width [[$register getMaster] getWidth]
      $register setLocation [expr {$pin_x - $width / 2}] [lindex $rows [expr {min($step, [llength $rows] - 1)}]]
      incr step
      incr moved
    }
  }
}
puts "Read registers: $moved moved to their SRAM pins"
