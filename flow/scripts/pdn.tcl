# Power grid

# Connect supplies, with the SRAMs' periphery and array supplies both on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid] / double($dbu)}]

# Standard-cell rails
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# TopMetal1 trunks under the taps, from the north edge across the whole core. Each trunk is two
# 20 um stripes 3 um apart, the first centred on its tap, because TopMetal1 wider than 30 um needs
# a slit (Slt.c.TM1). pdn_post.tcl joins each pair with bridges.
set trunk_width 20.0
set trunk_gap 3.0
set taps {}
foreach fraction {0.05 0.25 0.45 0.65 0.85} {
  lappend taps [list [expr {round($fraction * $die_width / $grid) * $grid}] VDD]
}
foreach fraction {0.15 0.35 0.55 0.75 0.95} {
  lappend taps [list [expr {round($fraction * $die_width / $grid) * $grid}] VSS]
}
set taps [lsort -real -index 0 $taps]
foreach tap $taps {
  lassign $tap center net
  foreach west [list [expr {$center - $trunk_width / 2}] [expr {$center + $trunk_width / 2 + $trunk_gap}]] {
    add_pdn_stripe -grid core -layer TopMetal1 -width $trunk_width -nets $net -number_of_straps 1 \
      -pitch $core_width -offset [expr {$west - $core_west}] -extend_to_boundary
  }
}

# Regular TopMetal1 straps at a third and two thirds of each gap between trunks, each taking the
# net of the farther trunk, so that the nets alternate across the core
set strap_width 14.0
foreach left [lrange $taps 0 end-1] right [lrange $taps 1 end] {
  lassign $left left_center left_net
  lassign $right right_center right_net
  foreach third {1 2} net [list $right_net $left_net] {
    set center [expr {round(($left_center + $third * ($right_center - $left_center) / 3.0) / $grid) * $grid}]
    add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -nets $net -number_of_straps 1 \
      -pitch $core_width -offset [expr {$center - $strap_width / 2 - $core_west}]
  }
}

# At most four cut columns a stack: a stack as wide as its trunk or strap left no vertical track on
# Metal2 and Metal4 beneath it and caused the Metal3 shorts of routed run 9. One rail segment's
# current, tens of microamperes, stays far inside the limits of four columns of cuts.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# Metal5 straps across the whole core. They form a grid of their own, because in the rails' grid
# pdngen's channel repair stops with PDN-0179. The pitch of eight rows (30.24 um) keeps every strap
# midway between two rails: at a pitch of 30 um a strap drifted over the rails, where the rails'
# TopVia1 pads shorted it to the other supply and merged with its own vias' cuts (run 10). The
# pitch still puts a VDD strap over the 47 um of every SRAM's VDD! pin, which reaches only that far
# from the macro's pin edge.
set strap_pitch 30.24
set strap_width 2.0
set strap_spacing 13.12

# Shift the straps by whole rows to keep them clear of the SRAMs' pin edges. With a strap 0.36 um
# from the pin edge of u_log0h and u_log1h, the router of run 11 kept 42 Metal4 and Metal5 shorts
# to the supplies at those pins.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set pin_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pin_rows {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    lappend pin_rows [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
  }
  set middle [expr {[tcl::mathop::+ {*}$pin_rows] / [llength $pin_rows]}]
  set edge [expr {abs($middle - [$box yMin]) < abs($middle - [$box yMax]) ? [$box yMin] : [$box yMax]}]
  lappend pin_edges [expr {$edge / double($dbu)}]
}
set strap_offset ""
set best_clearance -1
foreach rows {0 1 2 3} {
  set offset [expr {5.67 + $rows * $row_height}]
  set clearance 1e9
  foreach edge $pin_edges {
    set step [expr {$strap_width + $strap_spacing}]
    set south [expr {$core_south + $offset - $strap_width / 2}]
    set index [expr {floor(($edge - $south) / $step)}]
    foreach strap_south [list [expr {$south + $index * $step}] [expr {$south + ($index + 1) * $step}]] {
      set gap [expr {max($strap_south - $edge, $edge - $strap_south - $strap_width)}]
      set clearance [expr {min($clearance, $gap)}]
    }
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set strap_offset $offset
  }
}
puts [format "Grid: Metal5 straps at offset %.2f um, %.2f um from the nearest of %d SRAM pin edges" \
  $strap_offset $best_clearance [llength $pin_edges]]

define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width $strap_width -pitch $strap_pitch -spacing $strap_spacing \
  -offset $strap_offset -starts_with POWER
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# Join each SRAM's Metal4 supply pins to the Metal5 straps that cross it
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $srams [$master getName]] < 0} {
    lappend srams [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells $srams -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
