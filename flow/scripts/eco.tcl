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
# Nets over the antenna ratio that the previous round's three repairs left (run 13's second round
# went from 9 to 1 in them); this round repairs them after its route
set antennas_before [check_antennas]
puts "ECO: $antennas_before nets over the antenna ratio"

# Judge the long nets on the extracted wires. repair_design sees no wire parasitics on a routed
# database (EST-0027, wire load models), so a long net with few loads passes it: after run 12's
# second round two SRAM address inputs were over their 0.595 ns slew limit behind a buffer that also
# drove a load 570 um away, and five register outputs drove over 300 fF. Where a driver's load or a
# load's slew comes within ECO_ELECTRICAL_MARGIN of its limit, the loads far from the driver move
# behind a new sg13g2_buf_4 below, before the hold repair, which then sees the near loads on their
# short net.
proc net_checks {net corner} {
  sta::redirect_string_begin
  report_check_types -scenes $corner -max_slew -max_capacitance -verbose -net $net -digits 4
  set text [sta::redirect_string_end]
  set result [dict create]
  foreach {kind figure} {slew slew capacitance capacitance} {
    if {[regexp "max $kind\\s+(\[-0-9.e\]+)\\s+$figure\\s+(\[-0-9.e\]+)" $text -> limit value]} {
      dict set result $kind [list $limit $value]
    }
  }
  return $result
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {$::env(ECO_ELECTRICAL_MARGIN) / 100.0}]
set screen [expr {1e-12 * $::env(ECO_ELECTRICAL_SCREEN)}]
# The SRAM clock nets that cts_post.tcl hangs off the tree are clock nets that no tree repair
# judges, so they are read here too. In run 16 the buffer of u_log1l stood 640 um from the macro,
# and its clock pins reached 0.643 ns of slew against their limit of 0.595 ns.
proc drives_macro {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}
set candidates 0
set flagged {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]]} continue
  if {[$net getSigType] eq "CLOCK"} {
    if {![drives_macro $net]} continue
  } elseif {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      break
    }
  }
  if {$driver eq ""} continue
  set sta_net [get_nets -of_objects [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
  if {[$sta_net capacitance [sta::find_scene slow] max] < $screen} continue
  incr candidates
  foreach corner {slow fast} {
    set checks [net_checks $sta_net $corner]
    if {![dict size $checks]} {
      error "ECO: no slew or capacitance check read for [$net getName] at $corner"
    }
    set over 0
    dict for {kind pair} $checks {
      lassign $pair limit value
      if {$value > (1.0 - $margin) * $limit} {
        set over 1
        puts [format "ECO electrical: %s %s %s %.4g against %.4g" [$net getName] $corner $kind $value $limit]
      }
    }
    if {$over} {
      lappend flagged $net
      break
    }
  }
}
puts "ECO electrical: $candidates nets over [expr {1e12 * $screen}] pF read, [llength $flagged] within [expr {100 * $margin}]% of a limit"

# Remember every cell's master and place, to find what the repair touched
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Open a gap in a supply strap wherever a via pad of the other supply reaches into it. A VDD Metal5
# strap that overlaps a VSS Metal1 rail by 0.06 um met the TopVia1 pads of that rail's stacks and
# shorted the two supplies (run 10, at 228.88 499.20 um); 640 pads did so by up to 0.13 um. The
# straps are cut under the other supply's TopMetal1 lines, where they have no via of their own, so
# each piece keeps its own crossings. Taking the vias out instead left whole rails unconnected.
proc overlapping {a b} {
  lassign $a a_left a_bottom a_right a_top
  lassign $b b_left b_bottom b_right b_top
  return [expr {$a_left < $b_right && $b_left < $a_right && $a_bottom < $b_top && $b_bottom < $a_top}]
}
set gap_margin [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set straps [dict create]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend straps $name,[[$box getTechLayer] getName] $box
      }
    }
  }
}
set gaps [dict create]
foreach {name other} {VDD VSS VSS VDD} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        set layer [[$shape getTechLayer] getName]
        if {![dict exists $straps $other,$layer]} continue
        set pad [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
          [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        foreach strap [dict get $straps $other,$layer] {
          if {[overlapping $pad [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]]]} {
            if {[$strap getDX] > [$strap getDY]} {
              dict lappend gaps $strap [list [expr {[lindex $pad 0] - $gap_margin}] [expr {[lindex $pad 2] + $gap_margin}]]
            } else {
              dict lappend gaps $strap [list [expr {[lindex $pad 1] - $gap_margin}] [expr {[lindex $pad 3] + $gap_margin}]]
            }
          }
        }
      }
    }
  }
}
set cuts 0
dict for {strap spans} $gaps {
  set along [expr {[$strap getDX] > [$strap getDY]}]
  set swire [$strap getSWire]
  set layer [$strap getTechLayer]
  set type [$strap getWireShapeType]
  set left [$strap xMin]
  set bottom [$strap yMin]
  set right [$strap xMax]
  set top [$strap yMax]
  set from [expr {$along ? $left : $bottom}]
  set end [expr {$along ? $right : $top}]
  set pieces {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span gap_start gap_end
    if {$gap_start > $from} {
      lappend pieces [list $from $gap_start]
    }
    set from [expr {max($from, $gap_end)}]
    incr cuts
  }
  if {$from < $end} {
    lappend pieces [list $from $end]
  }
  odb::dbSBox_destroy $strap
  foreach piece $pieces {
    lassign $piece piece_start piece_end
    if {$along} {
      odb::dbSBox_create $swire $layer $piece_start $bottom $piece_end $top $type
    } else {
      odb::dbSBox_create $swire $layer $left $piece_start $right $piece_end $type
    }
  }
}
puts "ECO: [dict size $gaps] supply straps cut at $cuts via pads of the other supply"


# Repair slew and capacitance on the extracted wires, then hold, then setup, where any of them misses.
# The setup misses that no sizing can reach (an SRAM's access time) are left to the report.
set repaired 0
if {$hold_worst < 0 || $setup_worst < 0 || [llength $flagged]} {
  remove_fillers
  global_route -start_incremental

  # Split each flagged net: the loads over ECO_ELECTRICAL_FAR from the driver move behind a new
  # buffer, at the driver, among the far loads where one is an SRAM pin, or half way where no load is near
  set far [expr {round($::env(ECO_ELECTRICAL_FAR) * $dbu)}]
  set split 0
  foreach net $flagged {
    set near {}
    set distant {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x0 y0
      }
    }
    set sx 0
    set sy 0
    set macro_load 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {abs($x - $x0) + abs($y - $y0) > $far} {
        lappend distant $pin
        incr sx $x
        incr sy $y
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set macro_load 1
        }
      } else {
        lappend near $pin
      }
    }
    if {![llength $distant]} {
      puts "ECO electrical: [$net getName] has no load over $::env(ECO_ELECTRICAL_FAR) um from its driver, left to repair_design"
      continue
    }
    if {$macro_load} {
      # An SRAM pin's slew limit is a quarter of a cell's: drive it from close by
      set bx [expr {$sx / [llength $distant]}]
      set by [expr {$sy / [llength $distant]}]
    } elseif {[llength $near]} {
      set bx $x0
      set by $y0
    } else {
      set bx [expr {($x0 + $sx / [llength $distant]) / 2}]
      set by [expr {($y0 + $sy / [llength $distant]) / 2}]
    }
    # Split an SRAM clock with the cell of the SRAM clock buffers
    set split_cell [expr {[$net getSigType] eq "CLOCK" ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    insert_buffer -buffer_cell $split_cell -load_pins $distant \
      -location [list [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]] \
      -buffer_name eco_split_$split -net_name eco_split_net_$split
    puts "ECO electrical: [$net getName], [llength $distant] far loads behind eco_split_$split, [llength $near] near loads left"
    incr split
  }
  puts "ECO electrical: $split nets split"

  # Repair with a margin under Liberty's slew and capacitance limits, since the nets that the repair
  # touches are routed again and come back longer than their estimate. Run 12's routed database had
  # 44 pins over the slew limit and 24 over the capacitance limit at the slow corner.
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose

  # Give the buffers that repair_design adds the drive of sg13g2_buf_4. It splits fanout with
  # sg13g2_buf_1, whose new wires it cannot see yet: two such buffers of run 10 lost 1.2 and 1.5 ns
  # driving 0.26 pF once routed, on the arbiter and core reset paths.
  set strong_buffer [[ord::get_db] findMaster sg13g2_buf_4]
  set upsized 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
      $inst swapMaster $strong_buffer
      incr upsized
    }
  }
  puts "ECO: $upsized new buffers of repair_design upsized to sg13g2_buf_4"

  # Buffer the long nets that a single-drive cell drives on paths near the setup limit. In run 10 an
  # sg13g2_a221oi_1 drove 154 fF of routed wire at 3 ns of slew on the arbiter's entry multiplexer,
  # and repair_timing's own buffering failed there (RSZ-0075). Double-drive cells count from twice
  # the load: in runs 16 and 17 an sg13g2_nand2_2 on the egr_ready path drove 238 fF at 0.76 ns of
  # slew, the kit has no stronger nand2, and repair_timing's buffering failed there too.
  set weak_buffered 0
  set weak_upsized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads] || [llength [$net getBTerms]]} continue
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_.*_([12])$} $master_name -> drive] || [string match sg13g2_dlygate* $master_name]} continue
    set driver_name "[$inst getName]/[[$driver getMTerm] getName]"
    set sta_net [get_nets -of_objects [get_pins $driver_name]]
    if {[$sta_net capacitance [sta::find_scene slow] max] < 1e-12 * $::env(ECO_WEAK_DRIVER_CAP) * $drive} continue
    if {[get_property [get_pins $driver_name] slack_max] > $::env(ECO_WEAK_DRIVER_SLACK)} continue
    if {$master_name in {sg13g2_buf_1 sg13g2_buf_2}} {
      $inst swapMaster $strong_buffer
      incr weak_upsized
      continue
    }
    lassign [$driver getAvgXY] found x y
    set load_pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $load_pins \
      -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
      -buffer_name eco_drive_$weak_buffered -net_name eco_drive_net_$weak_buffered
    incr weak_buffered
  }
  puts "ECO: $weak_buffered long nets behind single- and double-drive cells buffered and $weak_upsized sg13g2_buf_1 and buf_2 upsized, to sg13g2_buf_4"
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
if {$repaired || $router_markers || $antennas_before} {
  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
}
global_connect

# Write the fill stage of this variant, which the final report and GDS read, before any extraction:
# extract_parasitics drops the router's minimum-area patches, and run 10's ECO lost 9,840 of them
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc

# Measure again on a fresh extraction, since the rerouted nets have left the sign-off parasitics
unset -nocomplain ::env(ECO_SPEF_DIR)
load_parasitics
report_slack after
foreach corner {slow fast} {
  puts "ECO after: $corner, pins over Liberty's limits:"
  report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators -max_count 20
}
