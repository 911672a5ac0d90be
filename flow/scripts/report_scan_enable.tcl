# scan_en timing in shift

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)
puts "Scan enable: $corner corner, [file tail $::env(REPORT_ODB)] with [file tail $::env(REPORT_SPEF)] and [file tail $::env(REPORT_SDC)]"

# Report the worst slack of the scan_en paths under the mode's own constraints
foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    error "Scan enable: no $kind path from scan_en"
  }
  set path [lindex $paths 0]
  puts [format "Scan enable: worst %s slack %.3f ns at %s" $kind [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
report_checks -from [get_ports scan_en] -path_delay max -format full_clock_expanded -fields {fanout cap slew}
report_checks -from [get_ports scan_en] -path_delay min -format full_clock_expanded

# Measure the insertion delay of each path as its arrival at the enable less its arrival at the port
foreach delay {max min} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 1e30]
  set insertions {}
  foreach path $paths {
    set points [get_property $path points]
    lappend insertions [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  }
  set insertions [lsort -real $insertions]
  set enables [lsort -unique [lmap path $paths {get_full_name [get_property $path endpoint]}]]
  if {![llength $insertions]} {
    error "Scan enable: no $delay path to time the insertion delay"
  }
  puts [format "Scan enable: %s insertion delay to %d enables, %.3f to %.3f ns" $delay [llength $enables] \
    [lindex $insertions 0] [lindex $insertions end]]
}
