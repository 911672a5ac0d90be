# Core size from the synthesized netlist

source $::env(FLOW_SCRIPTS)/strips.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cells as they will stand after scan insertion and before repair: every flop at the
# area of its scan twin, one tie cell per tied pin, and no synthesis buffers
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$::env(REMOVE_ABC_BUFFERS) && [string match sg13g2_buf_* $name]} continue
  if {[regexp {^sg13g2_(df\w+)$} $name -> flop]} {
    set twin [$db findMaster sg13g2_s$flop]
    if {$twin eq "NULL"} {
      error "no scan twin for $name"
    }
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    incr flops
  }
  if {[string match sg13g2_tie* $name]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      }
    }
    set area [expr {$area * max(1, $loads)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Solve for the die: width = aspect * height, core = die less the margins, core area = cells / utilization
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(DIE_ASPECT_RATIO)
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {-(2 * $margin_x + 2 * $aspect * $margin_y)}]
set c [expr {4 * $margin_x * $margin_y - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]

# Snap the core to whole rows and sites, then the die width back to the aspect ratio
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_width [expr {round(($aspect * $die_height - 2 * $margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]

# Keep the outline of RTL freeze, and report the utilization that this netlist gives in it
if {[info exists ::env(FROZEN_DIE)] && $::env(FROZEN_DIE) ne ""} {
  lassign $::env(FROZEN_DIE) die_width die_height
  set core_width [expr {$die_width - 2 * $margin_x}]
  set core_height [expr {$die_height - 2 * $margin_y}]
  puts [format "Floorplan: outline frozen at %.2f x %.2f um" $die_width $die_height]
}

# Check that the widest strip fits across the core
set strip_need 0.0
foreach strip $::macro_strips {
  set strip_need [expr {max($strip_need, [strip_width $block [lindex $strip 1]])}]
}
puts [format "Floorplan: cells %.0f um2 (%d flops as scan flops), macros %.0f um2" $cell_area $flops $macro_area]
puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "Floorplan: widest strip needs %.2f um of the core's %.2f um" $strip_need $core_width]
if {$strip_need > $core_width} {
  error "the macro strips need [format %.2f $strip_need] um but the core is [format %.2f $core_width] um wide"
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
