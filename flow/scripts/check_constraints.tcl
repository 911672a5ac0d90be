# Constraint check of one mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set mode $::env(CHECK_MODE)
set failures 0

# Read the mode's SDC. Any warning means a name that matches nothing or a constraint that was dropped.
puts "Constraints: reading lathe_rcu_$mode.sdc"
tee -quiet -variable sdc_log [list read_sdc $::env(CONSTRAINTS_DIR)/lathe_rcu_$mode.sdc]
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    puts "FAIL $mode sdc: $line"
    incr failures
  }
}

# Report every port without a delay, unconstrained endpoint, unclocked register, loop and clock problem.
# The asynchronous inputs have a bound instead of a delay, and scan pins that nothing drives yet are
# counted apart, since the chains are stitched after placement.
set asynchronous_inputs {rst_core_n rst_ring_n test_mode}
puts "Constraints: check_setup in $mode"
tee -quiet -variable setup_log {check_setup -verbose}
set block [ord::get_db_block]
set undriven 0
foreach line [split $setup_log "\n"] {
  set name [string trim $line]
  if {$name eq ""} continue
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
  if {$iterm ne "NULL" && [string match {S[CD][DE]} [[$iterm getMTerm] getName]]} {
    set net [$iterm getNet]
    set driven 0
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driven 1
        }
      }
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          set driven 1
        }
      }
    }
    if {!$driven} {
      incr undriven
      continue
    }
  }
  if {[regexp {^Warning: There are \d+ } $name] || $name in $asynchronous_inputs} continue
  puts "FAIL $mode check_setup: $name"
  incr failures
}
puts "Constraints: $undriven scan pins in $mode have no driver until the chains are stitched"

if {$failures} {
  puts "Constraints: $mode FAILED with $failures problems"
  exit 1
}
puts "Constraints: $mode passed"
