# Routed timing of the top at one corner and mode, with the partitions by their timing views

set corner $::env(REPORT_CORNER)
read_db $::env(ODB_IN)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(SPEF_IN)

puts "corner $corner, constraints [file tail $::env(CHECK_SDC)]"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_clock_latency -include_internal_latency -digits 3

# Cell area, and the share of the buffers that hold repair added (named hold*)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match sg13g2_fill* [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
puts [format "cells %d, cell area %.0f um2" $cells $cell_area]
puts [format "hold buffers %d, %.0f um2, %.2f%% of cell area" $hold_count $hold_area \
    [expr {100.0 * $hold_area / $cell_area}]]

report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -path_delay max -digits 3 -fields {fanout cap slew}
report_checks -path_delay min -digits 3
