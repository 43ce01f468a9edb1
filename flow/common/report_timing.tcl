# Placed timing at the slow corner, with the sizes of the result

read_db $::env(ODB_IN)
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "die %.2f x %.2f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts [format "cells %d, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
    $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Scan enable tree
set enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set buffers 0
set widest 0
set nets [list $enable]
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ni [dict values [dict create {*}$::env(SCAN_CELL_MAP)]]} {
                set out [$inst getFirstOutput]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    incr buffers
                    lappend nets [$out getNet]
                }
            }
        }
    }
    set widest [expr {max($widest, $loads)}]
}
puts "scan enable tree: $buffers buffers, largest fanout $widest"

report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -path_group clk_core -digits 3 -fields {fanout cap slew}
