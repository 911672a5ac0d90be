# Timing and routing ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_INPUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read sign-off's parasitics where a run has left them, else extract
proc load_parasitics {} {
  set folder [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
  set slow [lindex [glob -nocomplain $folder/slow*.spef] 0]
  set fast [lindex [glob -nocomplain $folder/fast*.spef] 0]
  if {$folder ne "" && $slow ne "" && $fast ne ""} {
    puts "ECO: parasitics from $slow and $fast"
    read_spef -corner slow $slow
    read_spef -corner fast $fast
  } else {
    # Write the extraction out and read it back, since extract_parasitics alone left the corners'
    # scenes without wire parasitics (setup +0.356 ns where the final report read -1.06 ns)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/6_0_eco_extracted.spef
    write_spef $spef
    read_spef $spef
  }
}

proc report_slack {stage} {
  foreach corner {slow fast} {
    puts [format "ECO %s: %-4s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns" $stage $corner \
      [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] max]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]}] \
      [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]]
  }
}

load_parasitics
report_slack before
set hold_worst [expr {1e9 * min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
set setup_worst [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
set router_markers 0
if {[file exists $::env(ECO_DRC_REPORT)]} {
  set router_markers [regexp -all -line {^violation type} [read [set file [open $::env(ECO_DRC_REPORT)]]]]
  close $file
}
puts "ECO: $router_markers router markers in [file tail $::env(ECO_DRC_REPORT)]"

# Remember every cell's master and place, to find what the repair touched
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Take out each supply via whose pad meets the other supply's shape on the same layer. One VSS stack
# from a Metal1 rail to a TopMetal1 strap passed through a VDD Metal5 strap that overlaps the rail by
# 0.06 um (run 10, at 228.88 499.20 um), and its Metal5 pads shorted the two supplies. The TopVia1
# pads of other stacks reach 0.13 um into the opposite net's Metal5 straps in the same way.
set supply_shapes [dict create]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend supply_shapes $name,[[$box getTechLayer] getName] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set removed 0
foreach {name other} {VDD VSS VSS VDD} {
  foreach swire [[$block findNet $name] getSWires] {
    set doomed {}
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        set layer [[$shape getTechLayer] getName]
        if {![dict exists $supply_shapes $other,$layer]} continue
        set left [expr {$x + [$shape xMin]}]
        set bottom [expr {$y + [$shape yMin]}]
        set right [expr {$x + [$shape xMax]}]
        set top [expr {$y + [$shape yMax]}]
        foreach rect [dict get $supply_shapes $other,$layer] {
          lassign $rect other_left other_bottom other_right other_top
          if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
            lappend doomed $box
            break
          }
        }
        if {[lsearch -exact $doomed $box] >= 0} break
      }
    }
    foreach box [lsort -unique $doomed] {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "ECO: $removed supply vias taken out"

# Give each SRAM's last clock buffer more drive, since with sg13g2_buf_4 the clock pins of
# u_log1h came to 0.497 ns of slew at the typical corner, over that corner's pin limit of 0.476 ns
set swapped 0
set stronger [[ord::get_db] findMaster sg13g2_buf_8]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm A_CLK] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$driver getMaster] getName] eq "sg13g2_buf_4"} {
      $driver swapMaster $stronger
      incr swapped
    }
  }
}
puts "ECO: $swapped SRAM clock buffers swapped to sg13g2_buf_8"
set sram_clock_swap [expr {$swapped > 0}]

# Repair slew and capacitance on the extracted wires, then hold, then setup, where any of them misses.
# The setup misses that no sizing can reach (an SRAM's access time) are left to the report.
set repaired 0
if {$hold_worst < 0 || $setup_worst < 0 || $sram_clock_swap} {
  remove_fillers
  global_route -start_incremental
  repair_design -verbose
  if {$hold_worst < 0} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  }
  if {$setup_worst < 0} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
  }

  # Mend the hold misses that the repair leaves (RSZ-0064) with a delay cell at each failing pin,
  # a round at a time, since one cell may not be enough
  for {set round 1} {$round <= 3} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 500 -endpoint_path_count 1] {
      lappend pins [get_full_name [get_property $path endpoint]]
    }
    set pins [lsort -unique $pins]
    if {![llength $pins]} break
    puts "ECO: round $round, a delay cell at each of [llength $pins] pins that miss hold"
    foreach name $pins {
      set pin [get_pins $name]
      set net [get_nets -of_objects $pin]
      set stem [string map {/ _ . _ [ _ ] _ \\ _} $name]
      insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net $net -load_pins $pin \
        -buffer_name eco_hold_${round}_$stem -net_name eco_hold_net_${round}_$stem
    }
    estimate_parasitics -placement
  }
  detailed_placement

  # Drop the wires of every net whose cells were added, resized or moved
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
  puts "ECO: rerouting [llength $touched] nets"

  # The incremental route stops on the overflow under the grid's trunks (GRT-0232), as in
  # route_global.tcl; route globally again from the start when it does
  if {[catch {global_route -end_incremental -allow_congestion} message]} {
    puts "ECO: incremental global route stopped ($message), routing globally again"
    global_route -congestion_iterations 15 -allow_congestion
  }
  set repaired 1
}

# Route what changed, and let the router clear the markers of the last run on the way
if {$repaired || $router_markers} {
  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
  if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
}
global_connect

# Measure again on a fresh extraction, since the rerouted nets have left the sign-off parasitics
unset -nocomplain ::env(ECO_SPEF_DIR)
load_parasitics
report_slack after
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
