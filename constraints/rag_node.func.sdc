# rag_node: functional mode

# Core clock
create_clock -name clk_core -period 8.5106 [get_ports clk_core]

# Mode
# Functional mode: the partition tree takes the gated core clock, and the
# top keeps the group clock gate shut, so shift_clk stays low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports shift_clk]

# Scan muxes
# The timer does not cut a mux input on its select alone, so we disable the
# shift clock and reset bypass inputs of the scan muxes while scan_mode is low.
set scan_muxes [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2 && (full_name =~ *u_mux || full_name =~ *u_bypass)" *]
set_disable_timing -from A1 -to X $scan_muxes

source [file join [file dirname [info script]] common.sdc]
set core [at_mean_arrival clk_core]

# Node link
# The link runs straight from the top's west pins to ours. Of its 3.8 ns at
# the top's pin, 0.4 ns more go to the top's port buffer and the 20 um channel.
set link_inputs [get_ports {node_data* node_valid node_sof}]
set_input_delay {*}$core -max 4.2 $link_inputs
set_input_delay {*}$core -min 0.0 $link_inputs

# Inputs registered in the top
set registered_inputs [get_ports {cfg_* rd_time* rd_sync mbist_start}]
set_input_delay {*}$core -max 4.25 $registered_inputs
set_input_delay {*}$core -min 0.0 $registered_inputs

# Release enable
# rd_en runs from the arbiter register to the read enables of both banks in
# one cycle. The partition keeps 3.5 ns of the 8.25 ns, setup included.
set_input_delay {*}$core -max 4.75 [get_ports rd_en]
set_input_delay {*}$core -min 0.0 [get_ports rd_en]

# Registered outputs
set registered_outputs [get_ports {hold smp_* st_* mbist_done mbist_fail*}]
set_output_delay {*}$core -max 4.25 $registered_outputs
set_output_delay {*}$core -min 0.0 $registered_outputs

# Scan ports
set_input_delay {*}$core -max 4.25 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 4.25 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# With scan_en at 0 every scan register takes D. The kit's Liberty puts no
# condition on the SCD checks, so we disable them to keep the chains out of
# functional timing.
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdf*]

# Core reset
# rst_core_n is asynchronous and reaches only the reset synchronizer here,
# so it gets a bound in place of an input delay.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
