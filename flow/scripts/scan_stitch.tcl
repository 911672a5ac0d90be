# Scan chain stitching

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCAN_INPUT_ODB)
read_sdc $::env(SCAN_INPUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set band_height [expr {round($::env(SCAN_BAND_HEIGHT) * $dbu)}]
set port_buffer [$db findMaster $::env(SCAN_PORT_BUFFER)]

proc net_of {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Trace each clock from its port through buffers, inverters and clock gates to the flops
set domain [dict create]
foreach clock {clk_core clk_ring} {
  set pending [list [[$block findBTerm $clock] getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $seen $net] >= 0} continue
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "CLK"} {
        if {[dict exists $domain $inst] && [dict get $domain $inst] ne $clock} {
          error "[$inst getName] is clocked by both clocks"
        }
        dict set domain $inst $clock
      } elseif {[string match sg13g2_*gcp* $master] && $pin eq "CLK"} {
        lappend pending [net_of $inst GCLK]
      } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
}

# Every flop must be a scan flop on one of the two clocks; the clock gates are left as they are
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match sg13g2_*gcp* [$master getName]]} continue
  if {![string match sg13g2_sdf* [$master getName]]} {
    error "[$inst getName] ([$master getName]) is not a scan flop"
  }
  if {![dict exists $domain $inst]} {
    error "[$inst getName] is reached by neither clock"
  }
  lappend flops $inst
}

# Order each domain's flops along horizontal bands, west to east and back again
proc band_order {flops band_height} {
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set band [expr {$y / $band_height}]
    lappend keyed [list [expr {$band * 100000000 + ($band % 2 ? 50000000 - $x : $x)}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

# Put the second stage of every synchronizer right behind its first stage, so that the first stage
# feeds only the next flop and never ends a chain
proc follow_synchronizers {ordered} {
  foreach inst $ordered {
    if {![string match *sync*stage1* [$inst getName]]} continue
    set next ""
    foreach iterm [[net_of $inst Q] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      error "synchronizer stage [$inst getName] drives no second stage"
    }
    set ordered [lreplace $ordered [lsearch -exact $ordered $next] [lsearch -exact $ordered $next]]
    set ordered [linsert $ordered [expr {[lsearch -exact $ordered $inst] + 1}] $next]
  }
  return $ordered
}

set by_clock [dict create clk_core {} clk_ring {}]
foreach inst $flops {
  dict lappend by_clock [dict get $domain $inst] $inst
}
set core_flops [follow_synchronizers [band_order [dict get $by_clock clk_core] $band_height]]
set ring_flops [follow_synchronizers [band_order [dict get $by_clock clk_ring] $band_height]]
puts "Scan: [llength $core_flops] clk_core flops, [llength $ring_flops] clk_ring flops"

# Give the ring domain as many chains as its share of the flops needs, at least one
set longest [expr {int(ceil([llength $flops] / double($chain_count)))}]
set ring_chains [expr {max(1, int(ceil([llength $ring_flops] / double($longest))))}]
set core_chains [expr {$chain_count - $ring_chains}]

# Cut a domain's order into chains of equal length, moving a cut that would end a chain on a first stage
proc cut_chains {ordered count} {
  set chains {}
  set start 0
  for {set index 1} {$index <= $count} {incr index} {
    set end [expr {int(round($index * [llength $ordered] / double($count))) - 1}]
    while {$end < [llength $ordered] - 1 && [string match *sync*stage1* [[lindex $ordered $end] getName]]} {
      incr end
    }
    lappend chains [lrange $ordered $start $end]
    set start [expr {$end + 1}]
  }
  return $chains
}
set chains [concat [cut_chains $core_flops $core_chains] [cut_chains $ring_flops $ring_chains]]

# Find the scan enable net behind its port buffer, if it has one
set enable_net [[$block findBTerm scan_en] getNet]
foreach iterm [$enable_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[regexp {^sg13g2_buf_} [$master getName]]} {
    set enable_net [net_of [$iterm getInst] X]
  }
}

# Place a port buffer at the pin, at the core's edge
proc port_buffer {block master name bterm} {
  set buffer [odb::dbInst_create $block $master $name]
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$core yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch each chain: scan_in through a port buffer into the first flop, each Q into the next SCD,
# and the last Q through a port buffer onto scan_out in place of the RTL's tie cell
set removed_ties 0
set index 0
foreach chain $chains {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set buffer [port_buffer $block $port_buffer scan_in_buffer_$index $in_port]
  [$buffer findITerm A] connect [$in_port getNet]
  set previous [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm X] connect $previous

  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $enable_net
    set previous [net_of $inst Q]
  }

  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan_out\[$index\] is driven by [$tie getName], not by a tie cell"
    }
    $iterm disconnect
    set loads 0
    foreach other [$tie getITerms] {
      if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
        incr loads
      }
    }
    if {!$loads} {
      odb::dbInst_destroy $tie
      incr removed_ties
    }
  }
  set buffer [port_buffer $block $port_buffer scan_out_buffer_$index $out_port]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net

  lassign [center [lindex $chain 0]] first_x first_y
  lassign [center [lindex $chain end]] last_x last_y
  puts [format "Scan: chain %2d  %-8s %4d flops  from %7.1f %7.1f to %7.1f %7.1f  ends on %s" $index \
    [dict get $domain [lindex $chain 0]] [llength $chain] [expr {$first_x / double($dbu)}] [expr {$first_y / double($dbu)}] \
    [expr {$last_x / double($dbu)}] [expr {$last_y / double($dbu)}] [[lindex $chain end] getName]]
  incr index
}
puts "Scan: removed $removed_ties tie cells from scan_out"

# Every scan flop must now have its SCD and SCE connected
foreach inst $flops {
  foreach pin {SCD SCE} {
    if {[net_of $inst $pin] eq "NULL"} {
      error "[$inst getName]/$pin is left open"
    }
  }
}

# Build the scan enable tree by hand: repair_design alone strings weak buffers across 11,000 loads,
# which then misses the flow's timing by several ns. Take the enable's own buffers out, then group its
# pins by eight along the bands, level by level, with stronger buffers and wider bands further up.
set enable_pins {}
set old_buffers {}
set pending [list $enable_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm X] getNet]
      lappend old_buffers $inst
    } else {
      lappend enable_pins $iterm
    }
  }
}
foreach inst $old_buffers {
  set output [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
foreach iterm $enable_pins {
  $iterm connect $enable_net
}
puts "Scan: [llength $enable_pins] scan enable pins"

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each clock domain gets a tree of its own under the port buffer, with at most four loads at its top.
# The ring domain's few hundred pins then sit fewer levels down, which their crossing bound from the
# core clock needs.
proc enable_tree {block db loads prefix band_height enable_net top} {
  set level 1
  set height $band_height
  while {[llength $loads] > $top} {
    set master [$db findMaster [lindex {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} [expr {min($level, 4) - 1}]]]
    set keyed {}
    foreach iterm $loads {
      lassign [iterm_center $iterm] x y
      set band [expr {$y / $height}]
      lappend keyed [list [expr {$band * 100000000 + ($band % 2 ? 50000000 - $x : $x)}] $iterm]
    }
    set ordered [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set drivers {}
    for {set start 0} {$start < [llength $ordered]} {incr start 8} {
      set group [lrange $ordered $start [expr {$start + 7}]]
      set name "${prefix}_${level}_[expr {$start / 8}]"
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set net [odb::dbNet_create $block $name]
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
        lassign [iterm_center $iterm] x y
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm X] connect $net
      [$buffer findITerm A] connect $enable_net
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend drivers [$buffer findITerm A]
    }
    puts "Scan: $prefix level $level, [llength $drivers] [$master getName] for [llength $loads] loads"
    set loads $drivers
    incr level
    set height [expr {$height * 3}]
  }
}

set ring_pins {}
set core_pins {}
foreach iterm $enable_pins {
  set inst [$iterm getInst]
  if {[dict exists $domain $inst] && [dict get $domain $inst] eq "clk_ring" || [string match u_ring.* [$inst getName]]} {
    lappend ring_pins $iterm
  } else {
    lappend core_pins $iterm
  }
}
enable_tree $block $db $core_pins scan_enable_core $band_height $enable_net 4
enable_tree $block $db $ring_pins scan_enable_ring $band_height $enable_net 4

# The port's own input buffer drives the top of the tree
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster sg13g2_buf_16]
  }
}

# Buffer the chain ends and anything else left over, then legalize
global_connect
estimate_parasitics -placement
repair_design -verbose
detailed_placement
check_placement -verbose
source $::env(FLOW_SCRIPTS)/supply_connect.tcl

write_db $::env(SCAN_OUTPUT_ODB)
write_sdc $::env(SCAN_OUTPUT_SDC)
write_verilog -remove_cells [find_physical_only_masters] $::env(SCAN_OUTPUT_NETLIST)
puts "Scan: wrote $::env(SCAN_OUTPUT_ODB)"
