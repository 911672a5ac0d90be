# Readback of a view SDC

set mode $::env(VIEWS_MODE)
set sdc $::env(VIEWS_SDC)
set failures 0
foreach name {VIEWS_LEFS VIEWS_LIBS VIEWS_NETLIST VIEWS_SPEF VIEWS_SDC} {
  foreach path $::env($name) {
    if {![file readable $path]} {
      error "Views check: $name file $path is missing"
    }
  }
}

# Read the block from the views and the kit alone
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design lathe_rcu
puts "Views check: $mode, [file tail $::env(VIEWS_NETLIST)] with [file tail $sdc] and [file tail $::env(VIEWS_SPEF)]"

# Count every warning or error of the SDC and the SPEF, such as a name that matches nothing
proc read_counted {label command} {
  upvar failures failures
  tee -quiet -variable log $command
  set lines 0
  foreach line [split [string trim $log] "\n"] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
      puts "FAIL $label: $line"
      incr failures
    }
    if {$line ne ""} {
      incr lines
    }
  }
  puts "Views check: [lindex $command 0] gave $lines lines of messages"
}
read_counted "$mode sdc" [list read_sdc $sdc]
read_counted "$mode spef" [list read_spef $::env(VIEWS_SPEF)]

# Count the drivers the SPEF left out. A driver with nothing to drive, such as a dummy clock load or
# an unused ing_data bit, has no wire and needs no parasitics.
proc load_count {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    return -1
  }
  if {$net eq ""} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] \
    + [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]}]
}
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set heading ""
set idle 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (.*)\.$} $line -> count heading]} {
    puts "Views check: $line"
    continue
  }
  if {$heading eq "unannotated drivers" && [regexp {^ (\S+)$} $line -> driver]} {
    if {[load_count $driver] == 0} {
      incr idle
      continue
    }
    puts "FAIL $mode spef: no parasitics on the net of $driver"
    incr failures
  } elseif {$heading eq "partially unannotated drivers" && [regexp {^ (\S+)$} $line -> driver]} {
    puts "FAIL $mode spef: the net of $driver is partly missing from the SPEF"
    incr failures
  }
}
puts "Views check: $idle unannotated drivers have no load"

# List every unconstrained endpoint, port without a delay, unclocked register, loop and clock problem.
# The resets have a bound from set_max_delay instead of a delay, and test_mode is held by case analysis.
set held_inputs {rst_core_n rst_ring_n test_mode}
tee -quiet -variable setup_log {check_setup -verbose}
set heading ""
set excused {}
foreach line [split $setup_log "\n"] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^Warning: There (?:is|are) \d+ (.*?)\.?$} $line -> heading]} {
    puts "Views check: $line"
    continue
  }
  if {[string match "input port*" $heading] && $line in $held_inputs} {
    lappend excused $line
    continue
  }
  puts "FAIL $mode check_setup: $heading: $line"
  incr failures
}
puts "Views check: [llength $excused] inputs held by a bound or a case value instead of a delay ([join $excused {, }])"

if {$failures} {
  puts "Views check: $mode FAILED with $failures problems"
  exit 1
}
puts "Views check: $mode passed"
