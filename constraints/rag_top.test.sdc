# rag_top: ports and crossings of both test modes

# Scan data
# Chains 4N to 4N+3 belong to partition N and chains 16 to 19 to the top.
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

# Node links
# Each link feeds its own partition, so it keeps its 3.8 ns against that
# partition's group clock.
foreach node {0 1 2 3} {
    set group_clock [at_mean_arrival shift_clk_node$node]
    set_input_delay {*}$group_clock -max 3.8 [get_ports node${node}_*]
    set_input_delay {*}$group_clock -min 0.0 [get_ports node${node}_*]
}

# Other functional ports
# The rest belong to the top group and keep their functional budgets against
# shift_clk_top. time_ref, asynchronous in functional mode, is driven by the
# tester like scan data.
set group_top [at_mean_arrival shift_clk_top]
set upstream_outputs [get_ports {up_data* up_valid up_sof up_eof}]
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set bus_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$group_top -max 3.4 [get_ports up_ready]
set_input_delay {*}$group_top -min 0.0 [get_ports up_ready]
set_output_delay {*}$group_top -max 3.4 $upstream_outputs
set_output_delay {*}$group_top -min 0.0 $upstream_outputs
set_input_delay {*}$group_top -max 4.7 $bus_inputs
set_input_delay {*}$group_top -min 0.0 $bus_inputs
set_output_delay {*}$group_top -max 4.7 $bus_outputs
set_output_delay {*}$group_top -min 0.0 $bus_outputs
set_input_delay {*}$group_top -max 10.0 [get_ports time_ref]
set_input_delay {*}$group_top -min 0.0 [get_ports time_ref]

# Functional clock crossings
# In the test modes clk_core and hclk clock only the root gates and the
# partitions' reset synchronizers and enable registers. Their inputs come
# from the top group or the pins, so those paths are bounded to one core
# period for setup and left free for hold. Nothing on the raw clocks drives
# logic of the test clocks.
set test_clocks [get_clocks {test_clk shift_clk_*}]
set functional_clocks [get_clocks {clk_core hclk}]
set_max_delay 8.5 -ignore_clock_latency -from $test_clocks -to $functional_clocks
set_false_path -hold -from $test_clocks -to $functional_clocks
