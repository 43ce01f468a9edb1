# Partitions and output buffer

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

proc ::microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc ::macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc ::report_macro {inst} {
    set box [$inst getBBox]
    puts [format "Macro %s at %.2f %.2f to %.2f %.2f, %s" [$inst getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$inst getOrient]]
}

# Partition stack
# u_node0 sits at the south end, so the west-edge link pins run from node0 to node3 northwards in port order,
# and node0's scan group lies nearest the scan pins on the south edge.
set nodes [macros_of rag_node]
if {[llength $nodes] != $::env(NODE_COUNT)} {
    error "expected $::env(NODE_COUNT) rag_node instances, found [llength $nodes]"
}
set node_x [expr {[microns [$die xMin]] + $::env(NODE_WEST_MARGIN)}]
set node_y [expr {[microns [$die yMin]] + $::env(EDGE_MARGIN)}]
set step [expr {$::env(NODE_HEIGHT) + $::env(NODE_CHANNEL)}]
foreach inst $nodes {
    if {![regexp {u_node(\d+)$} [$inst getName] -> index]} {
        error "partition [$inst getName] has no index in its name"
    }
    place_macro -macro_name [$inst getName] -location [list $node_x [expr {$node_y + $index * $step}]] \
        -orientation R0 -exact
    $inst setPlacementStatus FIRM
    report_macro $inst
}

# Output buffer
# Turned by 270 degrees, its signal pins face west towards the spine logic, and its read data pins come to
# its south end, next to the up_* pins below it. It sits at the north end of the spine, level with the top of
# the stack, because the channel beside it is the only way north and south there. At mid-height that channel
# had to carry the traffic of two partitions and overflowed in global routing.
set buffers [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist]
if {[llength $buffers] != 1} {
    error "expected one output buffer SRAM, found [llength $buffers]"
}
set sram [lindex $buffers 0]
set sram_width [microns [[$sram getMaster] getHeight]]
set stack_top 0.0
foreach inst $nodes {
    set stack_top [expr {max($stack_top, [microns [[$inst getBBox] yMax]])}]
}
set sram_length [microns [[$sram getMaster] getWidth]]
place_macro -macro_name [$sram getName] \
    -location [list [expr {[microns [$core xMax]] - $sram_width}] [expr {$stack_top - $sram_length}]] \
    -orientation R270 -exact
$sram setPlacementStatus FIRM
report_macro $sram
