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

# Clock arrivals at the registers and SRAM clock pins, at the rising edge less the clock's own edge. The
# scope is every sink, those inside the partitions or those of the top alone.
proc ::arrival_spread {clock offset scope} {
    set values {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set inside [string match u_node* [get_full_name $pin]]
        if {($scope eq "partitions" && !$inside) || ($scope eq "top" && $inside)} {
            continue
        }
        lappend values [expr {[sta::Pin_arrival $pin rise max] * 1e9 - $offset}]
    }
    if {![llength $values]} {
        return
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "Arrival %-16s %-10s %5d sinks, %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" $clock $scope \
        [llength $values] $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}]]
}
if {$mode eq "func"} {
    foreach scope {all partitions top} {
        arrival_spread clk_core 0.0 $scope
    }
    arrival_spread hclk 0.0 top
} else {
    foreach {group edge} {node0 0 node1 8 node2 16 node3 24 top 32} {
        arrival_spread shift_clk_$group [expr {$mode eq "shift" ? $edge : 0}] all
    }
}
