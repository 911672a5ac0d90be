# Antenna diodes at the strict deck's gates

read_db $::env(ANTENNA_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the pins
set pins {}
set file [open $::env(ANTENNA_PINS)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend pins $line
}
close $file
puts "Antenna round: [llength $pins] pins in [file tail $::env(ANTENNA_PINS)]"

if {[llength $pins]} {
  remove_fillers
  global_route -start_incremental

  # Remember every cell's place, to find what the legalisation moves
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }

  # Put one diode on each pin's net. For an SRAM pin it goes in front of the pin beyond the macro
  # halo, as in route_global.tcl; for a cell pin it goes on the cell, and the legalisation moves it
  # next to it.
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set halo [expr {round(22.0 * $dbu)}]
  set diodes 0
  set protected {}
  foreach pin $pins {
    # Split on the blank, since an instance name can hold backslashes
    regexp {^(\S+)\s+(\S+)$} $pin -> inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "Antenna round: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "Antenna round: no net at $inst_name/$pin_name"
    }
    set net [$iterm getNet]
    if {[lsearch -exact $protected $net] >= 0} continue
    lappend protected $net
    set pin_box [$iterm getBBox]
    set inst_box [$inst getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {![[$inst getMaster] isBlock]} {
      set y [$inst_box yMin]
    } elseif {[$pin_box yMin] - [$inst_box yMin] < [$inst_box yMax] - [$pin_box yMax]} {
      set y [expr {[$inst_box yMin] - $halo - round(3.78 * $dbu)}]
    } else {
      set y [expr {[$inst_box yMax] + $halo}]
    }
    set diode [odb::dbInst_create $block $diode_master antenna_round_$diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    puts "Antenna round: antenna_round_$diodes on [$net getName] at $inst_name/$pin_name"
    incr diodes
  }
  global_connect
  detailed_placement
  check_placement

  # Drop the wires of the diodes' nets and of every net whose cells moved
  set touched $protected
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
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
  puts "Antenna round: $diodes diodes, rerouting [llength $touched] nets"

  # The incremental route stops on the overflow under the grid's trunks (GRT-0232), as in eco.tcl
  if {[catch {global_route -end_incremental -allow_congestion} message]} {
    puts "Antenna round: incremental global route stopped ($message), routing globally again"
    global_route -congestion_iterations 15 -allow_congestion
  }
  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_antenna_drc.rpt -verbose 1
  puts "Antenna round: [check_antennas] nets over the ratio in OpenROAD's check"
  filler_placement $::env(FILL_CELLS)
  check_placement
}
global_connect

# Write the fill stage of this variant, which the final report and GDS read
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ANTENNA_INPUT_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ANTENNA_INPUT_SDC) $::env(RESULTS_DIR)/6_final.sdc
