# rag_top: every mode at once, for the layout flow

# Functional clocks
create_clock -name clk_core -period 8.5106 [get_ports clk_core]
create_clock -name hclk -period 10 [get_ports hclk]

# Test clock and group clocks
# Group clocks are staggered as in shift, so the flow sees the skewed hold
# paths between groups.
create_clock -name test_clk -period 8 [get_ports test_clk]
foreach {group edge} {node0 1 node1 3 node2 5 node3 7 top 9} {
    set gate [get_cells -hierarchical -filter "ref_name == sg13g2_lgcp_1 && full_name =~ *u_scan_ctrl*u_gate_$group*" *]
    set edges [list $edge [expr {$edge + 1}] [expr {$edge + 10}]]
    create_generated_clock -name shift_clk_$group -source [get_ports test_clk] -master_clock test_clk \
        -edges $edges [get_pins -of_objects $gate -filter "direction == output"]
}

# Functional and test clocks reach the trees through the scan muxes, and
# only one side runs in any mode. scan_mode and scan_en stay free, so the
# flow repairs the chains for hold as well as the functional paths.
set_clock_groups -physically_exclusive -group {clk_core hclk} -group {test_clk shift_clk_*}

source [file join [file dirname [info script]] common.sdc]
set core [at_mean_arrival clk_core]
set bus [at_mean_arrival hclk]
set group_top [at_mean_arrival shift_clk_top]

# Node links
set_input_delay {*}$core -max 3.8 [get_ports node*]
set_input_delay {*}$core -min 0.0 [get_ports node*]

# Partition read enable
# rd_en leaves the arbiter's register and reaches the banks of all four partitions in the same cycle. Of the
# 8.25 ns the top has 3.0 ns from the register's clock pin to each partition pin and the partition 3.5 ns to its
# banks. The partitions' views give only the whole cycle, which let the layout leave weak inverters on the
# net (4.0 ns into u_node3), so the layout holds the top's share here. Only the arbiter's register drives these
# pins, so the bound is taken from the clock. The flat check measures both shares.
set_max_delay 3.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {u_node*/rd_en}]

# Upstream port
set upstream_outputs [get_ports {up_data* up_valid up_sof up_eof}]
set_input_delay {*}$core -max 3.4 [get_ports up_ready]
set_input_delay {*}$core -min 0.0 [get_ports up_ready]
set_output_delay {*}$core -max 3.4 $upstream_outputs
# The layout asks 0.25 ns more hold of the outputs than sign-off does. Timed flat, the port budgets count
# from a mean arrival that includes the partitions' registers, which lies 0.18 ns after the top's own mean at
# the fast corner, and the outputs missed hold there by up to 0.024 ns.
set_output_delay {*}$core -min -0.25 $upstream_outputs

# AHB-Lite port
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set bus_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$bus -max 4.7 $bus_inputs
set_input_delay {*}$bus -min 0.0 $bus_inputs
set_output_delay {*}$bus -max 4.7 $bus_outputs
set_output_delay {*}$bus -min 0.0 $bus_outputs

# Scan data
foreach {group low} {node0 0 node1 4 node2 8 node3 12 top 16} {
    set chain_in {}
    set chain_out {}
    for {set bit $low} {$bit < $low + 4} {incr bit} {
        lappend chain_in "scan_in\[$bit\]"
        lappend chain_out "scan_out\[$bit\]"
    }
    set group_clock [at_mean_arrival shift_clk_$group]
    set_input_delay {*}$group_clock -max 10.0 [get_ports $chain_in]
    set_input_delay {*}$group_clock -min 0.0 [get_ports $chain_in]
    set_output_delay {*}$group_clock -max 10.0 [get_ports $chain_out]
    set_output_delay {*}$group_clock -min 0.0 [get_ports $chain_out]
}

# Sign-off also times scan_out against clk_core in func mode, where no receiver reads it. Timed flat, from a mean
# arrival that includes the partitions' registers, scan_out[17] missed hold there by 0.027 ns at the fast corner,
# as the up_* outputs had, so the layout asks the same 0.25 ns more hold of the scan outputs against clk_core.
set_output_delay {*}$core -min -0.25 -add_delay [get_ports scan_out*]

# Scan controls
set_input_delay {*}$group_top -max 2.0 [get_ports {scan_mode scan_en}]
set_input_delay {*}$group_top -min 0.0 [get_ports {scan_mode scan_en}]

# scan_mode is set before a test starts and held, and scan_en moves only in the
# idle frame ahead of capture, where every group takes the same edge. The
# staggered clocks above give both only the 8 ns from the top group's edge to
# node0's, less the 5.2 ns of node0's own scan_en tree, so their setup into the
# partitions is left to the capture constraints, which give them the frame.
set_false_path -setup -from [get_ports {scan_mode scan_en}] -to [get_clocks shift_clk_node*]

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
# Every path between clk_core and hclk goes through the handshakes and
# synchronizers of u_cdc or a reset view. It is bounded to one core period
# for setup and left free for hold.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
