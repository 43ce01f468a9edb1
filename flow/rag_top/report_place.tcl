# Placed figures and slow-corner timing

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_SDC)]} {
    read_sdc $::env(CHECK_SDC)
} else {
    read_sdc $::env(RESULTS_DIR)/3_place.sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
proc ::microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "Die: %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]]]
puts [format "Core: %.2f %.2f to %.2f %.2f um" [microns [$core xMin]] [microns [$core yMin]] \
    [microns [$core xMax]] [microns [$core yMax]]]

# Macros
set nodes {}
set spine_x 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    puts [format "Macro %-32s %-32s %8.2f %8.2f %8.2f %8.2f %s" [$inst getName] [$master getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$inst getOrient]]
    if {[$master getName] eq "rag_node"} {
        lappend nodes [list [microns [$box yMin]] [microns [$box yMax]] [microns [$box xMin]]]
        set spine_x [expr {max($spine_x, [$box xMax])}]
    }
}
set nodes [lsort -real -index 0 $nodes]
puts [format "West margin: %.2f um" [expr {[lindex $nodes 0 2] - [microns [$die xMin]]}]]
for {set k 1} {$k < [llength $nodes]} {incr k} {
    puts [format "Channel %d: %.2f um" $k [expr {[lindex $nodes $k 0] - [lindex $nodes [expr {$k - 1}] 1]}]]
}
puts [format "Spine: %.2f um" [microns [expr {[$die xMax] - $spine_x}]]]

# Cells and spine utilization
# Nearly all cells lie in the spine, so its free area (less the output buffer) is the reference.
set cells 0
set cell_area 0.0
set macro_area_in_spine 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        if {[[$inst getBBox] xMin] >= $spine_x} {
            set macro_area_in_spine [expr {$macro_area_in_spine + $area}]
        }
        continue
    }
    if {[$master isFiller]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
}
set spine_area [expr {[microns [expr {[$die xMax] - $spine_x}]] * [microns [$die dy]] - $macro_area_in_spine}]
puts [format "Cells: %d, %.0f um2, %.1f%% of the spine's free area (%.0f um2)" $cells $cell_area \
    [expr {100.0 * $cell_area / $spine_area}] $spine_area]

# Root cells
foreach pattern [concat $::env(ROOT_CELLS_CORE) $::env(ROOT_CELLS_SCAN) $::env(ROOT_CELLS_HCLK)] {
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lassign [$inst getLocation] x y
            puts [format "Root cell %-32s %8.2f %8.2f %s" [$inst getName] [microns $x] [microns $y] [$inst getPlacementStatus]]
        }
    }
}

check_placement -verbose
puts "Placement legal"

# Supply grid
foreach name {VDD VSS} {
    check_power_grid -net $name
    puts "Taps of $name: [llength [[$block findBTerm $name] getBPins]]"
}

# Timing at the slow corner, ideal clocks, 5% on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3

write_def $::env(RESULTS_DIR)/3_place.def
