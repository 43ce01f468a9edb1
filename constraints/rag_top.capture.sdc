# rag_top: scan capture

# Test clock
create_clock -name test_clk -period 8 [get_ports test_clk]

# Group clocks
# In capture the ring opens all five group gates in phase 0, so every group
# clock is the test_clk pulse at 0 ns of each 40 ns frame.
foreach group {node0 node1 node2 node3 top} {
    set gate [get_cells -hierarchical -filter "ref_name == sg13g2_lgcp_1 && full_name =~ *u_scan_ctrl*u_gate_$group*" *]
    create_generated_clock -name shift_clk_$group -source [get_ports test_clk] -master_clock test_clk \
        -edges {1 2 11} [get_pins -of_objects $gate -filter "direction == output"]
}

# Functional clocks
# The root gates and the partitions' reset synchronizers and enable registers
# stay on the raw clk_core and hclk in the test modes. We keep both as clocks
# of their own so that those cells stay timed.
create_clock -name clk_core -period 8.5106 [get_ports clk_core]
create_clock -name hclk -period 10 [get_ports hclk]

# Mode
# Capture: every tree takes its group clock, and scan_en and the reset
# bypasses are timed from their pins.
set_case_analysis 1 [get_ports scan_mode]

# Scan muxes
# The timer does not cut a mux input on its select alone, so we disable the
# functional clock and synchronized reset inputs of the scan muxes while
# scan_mode is high.
set scan_muxes [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2 && (full_name =~ *u_mux || full_name =~ *u_bypass)" *]
set_disable_timing -from A0 -to X $scan_muxes

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] rag_top.test.sdc]

# Scan enable and resets
# The tester moves them 2 ns after the common edge of the group clocks. The
# partitions see them 2 ns later, after the top's buffer trees.
set test_inputs [get_ports {scan_en rst_core_n hresetn}]
set group_top [at_mean_arrival shift_clk_top]
set_input_delay {*}$group_top -max 2.0 $test_inputs
set_input_delay {*}$group_top -min 0.0 $test_inputs
