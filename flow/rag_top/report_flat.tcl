# Flat timing of the routed top with the partitions' own netlists and parasitics, one corner and mode

set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    if {![string match *rag_node* $lef]} {
        read_lef $lef
    }
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {![string match *rag_node* $lib]} {
        read_liberty $lib
    }
}
read_verilog $::env(NODE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier rag_top

read_spef $::env(SPEF_IN)
for {set k 0} {$k < 4} {incr k} {
    read_spef -path u_node$k $::env(NODE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

puts "corner $corner, mode $mode"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach clock [get_clocks *] {
    report_clock_latency -clock $clock -digits 3
}
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format end

# The release enable reaches the read ports of all eight banks in one cycle.
if {$mode eq "func"} {
    report_checks -path_delay max -through [get_pins u_node*/rd_en] -group_path_count 8 -format end
    report_checks -path_delay max -through [get_pins u_node*/rd_en] -digits 3
}
