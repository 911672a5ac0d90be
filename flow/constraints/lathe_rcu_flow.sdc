# Lathe-RCU constraints for the implementation flow

# Start from the functional constraints
source $::env(CONSTRAINTS_DIR)/lathe_rcu_func.sdc

# Free the test inputs so that placement and repair also see the scan and reset-bypass paths
unset_case_analysis [get_ports {test_mode scan_en}]

# Bound test_mode, which is static in every mode, to one core period
set_max_delay 8.333 -ignore_clock_latency -from [get_ports test_mode]
# test_mode changes only while the clocks are stopped, so it has no hold relation to them
set_false_path -hold -from [get_ports test_mode]

# Give scan_en the 12 ns that shift leaves it after its 8 ns budget at the 20 ns period. At the core
# period the same required time is an input delay of 8.0 - 20.0 + 8.333 = -3.667 ns, so the repairs
# size its tree against the shift budget and not the functional one of 3.3 ns.
set_input_delay {*}$core_clock -max -3.667 [get_ports scan_en]
