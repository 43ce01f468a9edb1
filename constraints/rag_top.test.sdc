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

# Functional ports
# They keep their functional budgets against the top group. The links carry
# data only in capture, where every group clock rises on the same test_clk
# edge and the balance step has brought every group to one mean arrival. The
# top group is the only one whose registers the timer sees outside the
# partitions' views, so its mean arrival is the reference for the links too.
# A partition's own group clock reaches no register outside the view, so
# against it the links would be timed from its gate, about 1.4 ns ahead of the
# partition's registers. time_ref, asynchronous in functional mode, is driven
# by the tester like scan data.
set group_top [at_mean_arrival shift_clk_top]
set link_inputs [get_ports {node*_data* node*_valid node*_sof}]
set_input_delay {*}$group_top -max 3.8 $link_inputs
set_input_delay {*}$group_top -min 0.0 $link_inputs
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
# period for setup and left free for hold.
set test_clocks [get_clocks {test_clk shift_clk_*}]
set functional_clocks [get_clocks {clk_core hclk}]
set_max_delay 8.5 -ignore_clock_latency -from $test_clocks -to $functional_clocks
set_false_path -hold -from $test_clocks -to $functional_clocks

# The top's root gates feed only the functional inputs of the scan muxes,
# which the test modes disable, so their enable checks guard nothing here. We
# disable them, because the bus inputs would otherwise have to reach the hclk
# gate within 8.5 ns of the top group's mean arrival, 3.2 ns after its edge.
set_disable_timing -from CLK -to GATE [get_cells {u_gate_datapath.u_icg u_gate_hclk.u_icg}]

# The partitions' views give their outputs arcs against clk_core too, since
# the view cannot tell the modes apart. In the test modes every partition
# register runs on its group clock, so those arcs are bounded like the paths
# above and left free for hold.
set_max_delay 8.5 -ignore_clock_latency -from $functional_clocks -to $test_clocks
set_false_path -hold -from $functional_clocks -to $test_clocks
