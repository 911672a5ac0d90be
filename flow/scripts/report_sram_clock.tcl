# SRAM clock lead on the final block

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)
puts "SRAM clock: $corner corner, [file tail $::env(REPORT_ODB)] with [file tail $::env(REPORT_SPEF)]"

# Mean arrival at the clk_core registers, the reference that the port budgets use too
set register_mean [mean_clock_arrival clk_core]
puts [format "SRAM clock: clk_core registers at %.3f ns mean" $register_mean]

# Arrival of the rising edge at a pin, midway between early and late
proc clock_arrival_ns {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk_core]} {
    error "SRAM clock: no clk_core arrival at [get_full_name $pin]"
  }
  return [expr {1e9 * [lindex [dict get $times clk_core] 1]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the registers that launch into and capture from each SRAM's data pins
proc register_clocks {pins direction} {
  set found [dict create]
  foreach pin $pins {
    if {$direction eq "in"} {
      set ends [get_fanin -to $pin -startpoints_only -flat]
    } else {
      set ends [get_fanout -from $pin -endpoints_only -flat]
    }
    foreach end $ends {
      set inst [$end instance]
      if {$inst eq "NULL"} continue
      set clock [sta::find_pin "[get_full_name $inst]/CLK"]
      if {$clock eq "NULL" || $clock eq ""} continue
      dict set found [get_full_name $clock] $clock
    }
  }
  return [dict values $found]
}

# Lead of each SRAM's clock on its own launch and capture registers and on the registers' mean
set block [ord::get_db_block]
set leads {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set clock_pins {}
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} continue
    set pin [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
    if {[string match *CLK [[$iterm getMTerm] getName]]} {
      lappend clock_pins $pin
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $pin
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $pin
    }
  }
  set sram [mean [lmap pin $clock_pins { clock_arrival_ns $pin }]]
  set launch [mean [lmap pin [register_clocks $inputs in] { clock_arrival_ns $pin }]]
  set capture [mean [lmap pin [register_clocks $outputs out] { clock_arrival_ns $pin }]]
  lappend leads [expr {$launch - $sram}] [expr {$capture - $sram}]
  puts [format "SRAM clock: %-16s clock %.3f ns, lead %.3f ns on its launch registers, %.3f ns on its capture registers, %.3f ns on the mean" \
    $name $sram [expr {$launch - $sram}] [expr {$capture - $sram}] [expr {$register_mean - $sram}]]
}

# Spread over every SRAM
if {![llength $leads]} {
  error "SRAM clock: no SRAM found"
}
puts [format "SRAM clock: %d SRAMs, lead %.3f to %.3f ns on their own registers" [expr {[llength $leads] / 2}] \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
