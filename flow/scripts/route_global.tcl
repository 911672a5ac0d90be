# Global routing

# This step stands in for the flow's own global route, whose incremental routes stop on any overflow
# left at the end (GRT-0116, GRT-0232). Under the TopMetal1 trunks the grid's via stacks leave no
# vertical track on Metal2 and Metal4, and a few cells there keep an overflow that detailed routing
# reaches sideways on Metal3.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set block [ord::get_db_block]

# Route signals on Metal2 to TopMetal1 only, since TopMetal2 belongs to the chip
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Keep more room on the lower layers, where the pin access and the short nets crowd the detailed router
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15

# Take the tree builder's double-spacing rule off the clock nets. With it, the router answered the
# overflow by dropping the rule one net at a time, each after a full round of congestion iterations.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "Global route: non-default rule taken off $ruled nets"

# Give each SRAM's last clock buffer more drive, since with sg13g2_buf_4 the clock pins of
# u_log1h came to 0.497 ns of slew at the typical corner, over that corner's pin limit of 0.476 ns
# (run 12, where an ECO round made this swap)
set stronger [[ord::get_db] findMaster sg13g2_buf_8]
set swapped 0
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
puts "Global route: $swapped SRAM clock buffers swapped to sg13g2_buf_8"

# Put one diode on the net of each listed SRAM input pin, in front of the pin and beyond the macro
# halo. OpenROAD's check_antennas leaves out the metal that the SRAM's LEF gives inside each pin, so
# the router's own antenna repair passes these nets while the gates behind the pins are over the
# ratio (run 12). The list comes from the kit's antenna deck in its stricter form (make antenna-probe).
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set halo [expr {round(22.0 * $dbu)}]
set file [open $::env(ANTENNA_SRAM_PINS)]
set diodes 0
set protected {}
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "Global route: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "Global route: no net at $inst_name/$pin_name"
  }
  set net [$iterm getNet]
  if {[lsearch -exact $protected $net] >= 0} continue
  lappend protected $net
  set pin_box [$iterm getBBox]
  set macro_box [$inst getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
    set y [expr {[$macro_box yMin] - $halo - round(3.78 * $dbu)}]
  } else {
    set y [expr {[$macro_box yMax] + $halo}]
  }
  set diode [odb::dbInst_create $block $diode_master sram_antenna_$diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
close $file
puts "Global route: $diodes diodes at SRAM input pins from [file tail $::env(ANTENNA_SRAM_PINS)]"
global_connect
detailed_placement

pin_access
global_route -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

# Save the congestion picture while the global routes are in the session
if {[ord::openroad_gui_compiled]} {
  source $::env(FLOW_SCRIPTS)/views_pictures.tcl
  gui::show "save_congestion_picture $::env(REPORTS_DIR)/congestion.png 1200" false
}

# Repair slew, capacitance and fanout, then timing, on the global routes, and route again from the
# start. The incremental routes stop on the overflow under the trunks even with -allow_congestion
# (GRT-0232).
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_SCRIPTS)/wire_rc.tcl
set ::env(SLEW_MARGIN) $::env(REPAIR_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(REPAIR_CAP_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(REPAIR_HOLD_MARGIN)

# Repair twice, each time on new global routes. In run 12 a single repair ended before the second
# route and its antenna diodes, which left 0.13 ns of hold miss at slow and 0.24 ns at fast and pins
# over the slew and capacitance limits, all mended only after detailed routing.
foreach pass {1 2} {
  estimate_parasitics -global_routing
  repair_design_helper
  estimate_parasitics -global_routing
  repair_timing_helper

  # Put a delay cell at each pin that still misses hold and has over 1 ns of setup slack. Names are
  # read first, since an insertion frees the timing paths.
  set names {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 500 -endpoint_path_count 1] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  set delayed 0
  foreach name [lsort -unique $names] {
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin slack_max] < 1.0} continue
    set stem [string map {/ _ . _ [ _ ] _ \\ _ $ _} $name]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
      -buffer_name grt_hold_${pass}_$stem -net_name grt_hold_net_${pass}_$stem
    incr delayed
  }
  puts "Global route: pass $pass, $delayed delay cells at pins that the hold repair left"
  detailed_placement
  global_route -congestion_iterations 15 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired_$pass.rpt

  # Report the pass on its new routes
  estimate_parasitics -global_routing
  foreach corner {slow fast} {
    puts [format "Global route: pass %d, %-4s setup WNS %.3f ns, hold WNS %.3f ns" $pass $corner \
      [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] max]}] \
      [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]]
  }
}

# Repair antennas once, after the last repair, with a margin on the ratio, since later repairs and
# ECOs lengthen some nets again. A repair_design after this step stopped on the jumpers that it
# inserts (EST-0104, inconsistent parasitics state).
repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN) -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Report timing on the global routes
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "Global route: %-4s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns" $corner \
    [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] max]}] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]}] \
    [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]]
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
