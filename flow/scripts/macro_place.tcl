# Macro placement

source $::env(FLOW_SCRIPTS)/strips.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set channel $::env(STRIP_CHANNEL)
set corridor $::env(CORRIDOR_WIDTH)
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer Metal2]]
set track_pitch [expr {[lindex [$track_grid getGridPatternX 0] 2] / double($dbu)}]

# Share the width that the strips leave over between the two corridors
set strip_need 0.0
foreach strip $::macro_strips {
  set strip_need [expr {max($strip_need, [strip_width $block [lindex $strip 1]])}]
}
set spare [expr {$core_east - $core_west - $strip_need}]
set corridor_gap [expr {$corridor + $spare / 2}]
puts [format "Macros: strips need %.2f um, corridors %.2f um beside the stimulus macros" $strip_need $corridor_gap]

# Place the strips from the north edge down, each from the west edge with the corridor after its
# first macro. Strips 1 and 2 hold macros of equal widths, so their columns line up across the channel.
set top $core_north
set placed {}
foreach strip $::macro_strips index {1 2 3} {
  lassign $strip orientation wrappers
  set height [expr {[[[find_macro $block [lindex $wrappers 0]] getMaster] getHeight] / double($dbu)}]
  set y [expr {$core_south + floor(($top - $height - $core_south) / $row_height) * $row_height}]
  set x $core_west
  foreach wrapper $wrappers {
    set macro [find_macro $block $wrapper]
    set width [expr {[[$macro getMaster] getWidth] / double($dbu)}]
    set x [expr {ceil($x / $track_pitch) * $track_pitch}]
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation -exact
    $macro setPlacementStatus FIRM
    lappend placed $macro
    set x [expr {$x + $width + ($wrapper eq [lindex $wrappers 0] ? $corridor_gap : 2 * $halo_x)}]
  }
  set strip_south($index) $y
  set strip_north($index) [expr {$y + $height}]
  set top [expr {$y - ($index == 1 ? $channel : 2 * $halo_y)}]
}

# Place the seed store in the logic band at the west edge, one channel below strip 3
set seed [find_macro $block $::seed_wrapper]
set seed_height [expr {[[$seed getMaster] getHeight] / double($dbu)}]
set y [expr {$core_south + floor(($strip_south(3) - $channel - $seed_height - $core_south) / $row_height) * $row_height}]
place_macro -macro_name [$seed getName] -location [list $core_west $y] -orientation R0 -exact
$seed setPlacementStatus FIRM
lappend placed $seed

# Keep the corridors through strips 2 and 3 free for routes
proc macro_box {block wrapper} {
  set box [[find_macro $block $wrapper] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set stim_east [lindex [macro_box $block u_stim1] 2]
set next_west [lindex [macro_box $block [lindex [lindex $::macro_strips 1] 1 1]] 0]
create_blockage -region [list $stim_east $strip_south(3) $next_west $strip_north(2)] -soft
set strips_east 0.0
foreach strip [lrange $::macro_strips 1 2] {
  set strips_east [expr {max($strips_east, [lindex [macro_box $block [lindex $strip 1 end]] 2])}]
}
create_blockage -region [list $strips_east $strip_south(3) $core_east $strip_north(2)] -soft
puts [format "Macros: corridors %.2f um beside the stimulus macros and %.2f um at the east end" \
  [expr {$next_west - $stim_east}] [expr {$core_east - $strips_east}]]

# Check every macro: inside the core, on the manufacturing and track grids, clear of the others
set grid [[ord::get_db_tech] getManufacturingGrid]
set track [expr {round($track_pitch * $dbu)}]
foreach macro $placed {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$macro getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMin] % $track} {
    error "macro [$macro getName] is off the manufacturing or track grid"
  }
  foreach other $placed {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$macro getName] and [$other getName] overlap"
    }
  }
  puts [format "Macros: %-16s %s at %.2f %.2f" [$macro getName] [$macro getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
