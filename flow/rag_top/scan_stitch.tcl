# Scan chains of the top group, stitched by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set chain_count $::env(SCAN_CHAINS)
set first_chain $::env(SCAN_FIRST_CHAIN)
set scan_masters [dict values [dict create {*}$::env(SCAN_CELL_MAP)]]

# Clock tree of a register, found by walking back from its clock pin to a root mux, through buffers and
# register group gates
proc ::clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        foreach pattern [concat $::env(SCAN_CORE_ROOTS) $::env(SCAN_HCLK_ROOTS)] {
            if {[string match $pattern [$inst getName]]} {
                return [$inst getName]
            }
        }
        # A register group gate passes its tree on from its clock pin
        if {[[$inst getMaster] getName] eq $::env(CLOCK_GROUP_GATE_CELL)} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs $pin
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

proc ::matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set flops {}
set hclk_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {[matches_any $root $::env(SCAN_HCLK_ROOTS)]} {
        set domain hclk
        incr hclk_count
    } elseif {[matches_any $root $::env(SCAN_CORE_ROOTS)]} {
        set domain core
    } else {
        error "scan flop [$inst getName] hangs on no known clock tree (root '$root')"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $domain]
}
if {[llength $flops] < $chain_count} {
    error "only [llength $flops] scan flops for $chain_count chains"
}
puts "Scan flops: [llength $flops], [expr {[llength $flops] - $hclk_count}] on clk_core trees, $hclk_count on hclk trees"

# A chain may end only on a core clock register that is not a synchronizer's first stage, because scan_out is
# timed against clk_core in functional mode and the crossing check rejects a chain that ends in a synchronizer.
proc ::can_end {flop} {
    return [expr {[lindex $flop 3] eq "core" && ![matches_any [[lindex $flop 0] getName] $::env(SCAN_NO_END_PATTERN)]}]
}

# Bands of equal count from south to north
set by_height [lsort -real -index 2 $flops]
set total [llength $by_height]
set bands {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    lappend bands [lrange $by_height $first $last]
}

# The register port sits in the south, so the lowest bands can hold no core register to end on. Such a band
# trades its northernmost flop for the southernmost possible end of a band further north, which keeps the
# lengths equal.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lindex $bands $chain]
    set has_end 0
    foreach flop $band {
        if {[can_end $flop]} {
            set has_end 1
            break
        }
    }
    if {$has_end} {
        continue
    }
    for {set other [expr {$chain + 1}]} {$other < $chain_count} {incr other} {
        set donor [lindex $bands $other]
        for {set k 0} {$k < [llength $donor]} {incr k} {
            if {[can_end [lindex $donor $k]]} {
                break
            }
        }
        if {$k < [llength $donor]} {
            break
        }
    }
    if {$other >= $chain_count} {
        error "no core clock register left to end chain [expr {$first_chain + $chain}]"
    }
    set given [lindex $donor $k]
    set taken [lindex $band end]
    lset bands $other [lreplace $donor $k $k $taken]
    lset bands $chain [lreplace $band end end $given]
}

# Each band is walked as a loop that starts and ends at its south edge, nearest the scan pins: north through its
# western half and back south through its eastern half.
proc ::loop_order {flops row_height} {
    if {[llength $flops] == 0} {
        return {}
    }
    set by_x [lsort -real -index 1 $flops]
    set middle [expr {[llength $by_x] / 2}]
    set west [lsort -real -index 2 [lrange $by_x 0 [expr {$middle - 1}]]]
    set east [lsort -real -index 2 [lrange $by_x $middle end]]
    return [concat [row_walk $west $row_height north] [row_walk $east $row_height south]]
}

# Rows of the given height, crossed east and west in turn
proc ::row_walk {flops row_height direction} {
    set rows [dict create]
    foreach flop $flops {
        dict lappend rows [expr {int(floor([lindex $flop 2] / $row_height))}] $flop
    }
    set order [lsort -integer [dict keys $rows]]
    if {$direction eq "south"} {
        set order [lreverse $order]
    }
    set result {}
    set eastward 1
    foreach row $order {
        set members [lsort -real -index 1 [dict get $rows $row]]
        if {!$eastward} {
            set members [lreverse $members]
        }
        lappend result {*}$members
        set eastward [expr {!$eastward}]
    }
    return $result
}

# hclk registers come first in a chain and core registers last, so a chain crosses between the two kinds of
# tree at most once, through one lockup latch.
set row_height $::env(SCAN_ROW_HEIGHT)
set chains {}
foreach band $bands {
    set hclk_part {}
    set core_part {}
    foreach flop $band {
        if {[lindex $flop 3] eq "hclk"} {
            lappend hclk_part $flop
        } else {
            lappend core_part $flop
        }
    }
    set members [concat [loop_order $hclk_part $row_height] [loop_order $core_part $row_height]]

    for {set k [expr {[llength $members] - 1}]} {$k >= 0} {incr k -1} {
        if {[can_end [lindex $members $k]]} {
            break
        }
    }
    if {$k != [llength $members] - 1} {
        set moved [lindex $members $k]
        set members [lreplace $members $k $k]
        lappend members $moved
    }
    lappend chains $members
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

# Lockup latch beside the last hclk register, on that register's clock and transparent while it is low. It holds
# the shifted bit through the high phase, so the core tree may arrive up to the pulse width later.
proc ::lockup_latch {block flop data_net name} {
    set db [ord::get_db]
    set dbu [$block getDefUnits]
    set latch [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP_CELL)] $name]
    set tie [odb::dbInst_create $block [$db findMaster $::env(SCAN_TIE_HIGH_CELL)] ${name}_tie]
    set source [lindex $flop 0]
    lassign [$source getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    [$latch findITerm D] connect $data_net
    [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
    set high [odb::dbNet_create $block ${name}_reset_b]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    set out [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $out
    return [list $latch $out]
}

# The port buffers of the stock flow are in place before the chains exist, so each chain end gets its own.
proc ::port_buffer {block net flop name} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER_CELL)] $name]
    lassign [[lindex $flop 0] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set out [odb::dbNet_create $block ${name}_out]
    [$inst findITerm X] connect $out
    return $out
}

set report [open $::env(SCAN_CHAIN_FILE) w]
puts $report "# Written by flow/rag_top/scan_stitch.tcl after global placement of [$block getName]."
puts $report "# Each chain is a line 'chain N SCAN_IN SCAN_OUT LENGTH' followed by its cells, one a line, in shift order"
puts $report "# from scan_in. LENGTH counts flops. Every flop shifts on the rising edge of its clock, takes SCD while scan_en"
puts $report "# is 1 and passes Q on. A line ending in 'lockup' is a latch on the clock of the flop before it,"
puts $report "# transparent while that clock is low, and adds no shift cycle."
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set port_index [expr {$first_chain + $chain}]
    set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$port_index\]"]
    set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$port_index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "chain $port_index has no scan ports"
    }

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $previous
    }
    set previous [port_buffer $block $previous [lindex $members 0] "scan_in_buffer_$port_index"]
    puts $report "chain $port_index [$scan_in getName] [$scan_out getName] [llength $members]"
    set length 0.0
    set latches 0
    set last_flop [lindex $members 0]
    foreach flop $members {
        lassign $flop inst x y domain
        if {$domain ne [lindex $last_flop 3]} {
            if {[lindex $last_flop 3] ne "hclk" || $domain ne "core"} {
                error "chain $port_index passes from $domain back to hclk"
            }
            lassign [lockup_latch $block $last_flop $previous "scan_lockup_$port_index"] latch previous
            puts $report "  [$latch getName] lockup"
            incr latches
        }
        [$inst findITerm SCD] connect $previous
        set previous [output_net $block $inst Q]
        set length [expr {$length + abs($x - [lindex $last_flop 1]) + abs($y - [lindex $last_flop 2])}]
        set last_flop $flop
        puts $report "  [$inst getName]"
    }

    set previous [port_buffer $block $previous [lindex $members end] "scan_out_buffer_$port_index"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL"} {
        remove_dead_driver $tied
    }
    puts [format "Scan chain %d: %d flops, %d lockup latches, %.0f um between flops, ends on %s" $port_index \
        [llength $members] $latches $length [[lindex $members end 0] getName]]
}
close $report
