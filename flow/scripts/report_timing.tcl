# Placed timing of one mode

package require json
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
set mode $::env(TIMING_MODE)
set out $::env(TIMING_DIR)
file mkdir $out
read_sdc $::env(CONSTRAINTS_DIR)/lathe_rcu_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# Summary at each corner
set summary [open $out/summary.txt w]
foreach corner {slow fast} {
  set line [format "%-5s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns" $corner \
    [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] max]}] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]}] \
    [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]]
  puts $line
  puts $summary $line
}
close $summary

# Worst endpoints and the worst paths in full
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format end > $out/endpoints.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 3 > $out/worst_paths.txt

# SRAM read paths, from each macro's read port to its capture register
set capture {}
foreach pin [all_registers -data_pins] {
  if {![string match u_mbist* [get_full_name $pin]]} {
    lappend capture $pin
  }
}
close [open $out/sram_reads.txt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  report_checks -path_delay max -through [get_pins [$inst getName]/B_DOUT*] -to $capture \
    -fields {fanout cap slew} -digits 3 >> $out/sram_reads.txt
}

# Memory BIST reads into rcu_mbist
close [open $out/sram_bist_reads.txt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  report_checks -path_delay max -through [get_pins -quiet "[$inst getName]/A_DOUT* [$inst getName]/B_DOUT*"] \
    -to [get_pins -quiet u_mbist*/D] -digits 3 -format end >> $out/sram_bist_reads.txt
}

# Break the worst paths into logic levels, cell and wire delay, repair buffers, fanout and distance
proc nanoseconds {seconds} {
  return [expr {$seconds * 1e9}]
}
tee -quiet -variable text {report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -format json}
set table [open $out/path_breakdown.txt w]
puts $table [format "%-8s %6s %6s %6s %6s %6s %6s %8s  %s" slack levels cells wires buffers fanout dist_um span_um "start -> end"]
foreach path [dict get [json::json2dict $text] checks] {
  set points [dict get $path source_path]
  set levels 0
  set cell_delay [nanoseconds [dict get [lindex $points 0] arrival]]
  set wire_delay 0.0
  set buffer_delay 0.0
  set max_fanout 0
  set span 0.0
  set previous ""
  foreach point $points {
    set arrival [dict get $point arrival]
    if {$previous ne ""} {
      set delay [nanoseconds [expr {$arrival - [dict get $previous arrival]}]]
      set step [expr {1e6 * (abs([dict get $point x] - [dict get $previous x]) + abs([dict get $point y] - [dict get $previous y]))}]
      if {[dict get $point instance] eq [dict get $previous instance]} {
        set cell_delay [expr {$cell_delay + $delay}]
        incr levels
        if {[string match sg13g2_buf_* [dict get $point cell]]} {
          set buffer_delay [expr {$buffer_delay + $delay}]
        }
        set net [$block findNet [dict get $point net]]
        if {$net ne "NULL"} {
          set max_fanout [expr {max($max_fanout, [llength [$net getITerms]] + [llength [$net getBTerms]] - 1)}]
        }
      } else {
        set wire_delay [expr {$wire_delay + $delay}]
        set span [expr {$span + $step}]
      }
    }
    set previous $point
  }
  set first [lindex $points 0]
  set last [lindex $points end]
  set distance [expr {1e6 * (abs([dict get $last x] - [dict get $first x]) + abs([dict get $last y] - [dict get $first y]))}]
  puts $table [format "%-8.3f %6d %6.2f %6.2f %6.2f %6d %6.0f %8.0f  %s -> %s" [nanoseconds [dict get $path slack]] \
    $levels $cell_delay $wire_delay $buffer_delay $max_fanout $distance $span \
    [dict get $path startpoint] [dict get $path endpoint]]
}
close $table
puts "Timing: reports in $out"
