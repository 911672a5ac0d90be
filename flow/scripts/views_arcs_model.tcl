# Port arcs of a Liberty view

set corner $::env(VIEWS_CORNER)
read_liberty $::env(VIEWS_LIB)

# Wrap the model in a top level whose ports join its pins one to one
set cell [get_lib_cells */lathe_rcu]
if {[llength $cell] != 1} {
  error "Views arcs: no lathe_rcu cell in [file tail $::env(VIEWS_LIB)]"
}
set buses [dict create]
set directions [dict create]
foreach port [get_lib_pins -of_objects $cell] {
  set name [get_name $port]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  } elseif {[regexp {^\w+$} $name]} {
    set bus $name
    dict set buses $bus {}
  } else {
    continue
  }
  dict set directions $bus [expr {[get_property $port direction] eq "output" ? "output" : "input"}]
}
set declarations {}
set connections {}
dict for {bus bits} $buses {
  set width [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:0\] " : ""}]
  lappend declarations "  [dict get $directions $bus] $width$bus;"
  lappend connections "    .$bus\($bus\)"
}
set file [open $::env(VIEWS_WRAPPER) w]
puts $file "module model_top ([join [dict keys $buses] {, }]);"
puts $file [join $declarations "\n"]
puts $file "  lathe_rcu u_block (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file
read_verilog $::env(VIEWS_WRAPPER)
link_design model_top
puts "Views arcs: model $corner from [file tail $::env(VIEWS_LIB)], [dict size $buses] ports"

# Time every arc from the clock at the model's pin, with the functional periods and load. The clocks
# must be propagated: with ideal clocks the timer drops the model's own clock tree delay from its arcs.
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk_core -group clk_ring
set_load 0.020 [all_outputs]
foreach clock {clk_core clk_ring} {
  set_input_delay 0 -clock $clock -add_delay [all_inputs -no_clocks]
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# Read the value of each pin the block measured: setup is the period less the slack with the data
# at the pin on the clock edge, hold is minus the slack, and clock to output is the arrival.
proc worst_end {kind pin} {
  set side [expr {$kind in {setup output_max} ? "max" : "min"}]
  if {[string match output* $kind]} {
    set ends [find_timing_paths -to [get_ports $pin] -path_delay $side -group_path_count 1]
  } else {
    set ends [find_timing_paths -from [get_ports $pin] -path_delay $side -group_path_count 1]
  }
  if {![llength $ends]} {
    return ""
  }
  return [lindex $ends 0]
}

set file [open $::env(VIEWS_PINS)]
set requests [lmap line [split [string trim [read $file]] "\n"] { split $line "\t" }]
close $file
set output [open $::env(VIEWS_OUT) w]
set count 0
foreach request $requests {
  lassign $request arc kind pin clock
  set end [worst_end $kind $pin]
  if {$end eq ""} {
    set value none
  } else {
    set slack [get_property $end slack]
    set period [get_property [get_clocks $clock] period]
    switch $kind {
      setup { set value [expr {$period - $slack}] }
      hold { set value [expr {-$slack}] }
      default {
        set value nan
        foreach point [get_property $end points] {
          if {[get_full_name [get_property $point pin]] eq $pin} {
            set value [get_property $point arrival]
          }
        }
      }
    }
  }
  puts $output [join [list $arc $kind $pin $clock $corner $value] "\t"]
  incr count
}
close $output
puts "Views arcs: model $corner, $count pins written to [file tail $::env(VIEWS_OUT)]"
