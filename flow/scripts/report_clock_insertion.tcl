# Clock insertion delay of the final block

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
read_db $::env(REPORT_ODB)

# Read the parasitics ahead of the SDC, which measures the tree for its port budgets as it is read
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
puts "Clock insertion: $corner corner, [file tail $::env(REPORT_ODB)] with [file tail $::env(REPORT_SPEF)]\
and [file tail $::env(REPORT_SDC)]"

# Arrival of the rising edge at a pin in ns, midway between early and late
proc arrival_ns {pin clock} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock]} {
    error "Clock insertion: no $clock arrival at [get_full_name $pin]"
  }
  return [expr {1e9 * [lindex [dict get $times $clock] 1]}]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Collect the SRAM clock pins, which are sinks of the tree but no registers
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![string match *CLK [[$iterm getMTerm] getName]]} continue
    lappend sram_pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
}

set table [open [file join $::env(REPORT_DIR) clock_insertion_$corner.tsv] w]
puts $table "clock\tsink\tarrival_ns"

foreach clock {clk_core clk_ring} {
  # Measure every register, with the registers and mean of the port constraints
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $pins]} {
    error "Clock insertion: $clock reaches no register"
  }
  set arrivals {}
  dict for {pin corners} $pins {
    set time [expr {1e9 * [lindex $corners 1]}]
    lappend arrivals $time
    puts $table [format "%s\t%s\t%.4f" $clock [get_full_name $pin] $time]
  }
  set arrivals [lsort -real $arrivals]
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  puts [format "Clock insertion: %-8s %5d registers  min %.3f  mean %.3f  max %.3f ns, spread %.3f ns" \
    $clock [llength $arrivals] $low [expr {1e9 * [lindex $means 1]}] $high [expr {$high - $low}]]

  # Report the stage from the SDC's input driver through the pin's wire to the first buffers
  set pin_net [[$block findBTerm $clock] getNet]
  set first_loads [lmap iterm [$pin_net getITerms] { arrival_ns [sta::find_pin [iterm_name $iterm]] $clock }]
  puts [format "Clock insertion: %-8s input driver and pin wire %.3f to %.3f ns, %d loads" $clock \
    [tcl::mathfunc::min {*}$first_loads] [tcl::mathfunc::max {*}$first_loads] [llength $first_loads]]
  report_net -digits 3 $clock

  # Report the SRAM clock pins of this clock beside the registers
  set sram_arrivals {}
  foreach pin $sram_pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock]} continue
    set time [expr {1e9 * [lindex [dict get $times $clock] 1]}]
    lappend sram_arrivals $time
    puts $table [format "%s\t%s\t%.4f" $clock [get_full_name $pin] $time]
  }
  if {[llength $sram_arrivals]} {
    puts [format "Clock insertion: %-8s %5d SRAM clock pins  min %.3f  mean %.3f  max %.3f ns" $clock \
      [llength $sram_arrivals] [tcl::mathfunc::min {*}$sram_arrivals] [mean $sram_arrivals] \
      [tcl::mathfunc::max {*}$sram_arrivals]]
  }
}

close $table
puts "Clock insertion: wrote clock_insertion_$corner.tsv"
