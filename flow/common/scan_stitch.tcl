# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_count $::env(SCAN_CHAINS)
set scan_masters [dict values [dict create {*}$::env(SCAN_CELL_MAP)]]

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
if {[llength $flops] < $chain_count} {
    error "only [llength $flops] scan flops for $chain_count chains"
}

# Serpentine through columns
proc ::serpentine {flops column_width direction} {
    set columns [dict create]
    foreach flop $flops {
        set column [expr {int(floor([lindex $flop 1] / $column_width))}]
        dict lappend columns $column $flop
    }
    set order [lsort -integer [dict keys $columns]]
    if {$direction eq "west"} {
        set order [lreverse $order]
    }
    set result {}
    set upward 1
    foreach column $order {
        set members [lsort -real -index 2 [dict get $columns $column]]
        if {!$upward} {
            set members [lreverse $members]
        }
        lappend result {*}$members
        set upward [expr {!$upward}]
    }
    return $result
}

# Each chain takes a horizontal band with an equal share of the flops. It runs west along the upper half of its
# band and back east along the lower half, so both of its ends lie near the scan pins on the east edge.
set column_width $::env(SCAN_COLUMN_WIDTH)
set by_height [lsort -real -index 2 $flops]
set total [llength $by_height]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set band [lrange $by_height $first $last]
    set middle [expr {[llength $band] / 2}]
    set lower [lrange $band 0 [expr {$middle - 1}]]
    set upper [lrange $band $middle end]
    lappend chains [concat [serpentine $upper $column_width west] [serpentine $lower $column_width east]]
}

# A chain must not end on the first stage of a synchronizer, which the crossing check rejects.
set end_pattern $::env(SCAN_NO_END_PATTERN)
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set last [expr {[llength $members] - 1}]
    for {set k $last} {$k >= 0} {incr k -1} {
        if {![string match $end_pattern [[lindex $members $k 0] getName]]} {
            break
        }
    }
    if {$k < 0} {
        error "chain $chain holds only synchronizer first stages"
    }
    if {$k != $last} {
        set moved [lindex $members $k]
        set members [lreplace $members $k $k]
        lappend members $moved
        lset chains $chain $members
    }
}

proc ::output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Removes a cell whose outputs drive nothing, and then the cells that fed only it.
proc ::remove_dead_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            return
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead_driver $input
    }
}

# A buffer beside a scan pin. The stock flow buffers the ports before the chains exist, and sign-off wants a
# buffer at every port that switches.
proc ::port_buffer {block name input_net bterm} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] ${name}_buffer]
    set output_net [odb::dbNet_create $block ${name}_buffered]
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output_net

    set core [$block getCoreArea]
    set pin [$bterm getBBox]
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $output_net
}

set report [open $::env(SCAN_CHAIN_FILE) w]
puts $report "# Written by flow/common/scan_stitch.tcl after global placement of [$block getName]."
puts $report "# Each chain is a line 'chain N SCAN_IN SCAN_OUT LENGTH' followed by its flops, one a line, in shift order"
puts $report "# from scan_in. Every flop shifts on the rising edge of its clock, takes SCD while scan_en is 1 and passes Q on."
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
    set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "chain $chain has no scan ports"
    }

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $previous
    }
    set previous [port_buffer $block "scan_in_$chain" $previous $scan_in]
    puts $report "chain $chain [$scan_in getName] [$scan_out getName] [llength $members]"
    set length 0.0
    set last_x [lindex $members 0 1]
    set last_y [lindex $members 0 2]
    foreach flop $members {
        lassign $flop inst x y
        [$inst findITerm SCD] connect $previous
        set previous [output_net $block $inst Q]
        set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
        puts $report "  [$inst getName]"
    }

    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect [port_buffer $block "scan_out_$chain" $previous $scan_out]
    if {$tied ne "NULL"} {
        remove_dead_driver $tied
    }
    puts [format "Scan chain %d: %d flops, %.0f um between flops" $chain [llength $members] $length]
}
close $report

# Supplies of the new port buffers
global_connect
