# Lathe-RCU constraints, scan shift mode

# clk_core
create_clock -name clk_core -period 20.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_ring
create_clock -name clk_ring -period 20.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.25 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# Crossings between clk_core and clk_ring
# Bound the ring-to-core crossings to one shift period. Every chain stays in one clock domain, so they are idle in shift.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Bound the core-to-ring crossings to one shift period for the same reason
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# The tester may run the two clocks out of phase, so no hold check applies across them
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# No hold check from core to ring either, for the same reason
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Test mode bypasses the reset synchronizers so that the tester drives every reset directly
set_case_analysis 1 [get_ports test_mode]
# scan_en stays free, so that its tree to the scan and clock-gate test enables is timed against its
# port budget, together with the capture paths of the same 20 ns period

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets from the mean clock arrival, 8 ns at the 20 ns shift period
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]

# Ring
set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update}]
set_input_delay {*}$ring_clock -max 8.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 8.0 [get_ports ring_out]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_out]

# Ingress
set ingress_inputs [get_ports {ing_valid ing_data[*]}]
set_input_delay {*}$core_clock -max 8.0 $ingress_inputs
set_input_delay {*}$core_clock -min 0.0 $ingress_inputs
set_output_delay {*}$core_clock -max 8.0 [get_ports ing_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports ing_ready]

# Stimulus
set stimulus_outputs [get_ports {stim_valid stim_data[*]}]
set_output_delay {*}$core_clock -max 8.0 $stimulus_outputs
set_output_delay {*}$core_clock -min 0.0 $stimulus_outputs

# Responses
set_input_delay {*}$core_clock -max 8.0 [get_ports {resp_data[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {resp_data[*]}]

# Flags
set flag_outputs [get_ports {flag_valid flag_fail[*]}]
set_output_delay {*}$core_clock -max 8.0 $flag_outputs
set_output_delay {*}$core_clock -min 0.0 $flag_outputs

# Egress
set egress_outputs [get_ports {egr_valid egr_data[*]}]
set_input_delay {*}$core_clock -max 8.0 [get_ports egr_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports egr_ready]
set_output_delay {*}$core_clock -max 8.0 $egress_outputs
set_output_delay {*}$core_clock -min 0.0 $egress_outputs

# Test
# Chains 0 to 14 hold clk_core flops and chain 15 holds the clk_ring flops (one clock domain a chain)
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 8.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 8.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
# scan_en also reaches the clk_ring flops of chain 15, so it is timed against the ring clock as well,
# which keeps a hold check on those paths that the false path between the clocks would drop
set_input_delay {*}$ring_clock -max 8.0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_clock -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_clock -max 8.0 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_clock -max 8.0 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[15]}]

# Resets
# Bound the core reset to one shift period, since in test mode it reaches every core flop directly
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_core_n]
# The tester holds the core reset steady through shift, so it has no hold relation to clk_core
set_false_path -hold -from [get_ports rst_core_n]
# Bound the ring reset to one shift period, since in test mode it reaches every ring flop directly
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_ring_n]
# The tester holds the ring reset steady through shift, so it has no hold relation to clk_ring
set_false_path -hold -from [get_ports rst_ring_n]
