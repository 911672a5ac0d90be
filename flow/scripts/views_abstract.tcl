# Timing view and abstract of the final block

# The session loads one corner only, so that the view gets that corner's clock-to-output times
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
puts "Views: $corner timing from 6_final.odb, 6_final.spef and [file tail $::env(VIEW_SDC)]"

# Write the model without the source latency, which the chip's own tree supplies
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(VIEWS_DIR)/lathe_rcu_$corner.lib

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/lathe_rcu.lef
}
puts "Views: wrote lathe_rcu_$corner.lib"
