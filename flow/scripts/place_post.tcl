# Supply check after detailed placement

source $::env(FLOW_SCRIPTS)/supply_connect.tcl

# Stop on any cell that the rails do not reach
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
