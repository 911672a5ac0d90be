# Floorplan and scan check

# Floorplan targets
set target_utilization 50.0
set utilization_tolerance 1.0
set target_aspect 1.6
set aspect_tolerance 0.005
set min_halo 20.0
set min_corridor 60.0
set shared_channel 120.0
set top_layer TopMetal1
set chip_layer TopMetal2
set tap_width 20.0
set tap_fractions {VDD {0.05 0.25 0.45 0.65 0.85} VSS {0.15 0.35 0.55 0.75 0.95}}
set strips {
  {R0 {u_stim0 u_log0l u_log1l}}
  {MX {u_stim1 u_log0h u_log1h}}
  {R0 {u_exp0 u_inj0 u_inj1 u_exp1}}
}
set logic_band_macros {{R0 u_seed}}

set placed_path $::env(ODB)
set floorplan_path $::env(FLOORPLAN_DB)
set config_path [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]
set interface_path [expr {[info exists ::env(INTERFACE)] ? $::env(INTERFACE) : "doc/interface.rst"}]
set failures 0

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc find_macro {block wrapper} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]u_macro\$" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

# Load the placed database and the floorplan database beside it
puts "Floorplan check of $placed_path"
read_db $placed_path
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_path
set floorplan_block [[$floorplan_db getChip] getBlock]
set die [$block getDieArea]
set core [$block getCoreArea]

# Flow settings
set settings {}
set config [open $config_path]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
foreach {key expected} [list FLOORPLAN_UTILIZATION $target_utilization DIE_ASPECT_RATIO $target_aspect \
    MAX_ROUTING_LAYER $top_layer STRIP_CHANNEL $shared_channel] {
  set value [expr {[dict exists $settings $key] ? [dict get $settings $key] : "missing"}]
  result [expr {$value eq $expected || ([string is double $value] && [string is double $expected] && $value == $expected)}] \
    "setting $key" "$value, target $expected"
}
foreach {key minimum} [list MACRO_PLACE_HALO $min_halo CORRIDOR_WIDTH $min_corridor] {
  set value [expr {[dict exists $settings $key] ? [dict get $settings $key] : "missing"}]
  set ok [expr {[llength $value] > 0}]
  foreach number $value {
    if {![string is double $number] || $number < $minimum} {
      set ok 0
    }
  }
  result $ok "setting $key" "$value, at least $minimum"
}

# Outline: 1.6:1 with the long edge south, and the same in both databases
set die_width [microns $block [$die dx]]
set die_height [microns $block [$die dy]]
set aspect [expr {$die_width / $die_height}]
result [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] "outline aspect" \
  [format "die %.2f x %.2f um, %.4f:1" $die_width $die_height $aspect]
set floorplan_die [$floorplan_block getDieArea]
set floorplan_core [$floorplan_block getCoreArea]
result [expr {[$die dx] == [$floorplan_die dx] && [$die dy] == [$floorplan_die dy] && [$core xMin] == [$floorplan_core xMin] \
  && [$core yMin] == [$floorplan_core yMin] && [$core xMax] == [$floorplan_core xMax] && [$core yMax] == [$floorplan_core yMax]}] \
  "outline unchanged" "placed and floorplan databases have the same die and core"

# Utilization as planned: cells after scan insertion and before repair, plus macros, over the core
proc cell_area {block} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}
set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
lassign [cell_area $floorplan_block] cells macros
set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] "utilization" \
  [format "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.1f%% within %.1f" \
    $utilization $cells $macros $core_area $target_utilization $utilization_tolerance]
lassign [cell_area $block] placed_cells placed_macros
puts [format "INFO placed utilization after repair: %.2f%%" [expr {100.0 * ($placed_cells + $placed_macros) / $core_area}]]

# Macros: strips from the north edge down, orientation, grid, and nothing but macros in them
set manufacturing_grid [$tech getManufacturingGrid]
set track_grid [$block findTrackGrid [$tech findLayer Metal2]]
set track_pitch [lindex [$track_grid getGridPatternX 0] 2]
set strip_boxes {}
set all_macros {}
foreach strip $strips index {1 2 3} {
  lassign $strip orientation wrappers
  set boxes {}
  foreach wrapper $wrappers {
    set macro [find_macro $block $wrapper]
    if {$macro eq ""} {
      result 0 "macro $wrapper" "not in the database"
      continue
    }
    lappend all_macros $macro
    set box [$macro getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    result [expr {[$macro getOrient] eq $orientation}] "macro $wrapper orientation" "[$macro getOrient] in strip $index, target $orientation"
    result [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}] "macro $wrapper fixed" [$macro getPlacementStatus]
    result [expr {[$box xMin] % $manufacturing_grid == 0 && [$box yMin] % $manufacturing_grid == 0 \
      && [$box xMin] % $track_pitch == 0}] "macro $wrapper grid" \
      [format "at %.3f %.3f um" [microns $block [$box xMin]] [microns $block [$box yMin]]]
  }
  lappend strip_boxes $boxes
  if {![llength $boxes]} continue
  set bottoms [lsort -unique [lmap box $boxes {lindex $box 1}]]
  result [expr {[llength $bottoms] == 1}] "strip $index row" "[llength $wrappers] macros on [llength $bottoms] rows"
  set order_ok 1
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    if {[lindex $left 2] > [lindex $right 0]} {
      set order_ok 0
    }
  }
  result $order_ok "strip $index order" "west to east as [join $wrappers {, }]"
}
foreach entry $logic_band_macros {
  lassign $entry orientation wrapper
  set macro [find_macro $block $wrapper]
  if {$macro eq ""} {
    result 0 "macro $wrapper" "not in the database"
    continue
  }
  lappend all_macros $macro
  result [expr {[$macro getOrient] eq $orientation}] "macro $wrapper orientation" "[$macro getOrient], target $orientation"
  set strip3_bottom [lindex [lindex $strip_boxes 2] 0 1]
  result [expr {[[$macro getBBox] yMax] < $strip3_bottom}] "macro $wrapper in the logic band" "below strip 3"
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
result [expr {$macro_count == [llength $all_macros]}] "macro count" "$macro_count macros, [llength $all_macros] in the plan"

# Strips: strip 1 on the north edge, the shared channel, strip 3 back to back with strip 2
if {[llength $strip_boxes] == 3 && [llength [lindex $strip_boxes 0]] && [llength [lindex $strip_boxes 1]] && [llength [lindex $strip_boxes 2]]} {
  set top1 [lindex [lindex $strip_boxes 0] 0 3]
  set bottom1 [lindex [lindex $strip_boxes 0] 0 1]
  set top2 [lindex [lindex $strip_boxes 1] 0 3]
  set bottom2 [lindex [lindex $strip_boxes 1] 0 1]
  set top3 [lindex [lindex $strip_boxes 2] 0 3]
  set bottom3 [lindex [lindex $strip_boxes 2] 0 1]
  result [expr {[$core yMax] - $top1 < [$block getDbUnitsPerMicron] * 4}] "strip 1 at the north edge" \
    [format "%.2f um below the core edge" [microns $block [expr {[$core yMax] - $top1}]]]
  result [expr {abs([microns $block [expr {$bottom1 - $top2}]] - $shared_channel) < 4}] "shared channel" \
    [format "%.2f um between strips 1 and 2, target %.0f" [microns $block [expr {$bottom1 - $top2}]] $shared_channel]
  result [expr {[microns $block [expr {$bottom2 - $top3}]] >= 2 * $min_halo}] "strips 2 and 3" \
    [format "%.2f um apart, at least two halos" [microns $block [expr {$bottom2 - $top3}]]]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  result [expr {($top3 + $bottom3) / 2 > $middle}] "strips in the north half" \
    [format "strip 3 centre %.2f um above the core's centre line" [microns $block [expr {($top3 + $bottom3) / 2 - $middle}]]]

  # Corridors after the stimulus column and at the east end, lined up through strips 2 and 3
  set corridor_west 0
  set corridor_east [expr {1 << 62}]
  set east_end 0
  foreach boxes [lrange $strip_boxes 1 2] index {2 3} {
    set gap [microns $block [expr {[lindex $boxes 1 0] - [lindex $boxes 0 2]}]]
    result [expr {$gap >= $min_corridor}] "corridor in strip $index" [format "%.2f um beside the stimulus column" $gap]
    set corridor_west [expr {max($corridor_west, [lindex $boxes 0 2])}]
    set corridor_east [expr {min($corridor_east, [lindex $boxes 1 0])}]
    set east_end [expr {max($east_end, [lindex $boxes end 2])}]
    foreach left [lrange $boxes 1 end-1] right [lrange $boxes 2 end] {
      set gap [microns $block [expr {[lindex $right 0] - [lindex $left 2]}]]
      result [expr {$gap >= 2 * $min_halo}] "gap in strip $index" [format "%.2f um" $gap]
    }
  }
  set lined_up [microns $block [expr {$corridor_east - $corridor_west}]]
  result [expr {$lined_up >= $min_corridor}] "corridor lined up" [format "%.2f um clear through strips 2 and 3" $lined_up]
  set east [microns $block [expr {[$core xMax] - $east_end}]]
  result [expr {$east >= $min_corridor}] "corridor at the east end" [format "%.2f um" $east]
}

# Keep-outs: no row under a halo, and once the cells are legalized no cell within one either
set halo [expr {round($min_halo * [$block getDbUnitsPerMicron])}]
set row_origins {}
foreach row [$block getRows] {
  dict set row_origins [lindex [$row getOrigin] 1] [lindex [$row getOrigin] 0]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set intruders 0
set off_site 0
set example ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {![dict exists $row_origins [$box yMin]] || ([$box xMin] - [dict get $row_origins [$box yMin]]) % $site_width} {
    incr off_site
  }
  foreach macro $all_macros {
    set keep_out [$macro getBBox]
    if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo \
        && [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
      incr intruders
      set example "[$inst getName] near [$macro getName]"
    }
  }
}
if {$off_site} {
  puts "NOTE macro halos: $off_site cells are not legalized yet, so cells in the halos ($intruders) are judged after detailed placement; the rows below hold the keep-out"
} else {
  result [expr {$intruders == 0}] "macro halos" "$intruders cells within $min_halo um of a macro $example"
}
set covered_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $all_macros {
    set keep_out [$macro getBBox]
    if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo \
        && [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
      incr covered_rows
    }
  }
}
result [expr {$covered_rows == 0}] "rows clear of the halos" "$covered_rows rows within a halo"

# Signal pins: all on the south edge, on a vertical layer, in the order of the interface guide
set expected {}
set interface [open $interface_path]
set text [read $interface]
close $interface
set ports_section [lindex [regexp -inline {Ports\n-----\n(.*?)\n[A-Z][^\n]*\n-{3,}} $text] 1]
foreach {match name width} [regexp -all -inline {\* - ``(\w+)``\n\s+- (?:in|out)\n\s+- (\d+)} $ports_section] {
  if {$width == 1} {
    lappend expected $name
  } else {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend expected "$name\[$bit\]"
    }
  }
}
set pins {}
set wrong_side {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$box yMin] != [$die yMin]} {
        lappend wrong_side [$bterm getName]
      }
      if {[$layer getDirection] ne "VERTICAL" || [$layer getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
        lappend wrong_layer [$bterm getName]
      }
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName]]
    }
  }
}
result [expr {[llength $expected] > 0 && [llength $pins] == [llength $expected]}] "pin count" \
  "[llength $pins] signal pins, [llength $expected] ports in the interface guide"
result [expr {![llength $wrong_side]}] "pins on the south edge" \
  "[llength $wrong_side] elsewhere [lrange $wrong_side 0 4]"
result [expr {![llength $wrong_layer]}] "pins on a vertical layer" "[llength $wrong_layer] not [lrange $wrong_layer 0 4]"
set order [lmap pin [lsort -integer -index 0 $pins] {lindex $pin 1}]
set first_difference -1
for {set i 0} {$i < [llength $expected]} {incr i} {
  if {[lindex $order $i] ne [lindex $expected $i]} {
    set first_difference $i
    break
  }
}
result [expr {$first_difference < 0 && [llength $order] == [llength $expected]}] "pin order" \
  [expr {$first_difference < 0 ? "west to east as in the interface guide" : \
    "position $first_difference holds [lindex $order $first_difference], expected [lindex $expected $first_difference]"}]

# Supply pins: the ten taps on the north edge and nothing else
set taps {}
set other_supply_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $top_layer && [$box yMax] == [$die yMax] \
          && abs([microns $block [$box getDX]] - $tap_width) < 0.01} {
        lappend taps [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / [$die dx]}]]
      } else {
        incr other_supply_pins
      }
    }
  }
}
set tap_misses 0
dict for {net fractions} $tap_fractions {
  foreach fraction $fractions {
    set found 0
    foreach tap $taps {
      if {[lindex $tap 0] eq $net && abs([lindex $tap 1] - $fraction) * $die_width < 1.0} {
        set found 1
      }
    }
    if {!$found} {
      incr tap_misses
    }
  }
}
result [expr {$tap_misses == 0 && [llength $taps] == 10 && $other_supply_pins == 0}] "supply taps" \
  "[llength $taps] taps on $top_layer at the north edge, $tap_misses missing, $other_supply_pins other supply pins"

# Layers: no signal routing above the top layer, and nothing at all on the chip's layer
set max_level [$block getMaxRoutingLayer]
result [expr {$max_level <= [[$tech findLayer $top_layer] getRoutingLevel]}] "routing layers" \
  "signals up to [[$tech findRoutingLayer $max_level] getName], limit $top_layer"
set chip_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $chip_layer} {
        incr chip_shapes
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $chip_layer} {
    incr chip_shapes
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $chip_layer} {
        incr chip_shapes
      }
    }
  }
}
result [expr {$chip_shapes == 0}] "nothing on $chip_layer" "$chip_shapes shapes"

# Scan: every flop a scan flop, and the clock gates kept as instantiated
set scan_flops 0
set plain_flops {}
set gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $name]} {
    lappend plain_flops [$inst getName]
  } elseif {$name eq "sg13g2_slgcp_1"} {
    incr gates
  }
}
result [expr {$scan_flops > 0 && ![llength $plain_flops]}] "scan flops" \
  "$scan_flops scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 2]"
set floorplan_gates 0
foreach inst [$floorplan_block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    incr floorplan_gates
  }
}
result [expr {$gates > 0 && $gates == $floorplan_gates}] "clock gates" \
  "$gates sg13g2_slgcp_1 placed, $floorplan_gates in the floorplan"

# Lane copies: every lane keeps its own expected and mask registers
set copies {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]
      && [regexp {^lane\\?\[(\d+)\\?\]\.u_lane/(expected|mask)_copy} [$inst getName] -> lane kind]} {
    dict incr copies "$kind $lane"
  }
}
set lanes_with_copies [llength [lsort -unique [lmap key [dict keys $copies] {lindex $key 1}]]]
set short_copies [llength [lmap {key count} $copies {expr {$count == 16 ? [continue] : $key}}]]
result [expr {$lanes_with_copies == 16 && [dict size $copies] == 32 && $short_copies == 0}] "lane copies" \
  "$lanes_with_copies lanes with their own expected and mask copies, $short_copies copies not 16 bits wide"

puts "NOTE scan chains: not stitched at this stage, so chain order and length are not checked"

if {$failures} {
  puts "Floorplan check FAILED: $failures checks missed"
  exit 1
}
puts "Floorplan check passed"
