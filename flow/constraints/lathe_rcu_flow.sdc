# Lathe-RCU constraints for the implementation flow

# Start from the functional constraints
source $::env(CONSTRAINTS_DIR)/lathe_rcu_func.sdc

# Free the test inputs so that placement and repair also see the scan and reset-bypass paths
unset_case_analysis [get_ports {test_mode scan_en}]

# Bound test_mode, which is static in every mode, to one core period
set_max_delay 8.333 -ignore_clock_latency -from [get_ports test_mode]
# test_mode changes only while the clocks are stopped, so it has no hold relation to them
set_false_path -hold -from [get_ports test_mode]
