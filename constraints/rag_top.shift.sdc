# rag_top: scan shift

# Test clock
create_clock -name test_clk -period 8 [get_ports test_clk]

# Group clocks
# The ring in u_scan_ctrl opens one group gate in each test clock cycle, so
# each group clock is one test_clk pulse every 40 ns: node0 at 0 ns, node1 at
# 8, node2 at 16, node3 at 24 and the top at 32.
foreach {group edge} {node0 1 node1 3 node2 5 node3 7 top 9} {
    set gate [get_cells -hierarchical -filter "ref_name == sg13g2_lgcp_1 && full_name =~ *u_scan_ctrl*u_gate_$group*" *]
    set edges [list $edge [expr {$edge + 1}] [expr {$edge + 10}]]
    create_generated_clock -name shift_clk_$group -source [get_ports test_clk] -master_clock test_clk \
        -edges $edges [get_pins -of_objects $gate -filter "direction == output"]
}

# Functional clocks
# The root gates and the partitions' reset synchronizers and enable registers
# stay on the raw clk_core and hclk in the test modes. We keep both as clocks
# of their own so that those cells stay timed.
create_clock -name clk_core -period 8.5106 [get_ports clk_core]
create_clock -name hclk -period 10 [get_ports hclk]

# Mode
# Shifting: every tree takes its group clock, and the tester holds both
# resets inactive so that the chains keep their contents.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports hresetn]

# Scan muxes
# The timer does not cut a mux input on its select alone, so we disable the
# functional clock and synchronized reset inputs of the scan muxes while
# scan_mode is high.
set scan_muxes [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2 && (full_name =~ *u_mux || full_name =~ *u_bypass)" *]
set_disable_timing -from A0 -to X $scan_muxes

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] rag_top.test.sdc]
