# rag_node: scan capture

# Group clock
create_clock -name shift_clk -period 40 [get_ports shift_clk]

# Core clock
# The reset synchronizer and the enable register stay on the raw core clock
# in the test modes and are not scanned. We keep clk_core as a clock of its
# own so that they stay timed.
create_clock -name clk_core -period 8.5106 [get_ports clk_core]

# Mode
# Capture: every tree takes shift_clk, and scan_en and the reset bypass are
# timed from their pins.
set_case_analysis 1 [get_ports scan_mode]

# Scan muxes
# The timer does not cut a mux input on its select alone, so we disable the
# functional clock and synchronized reset inputs of the scan muxes while
# scan_mode is high.
set scan_muxes [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2 && (full_name =~ *u_mux || full_name =~ *u_bypass)" *]
set_disable_timing -from A0 -to X $scan_muxes

source [file join [file dirname [info script]] common.sdc]
set shift [at_mean_arrival shift_clk]

# Scan data
set_input_delay {*}$shift -max 10.0 [get_ports scan_in*]
set_input_delay {*}$shift -min 0.0 [get_ports scan_in*]
set_output_delay {*}$shift -max 10.0 [get_ports scan_out*]
set_output_delay {*}$shift -min 0.0 [get_ports scan_out*]

# Scan enable and reset
# The tester moves scan_en and rst_core_n 2 ns after the common edge of the
# group clocks, and the top takes up to 2 ns more to the partition pin.
set test_inputs [get_ports {scan_en rst_core_n}]
set_input_delay {*}$shift -max 4.0 $test_inputs
set_input_delay {*}$shift -min 0.0 $test_inputs

# Functional ports
# The test modes keep the functional budgets, against the shift clock.
set link_inputs [get_ports {node_data* node_valid node_sof}]
set_input_delay {*}$shift -max 4.2 $link_inputs
set_input_delay {*}$shift -min 0.0 $link_inputs
set registered_inputs [get_ports {cfg_* rd_time* rd_sync mbist_start}]
set_input_delay {*}$shift -max 4.25 $registered_inputs
set_input_delay {*}$shift -min 0.0 $registered_inputs
set_input_delay {*}$shift -max 4.75 [get_ports rd_en]
set_input_delay {*}$shift -min 0.0 [get_ports rd_en]
set outputs [get_ports {hold smp_* st_* mbist_done mbist_fail*}]
set_output_delay {*}$shift -max 4.25 $outputs
set_output_delay {*}$shift -min 0.0 $outputs

# Core clock crossings
# clk_core is asynchronous to the shift clock. Paths between them (enable
# register, root gate enable, reset synchronizer) are bounded to one core
# period for setup and left free for hold.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks shift_clk]
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks shift_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks shift_clk]
set_false_path -hold -from [get_clocks shift_clk] -to [get_clocks clk_core]
