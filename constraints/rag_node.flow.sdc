# rag_node: every mode at once, for the layout flow and the timing views

# Clocks
create_clock -name clk_core -period 8.5106 [get_ports clk_core]
create_clock -name shift_clk -period 40 [get_ports shift_clk]

# Both clocks reach the tree through u_shift_mux, and only one of them runs
# in any mode. scan_mode and scan_en stay free, so the flow repairs the
# chains for hold as well as the functional paths.
set_clock_groups -physically_exclusive -group clk_core -group shift_clk

source [file join [file dirname [info script]] common.sdc]
set core [at_mean_arrival clk_core]
set shift [at_mean_arrival shift_clk]

# Node link
set link_inputs [get_ports {node_data* node_valid node_sof}]
set_input_delay {*}$core -max 4.2 $link_inputs
set_input_delay {*}$core -min 0.0 $link_inputs

# Inputs registered in the top
set registered_inputs [get_ports {cfg_* rd_time* rd_sync mbist_start}]
set_input_delay {*}$core -max 4.25 $registered_inputs
set_input_delay {*}$core -min 0.0 $registered_inputs

# Release enable
set_input_delay {*}$core -max 4.75 [get_ports rd_en]
set_input_delay {*}$core -min 0.0 [get_ports rd_en]

# Registered outputs
set registered_outputs [get_ports {hold smp_* st_* mbist_done mbist_fail*}]
set_output_delay {*}$core -max 4.25 $registered_outputs
set_output_delay {*}$core -min 0.0 $registered_outputs

# Scan ports
set_input_delay {*}$shift -max 10.0 [get_ports scan_in*]
set_input_delay {*}$shift -min 0.0 [get_ports scan_in*]
set_output_delay {*}$shift -max 10.0 [get_ports scan_out*]
set_output_delay {*}$shift -min 0.0 [get_ports scan_out*]
set test_inputs [get_ports {scan_mode scan_en}]
set_input_delay {*}$shift -max 4.0 $test_inputs
set_input_delay {*}$shift -min 0.0 $test_inputs

# Core reset
# rst_core_n is asynchronous. It reaches the reset synchronizer and, through
# the scan bypass, every register, so both are bounded in place of an input
# delay.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# In capture mode rst_core_n must reach enable_requested and the self-test
# request registers, on the ungated clk_core, within the 8.5 ns bound of the
# test-mode crossings. Flat, that bound starts at the top group's mean clock
# arrival (3.3 ns) plus the tester's 2.0 ns, and the top takes up to 1.5 ns to
# the farthest partition pin, which leaves 1.5 ns from the pin with the
# recovery time. Placement and repair get 1.2 ns of it here, so the reset
# tree does not put these flops at its end.
set_max_delay 1.2 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_pins {enable_requested*/RESET_B test_requested*/RESET_B test_active*/RESET_B}]
