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

# Keep scan_en out of the setup repair. Every sign-off mode holds it by case analysis; the flow's
# constraints leave it free to size its tree and to time the shift paths.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -global_routing
set ::env(SLEW_MARGIN) $::env(REPAIR_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(REPAIR_CAP_MARGIN)
repair_design_helper
estimate_parasitics -global_routing
set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)
repair_timing_helper
detailed_placement
global_route -congestion_iterations 15 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt

# Repair antennas with a margin on the ratio, since later repairs and ECOs lengthen some nets again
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
