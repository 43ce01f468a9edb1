# rag_top: functional mode

# Core clock
create_clock -name clk_core -period 8.5106 [get_ports clk_core]

# Register port clock
create_clock -name hclk -period 10 [get_ports hclk]

# Test clock
# The phase ring in u_scan_ctrl runs on test_clk in every mode. Its gates
# stay shut while scan_mode is low, so nothing crosses from it here.
create_clock -name test_clk -period 8 [get_ports test_clk]

# Mode
# Functional mode: every tree takes its functional clock and the scan
# registers take D.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Scan muxes
# The timer does not cut a mux input on its select alone, so we disable the
# shift clock and reset bypass inputs of the scan muxes while scan_mode is low.
set scan_muxes [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2 && (full_name =~ *u_mux || full_name =~ *u_bypass)" *]
set_disable_timing -from A1 -to X $scan_muxes

source [file join [file dirname [info script]] common.sdc]

# Node links
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 3.8 [get_ports node*]
set_input_delay {*}$core -min 0.0 [get_ports node*]

# Upstream port
set upstream_outputs [get_ports {up_data* up_valid up_sof up_eof}]
set_input_delay {*}$core -max 3.4 [get_ports up_ready]
set_input_delay {*}$core -min 0.0 [get_ports up_ready]
set_output_delay {*}$core -max 3.4 $upstream_outputs
set_output_delay {*}$core -min 0.0 $upstream_outputs

# AHB-Lite port
set bus [at_mean_arrival hclk]
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set bus_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$bus -max 4.7 $bus_inputs
set_input_delay {*}$bus -min 0.0 $bus_inputs
set_output_delay {*}$bus -max 4.7 $bus_outputs
set_output_delay {*}$bus -min 0.0 $bus_outputs

# Scan ports
# No receiver reads scan_out in functional mode. The ports stay timed against
# the core clock with a small budget that the partitions' feedthroughs meet,
# and every chain must end on a register of the core clock.
set_input_delay {*}$core -max 4.25 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 2.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# With scan_en at 0 every scan register takes D. The kit's Liberty puts no
# condition on the SCD checks, so we disable them to keep the chains out of
# functional timing.
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdf*]

# Asynchronous inputs
# time_ref goes through a two-stage synchronizer, and both resets are
# asserted asynchronously and released through their synchronizers. Each gets
# a bound in place of an input delay.
set asynchronous_inputs [get_ports {time_ref rst_core_n hresetn}]
set_max_delay 8.5 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# The timer lists a data pin that only a set_max_delay reaches as an
# unconstrained endpoint, so time_ref also gets a zero input delay on the
# core clock. The bound above still decides its setup.
set_input_delay 0.0 -clock clk_core [get_ports time_ref]

# Register port crossings
# clk_core and hclk are asynchronous. Every path between them goes through
# the handshakes and synchronizers of u_cdc or a reset view, so it is bounded
# to one core period for setup and left free for hold.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# Scan ring reset
# The ring in u_scan_ctrl leaves reset with the synchronized core reset
# while test_clk is idle. We bound that path like the other crossings.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks test_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks test_clk]
