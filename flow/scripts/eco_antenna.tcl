# Antenna diodes at SRAM inputs on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_INPUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the SRAM pins to protect, one "instance pin" pair a line
set pins {}
set file [open $::env(ECO_ANTENNA_PINS)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend pins $line
}
close $file
puts "ECO antenna: [llength $pins] SRAM pins in [file tail $::env(ECO_ANTENNA_PINS)]"

# Remember every cell's master and place, to find what the placement moved
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Put one diode on each listed net, in front of the listed pin of that SRAM, so that the router
# joins it to the wire that ends at the pin. OpenROAD's check_antennas leaves out the metal that the
# SRAM's LEF gives inside each pin, so the router's own antenna repair passed these nets (run 12).
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set halo [expr {round(22.0 * $dbu)}]
set count 0
set protected {}
foreach entry $pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO antenna: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO antenna: no net at $inst_name/$pin_name"
  }
  set net [$iterm getNet]
  set key "$inst_name [$net getName]"
  if {[lsearch -exact $protected $key] >= 0} continue
  lappend protected $key

  # Place the diode beyond the halo, on the side of the macro that the pin faces
  set pin_box [$iterm getBBox]
  set macro_box [$inst getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
    set y [expr {[$macro_box yMin] - $halo - round(3.78 * $dbu)}]
  } else {
    set y [expr {[$macro_box yMax] + $halo}]
  }
  set diode [odb::dbInst_create $block $diode_master eco_antenna_$count]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr count
}
puts "ECO antenna: $count diodes added"
global_connect
detailed_placement
check_placement

# Drop the wires of every net whose cells were added or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO antenna: rerouting [llength $touched] nets"

# The incremental route stops on the overflow under the grid's trunks (GRT-0232), as in
# route_global.tcl; route globally again from the start when it does
if {[catch {global_route -end_incremental -allow_congestion} message]} {
  puts "ECO antenna: incremental global route stopped ($message), routing globally again"
  global_route -congestion_iterations 15 -allow_congestion
}

# Route what changed
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the fill stage of this variant before any extraction, as eco.tcl does
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
