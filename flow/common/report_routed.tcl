# Routed timing at one corner, with the tree and the hold buffers

set corner $::env(REPORT_CORNER)
read_db $::env(ODB_IN)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(SPEF_IN)

puts "corner $corner"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_clock_latency -clock clk_core
report_clock_latency -clock shift_clk

# Cell area, and the share of the buffers that hold repair added (named hold*)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match sg13g2_fill* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "hold buffers %d, %.0f um2, %.2f%% of cell area" $hold_count $hold_area \
    [expr {100.0 * $hold_area / $cell_area}]]

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -path_group clk_core -digits 3 -fields {fanout cap slew}
