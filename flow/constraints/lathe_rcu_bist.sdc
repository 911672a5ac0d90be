# Lathe-RCU constraints, memory BIST mode

# clk_core
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_ring
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.25 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# Crossings between clk_core and clk_ring
# Bound the ring-to-core handshake to one core period, so that the bits of a held register arrive together
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Bound the core-to-ring status copy to one core period for the same reason
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# The clocks are asynchronous, so a hold check across them has no meaning
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# No hold check from core to ring either, as the clocks are asynchronous
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Memory BIST keeps the reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in memory BIST
set_case_analysis 0 [get_ports scan_en]
# The macros' BIST enable comes from a register in rcu_mbist and is left free. Their Liberty
# views time the BIST pins against the BIST clocks whatever the enable, so a constant would hide
# only the core's own paths around the enable, which must meet timing in this mode as well.

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]

# Ring
set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update}]
set_input_delay {*}$ring_clock -max 22.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 22.0 [get_ports ring_out]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_out]

# Ingress
set ingress_inputs [get_ports {ing_valid ing_data[*]}]
set_input_delay {*}$core_clock -max 4.2 $ingress_inputs
set_input_delay {*}$core_clock -min 0.0 $ingress_inputs
set_output_delay {*}$core_clock -max 4.2 [get_ports ing_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports ing_ready]

# Stimulus
set stimulus_outputs [get_ports {stim_valid stim_data[*]}]
set_output_delay {*}$core_clock -max 3.3 $stimulus_outputs
set_output_delay {*}$core_clock -min 0.0 $stimulus_outputs

# Responses
set_input_delay {*}$core_clock -max 3.3 [get_ports {resp_data[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {resp_data[*]}]

# Flags
set flag_outputs [get_ports {flag_valid flag_fail[*]}]
set_output_delay {*}$core_clock -max 3.3 $flag_outputs
set_output_delay {*}$core_clock -min 0.0 $flag_outputs

# Egress
set egress_outputs [get_ports {egr_valid egr_data[*]}]
set_input_delay {*}$core_clock -max 4.2 [get_ports egr_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports egr_ready]
set_output_delay {*}$core_clock -max 4.2 $egress_outputs
set_output_delay {*}$core_clock -min 0.0 $egress_outputs

# Test
# Chains 0 to 14 hold clk_core flops and chain 15 holds the clk_ring flops (one clock domain a chain)
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 3.3 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 3.3 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_clock -max 3.3 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_clock -max 3.3 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[15]}]

# Resets
# Bound the core reset, which asserts asynchronously, to one core period
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_core_n]
# The core reset is asynchronous to clk_core and has no hold relation to it
set_false_path -hold -from [get_ports rst_core_n]
# Bound the ring reset, which asserts asynchronously, to one core period
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_ring_n]
# The ring reset is asynchronous to clk_ring and has no hold relation to it
set_false_path -hold -from [get_ports rst_ring_n]
