# SRAM clock taps and repair after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/wire_rc.tcl
estimate_parasitics -placement

# Arrival of the rising clock at a pin, at the slow corner, midway between early and late. The search
# is brought up to date first, since the path iterator reads only what it has found.
proc slow_arrival {pin_name} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin_name] vertices] 0] rise 1]
  return [expr {1e9 * [dict get $times clk_core slow]}]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split clock nets over the kit's fanout limit of 8. The tree builder leaves 16 loads on the root
# buffer of some gated trees, so each such buffer gets clones, side by side, that share its loads.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 8 || $driver eq ""} continue
  set inst [$driver getInst]
  if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
    error "clock net [$net getName] has [llength $loads] loads behind [$inst getName]"
  }
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set keyed [lmap iterm $loads {list [lindex [iterm_center $iterm] 0] $iterm}]
  set loads [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set group 1} {$group < $groups} {incr group} {
    set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split$group]
    set clone_net [odb::dbNet_create $block [$net getName]_split$group]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm X] connect $clone_net
    foreach iterm [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation {*}[$inst getLocation]
    $clone setPlacementStatus PLACED
  }
  incr split
}
puts "Clock tree: split $split clock nets over the fanout limit"

# Collect the ungated part of the clk_core tree: nets reached from the port through buffers alone
set tree_nets {}
set pending [list [[$block findBTerm clk_core] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[regexp {^sg13g2_(buf|clkbuf)_} [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
      lappend pending [$output getNet]
    }
  }
}

# Target arrival at the SRAM clock pins
set register_mean [mean_clock_arrival clk_core slow]
set target [expr {$register_mean - $::env(SRAM_CLOCK_LEAD)}]
puts [format "Clock tree: clk_core registers at %.3f ns mean (slow), SRAM clock pins aimed at %.3f ns" $register_mean $target]

# Tap candidates: tree nets with room for one more load, each with its driver's arrival and place
set candidates {}
foreach net $tree_nets {
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$driver eq "" || $loads >= 7} continue
  lappend candidates [list $net [slow_arrival [iterm_name $driver]] {*}[iterm_center $driver]]
}
puts "Clock tree: [llength $candidates] tap candidates on [llength $tree_nets] clk_core tree nets"

# Group the SRAM clock pins that the tree was built without by instance
set by_macro [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] eq "NULL"} {
      dict lappend by_macro $inst $iterm
    }
  }
}

# Hang each SRAM on its own buffer, fed from the tap whose arrival plus an estimate of the buffer and
# wire delay comes nearest the target. Measure, correct the estimate by the error and try again while
# the lead is off by more than the tolerance.
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set tolerance 0.05
set wire_ns_per_um 0.0002
dict for {macro iterms} $by_macro {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [iterm_center $iterm] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]

  set name [string map {. _ / _} [$macro getName]]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$name]
  set clock_net [odb::dbNet_create $block sram_clock_$name]
  $clock_net setSigType CLOCK
  [$buffer findITerm X] connect $clock_net
  foreach iterm $iterms {
    $iterm connect $clock_net
  }

  set estimate 0.15
  set best ""
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate net arrival tap_x tap_y
      set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
      set predicted [expr {$arrival + $estimate + $wire_ns_per_um * $distance}]
      lappend ranked [list [expr {abs($predicted - $target) + 0.0005 * $distance}] $predicted {*}$candidate]
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] score predicted net arrival tap_x tap_y

    # Put the buffer a quarter of the way from the tap to the pins, then measure the pins
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    $buffer setLocation [expr {$tap_x + ($x - $tap_x) / 4}] [expr {$tap_y + ($y - $tap_y) / 4}]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set actual [slow_arrival [iterm_name [lindex $iterms 0]]]
    set error [expr {$actual - $target}]
    if {$best eq "" || abs($error) < abs([lindex $best 0])} {
      set best [list $error $net $actual]
    }
    if {abs($error) <= $tolerance} break
    set estimate [expr {$estimate + ($actual - $predicted)}]
  }

  # Keep the best tap if the last attempt was worse
  lassign $best error net actual
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net

  # Where even the best tap is early, add buffers in series at the pins, one at a time while that
  # brings the pins nearer the target. Slower cells would do it in one step but give the SRAM clock
  # pins a slew above the clock limit.
  set stage 0
  while {$error < -$tolerance && $stage < 3} {
    incr stage
    set delay [odb::dbInst_create $block $buffer_master sram_clock_buffer_${name}_$stage]
    set delay_net [odb::dbNet_create $block sram_clock_${name}_$stage]
    $delay_net setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $delay_net
    }
    [$delay findITerm A] connect $clock_net
    [$delay findITerm X] connect $delay_net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    estimate_parasitics -placement
    set trial [slow_arrival [iterm_name [lindex $iterms 0]]]
    if {abs($trial - $target) >= abs($error)} {
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $clock_net
      }
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
      estimate_parasitics -placement
      incr stage -1
      break
    }
    set error [expr {$trial - $target}]
    set actual $trial
    set clock_net $delay_net
  }

  set candidates [lsearch -all -inline -not -index 0 $candidates $net]
  puts [format "Clock tree: %-16s tapped on %-28s %d buffers, SRAM clock at %.3f ns, lead %.3f ns" \
    [$macro getName] [$net getName] [expr {$stage + 1}] $actual [expr {$register_mean - $actual}]]
}

# Give each clock sink far from its driver a buffer of its own beside it. The tree builder hangs
# some registers and clock gates of sparse gated trees on upper tree nets, and at 500 to 900 um from
# the driver their clock pins reached 0.2 to 0.34 ns of slew at the typical corner (run 10).
set far_sink [expr {300 * $dbu}]
set sink_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  lassign [iterm_center $driver] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(buf|clkbuf|inv)_} [$master getName]]} continue
    lassign [iterm_center $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_sink} continue
    set name [iterm_name $iterm]
    set stem [string map {/ _ . _ [ _ ] _ \\ _ \$ _} $name]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_sink_buffer_$stem -net_name clock_sink_$stem
    [$iterm getNet] setSigType CLOCK
    incr sink_buffers
  }
}
puts "Clock tree: $sink_buffers clock sinks over 300 um from their driver given a buffer"

# Legalize the new buffers, then constrain with the built tree
detailed_placement
estimate_parasitics -placement
read_sdc $::env(BACKEND_SDC)
set_propagated_clock [all_clocks]

# Report the tree before repair
proc report_tree {stage} {
  foreach clock {clk_core clk_ring} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner {slow fast} {
      set times {}
      dict for {pin corners} $pins {
        lappend times [dict get $corners $corner]
      }
      set times [lsort -real $times]
      puts [format "Clock tree %s: %-8s %-4s %5d registers, latency %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
        $stage $clock $corner [llength $times] [expr {1e9 * [lindex $times 0]}] [expr {1e9 * [lindex $times end]}] \
        [expr {1e9 * [dict get $means $corner]}] [expr {1e9 * ([lindex $times end] - [lindex $times 0])}]]
    }
  }
  foreach corner {slow fast} {
    puts [format "Clock tree %s: %-4s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns" $stage $corner \
      [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] max]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]}] \
      [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]]
  }
}
report_tree "before repair"

# Repair setup and hold at both corners, then legalize
set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tree "after repair"
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
