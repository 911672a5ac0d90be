# Supply connections

# Connect the supply pins of every cell added since the grid, then stop on any that is left off VDD and VSS
global_connect
set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  error "[llength $loose] supply pins are not on VDD or VSS: [lrange $loose 0 9]"
}
puts "Supply: every supply pin is on VDD or VSS"
