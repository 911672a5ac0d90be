# Electrical ECO on the last ECO round's database, judged on sign-off's parasitics of it
#
# repair_design in eco.tcl sees no wire parasitics on a routed database (EST-0027, wire load
# models), so a long net with few loads passes it. After run 12's second round two SRAM address
# inputs were over their 0.595 ns slew limit behind a buffer that also drove a load 570 um away,
# and five register outputs drove over 300 fF. Here each net is judged on the extracted wires:
# where a driver's load or a load's slew comes within ECO_ELECTRICAL_MARGIN of its limit, the loads
# far from the driver move behind a new sg13g2_buf_4, which leaves the driver only the near loads
# and the new buffer's input. The buffer stands at the driver, or among the far loads where one of
# them is an SRAM pin, or half way to them where no load is near.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_INPUT_SDC)
set_false_path -setup -from [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set slow_spef [lindex [glob -nocomplain $::env(ECO_SPEF_DIR)/slow*.spef] 0]
set fast_spef [lindex [glob -nocomplain $::env(ECO_SPEF_DIR)/fast*.spef] 0]
if {$slow_spef eq "" || $fast_spef eq ""} {
  error "no sign-off parasitics in $::env(ECO_SPEF_DIR)"
}
read_spef -corner slow $slow_spef
read_spef -corner fast $fast_spef

# Limits and figures of one net at one corner, from the timer's own check report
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

# Screen on the net's capacitance, then read the limits of the nets that pass the screen
set margin [expr {$::env(ECO_ELECTRICAL_MARGIN) / 100.0}]
set screen [expr {1e-12 * $::env(ECO_ELECTRICAL_SCREEN)}]
set far [expr {round($::env(ECO_ELECTRICAL_FAR) * $dbu)}]
set candidates 0
set flagged {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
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
      error "no slew or capacitance check read for [$net getName] at $corner"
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

# Remember every cell's master and place, to find what the stage touched
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set split 0
if {[llength $flagged]} {
  remove_fillers
  global_route -start_incremental
  foreach net $flagged {
    set near {}
    set distant {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x0 y0
        set driver $iterm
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
      puts "ECO electrical: [$net getName] has no load over $::env(ECO_ELECTRICAL_FAR) um from its driver, left as it is"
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
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $distant \
      -location [list [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]] \
      -buffer_name eco_split_$split -net_name eco_split_net_$split
    puts "ECO electrical: [$net getName], [llength $distant] far loads behind eco_split_$split, [llength $near] near loads left"
    incr split
  }
}
puts "ECO electrical: $split nets split"

if {$split} {
  detailed_placement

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
  puts "ECO electrical: rerouting [llength $touched] nets"
  if {[catch {global_route -end_incremental -allow_congestion} message]} {
    puts "ECO electrical: incremental global route stopped ($message), routing globally again"
    global_route -congestion_iterations 15 -allow_congestion
  }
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

# Write the database before any extraction, which drops the router's minimum-area patches
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
