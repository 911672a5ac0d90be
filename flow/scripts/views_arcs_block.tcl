# Port arcs of the block on its own netlist

set corner $::env(VIEWS_CORNER)
foreach name {VIEWS_LEFS VIEWS_LIBS VIEWS_NETLIST VIEWS_SPEF VIEWS_SDC} {
  foreach path $::env($name) {
    if {![file readable $path]} {
      error "Views arcs: $name file $path is missing"
    }
  }
}

# Read the block at one corner
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design lathe_rcu
read_sdc $::env(VIEWS_SDC)

# Read the SPEF after the SDC, so that the output loads are timed with it
tee -quiet -variable spef_log [list read_spef $::env(VIEWS_SPEF)]
set spef_warnings [regexp -all -line {WARNING} $spef_log]
if {$spef_warnings} {
  puts [join [lrange [split [string trim $spef_log] "\n"] 0 4] "\n"]
  error "Views arcs: [file tail $::env(VIEWS_SPEF)] does not match the netlist ($spef_warnings warnings)"
}
puts "Views arcs: block $corner, [file tail $::env(VIEWS_NETLIST)] with [file tail $::env(VIEWS_SPEF)] and [file tail $::env(VIEWS_SDC)]"

# Arcs to compare: name, kind, clock and ports
set arcs {
  {resp_data setup clk_core {resp_data[*]}}
  {resp_data hold clk_core {resp_data[*]}}
  {ing_data setup clk_core {ing_data[*]}}
  {egr_ready setup clk_core egr_ready}
  {ing_ready output_max clk_core ing_ready}
  {ing_ready output_min clk_core ing_ready}
  {flag_valid output_max clk_core flag_valid}
  {flag_valid output_min clk_core flag_valid}
  {egr_valid output_max clk_core egr_valid}
  {egr_valid output_min clk_core egr_valid}
  {stim_valid output_max clk_core stim_valid}
  {ring_out output_max clk_ring ring_out}
}

# Measure one pin against the arrival at the clock port, which holds the driving cell's delay.
# A pin without a path, such as an unused ing_data bit, gives "none".
# Setup and hold are the latest and earliest data arrival at the port that meet the check, less the
# clock port's arrival, and clock to output is the output's arrival less the clock port's arrival.
proc measure {kind pin clock} {
  set side [expr {$kind in {setup output_max} ? "max" : "min"}]
  set direction [expr {[string match output* $kind] ? "-to" : "-from"}]
  tee -quiet -variable report [list report_checks $direction [get_ports $pin] -path_delay $side \
    -format full_clock_expanded -digits 4]
  if {[string trim $report] eq "No paths found."} {
    return {none none}
  }
  set section data
  set clock_port ""
  set launch_port ""
  set data_port ""
  set uncertainty 0.0
  set slack ""
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+) \((in|out)\)$} $line -> delay time name]} {
      if {$name eq $clock && $section eq "data"} {
        set launch_port $time
      } elseif {$name eq $clock} {
        set clock_port $time
      } elseif {$name eq $pin} {
        set data_port $time
      }
    } elseif {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock uncertainty$} $line -> delay]} {
      set uncertainty [expr {abs($delay)}]
    } elseif {[regexp {data arrival time$} $line]} {
      set section required
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
      break
    }
  }
  switch $kind {
    setup { set needed [list $clock_port $data_port $slack] }
    hold { set needed [list $clock_port $data_port $slack] }
    default { set needed [list $launch_port $data_port] }
  }
  if {"" in $needed} {
    puts $report
    error "Views arcs: unread $kind report at $pin"
  }
  switch $kind {
    setup { set value [expr {$clock_port - $data_port - $slack}] }
    hold { set value [expr {$data_port - $slack - $clock_port}] }
    default { set value [expr {$data_port - $launch_port}] }
  }
  return [list $value $uncertainty]
}

set output [open $::env(VIEWS_OUT) w]
set count 0
set unused 0
foreach arc $arcs {
  lassign $arc name kind clock ports
  foreach port [get_ports $ports] {
    set pin [get_full_name $port]
    lassign [measure $kind $pin $clock] value uncertainty
    puts $output [join [list $name $kind $pin $clock $corner $value $uncertainty] "\t"]
    incr count
    if {$value eq "none"} {
      incr unused
    }
  }
  puts "Views arcs: block $corner, $name $kind measured"
}
close $output
puts "Views arcs: block $corner, $count pins written to [file tail $::env(VIEWS_OUT)], $unused without a path"
