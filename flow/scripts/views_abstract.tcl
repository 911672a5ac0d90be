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
# Read sign-off's extraction of this corner, which the block's own timing uses too
set spef [lindex [glob -nocomplain $::env(VIEW_SPEF_DIR)/${corner}_*.spef] 0]
if {$spef eq ""} {
  error "Views: no $corner SPEF in $::env(VIEW_SPEF_DIR); run make signoff first"
}
read_spef $spef
puts "Views: $corner timing from 6_final.odb, [file tail $spef] and [file tail $::env(VIEW_SDC)]"

# Write the model without the source latency, which the chip's own tree supplies
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(VIEWS_DIR)/lathe_rcu_$corner.lib

# Write the abstract and the netlist once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/lathe_rcu.lef

  # Keep the antenna diodes in the netlist. The stock 6_final.v leaves them out with the fill and tap
  # cells, and the SPEF then names 298 diode pins that the netlist lacks (run 12, antenna stage).
  set removed {}
  foreach name [find_physical_only_masters] {
    if {[[[ord::get_db] findMaster $name] getType] ne "CORE_ANTENNACELL"} {
      lappend removed $name
    }
  }
  write_verilog -remove_cells $removed $::env(VIEWS_DIR)/lathe_rcu.v
  puts "Views: wrote lathe_rcu.v without [llength $removed] physical-only masters"
}
puts "Views: wrote lathe_rcu_$corner.lib"
