# Balance of the top's trees against the partitions, after the tree is built

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::delay_cell [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
set ::step_limit $::env(CLOCK_BALANCE_STEPS)
set ::tolerance $::env(CLOCK_BALANCE_TOLERANCE)

# Clock tree latency inside the partition, from its slow timing view: the mean of the first entries of
# min_clock_tree_path and max_clock_tree_path on the given pin
proc ::view_latency {pin} {
    set view ""
    foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
        if {[string match *rag_node* [file tail $lib]]} {
            set view $lib
        }
    }
    set file [open $view]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "clock balance: $view has no pin $pin"
    }
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind" $text $start]
        regexp -start $at {values\("([0-9.eE+-]+)} $text -> first
        lappend values $first
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc ::arrival {iterm} {
    return [expr {[sta::Pin_arrival [sta::db_to_sta_pin $iterm] rise max] * 1e9}]
}

# Clock pins below a net, through the buffers, inverters and register group gates of the tree
proc ::tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]] || [$master getName] eq $::env(CLOCK_GROUP_GATE_CELL)} {
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend sinks {*}[tree_sinks [$out getNet]]
                }
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc ::output_net_of {inst_name} {
    foreach iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "clock balance: $inst_name drives no net"
}

proc ::mean_arrival {iterms offset} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [arrival $iterm] - $offset}]
    }
    return [expr {$total / [llength $iterms]}]
}

# One delay cell in front of a branch pin, placed beside the cell that drives it (or the pin, behind a port)
proc ::delay_before {iterm name} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    set inst [odb::dbInst_create $block $::delay_cell $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set driver $iterm
    }
    lassign [[$driver getInst] getLocation] x y
    $inst setLocation [expr {$x + [$::delay_cell getWidth] * 4}] $y
    $inst setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${name}_out]
    $new_net setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $new_net
    $iterm disconnect
    $iterm connect $new_net
}

# Adds delay cells in front of the branch pin until the mean arrival at the sinks reaches the target, and
# returns the number added.
proc ::balance_branch {label branch_pin sinks offset target} {
    set added 0
    set mean [mean_arrival $sinks $offset]
    set before $mean
    while {$mean < $target - $::tolerance && $added < $::step_limit} {
        incr added
        delay_before $branch_pin "clock_balance_${label}_$added"
        estimate_parasitics -placement
        set mean [mean_arrival $sinks $offset]
    }
    puts [format "Clock balance %-24s %2d cells, mean arrival %.3f -> %.3f ns, target %.3f ns" $label $added \
        $before $mean $target]
    return $added
}

# Register clock pins below a net that no register group gate stands in front of. Macro pins (the
# partitions and the SRAM) are left out: they are balanced on their own.
proc ::ungated_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq $::env(CLOCK_GROUP_GATE_CELL) || [$master getType] eq "BLOCK"} {
            continue
        }
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend sinks {*}[ungated_sinks [$out getNet]]
                }
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Register group gates below a root mux
proc ::group_gates {net} {
    set gates {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {$name eq $::env(CLOCK_GROUP_GATE_CELL)} {
            lappend gates $inst
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend gates {*}[group_gates [$out getNet]]
                }
            }
        }
    }
    return $gates
}

# Removes a tree buffer or inverter whose net no longer drives anything, and then the ones above it that fed
# only it, so that no dangling driver is left without a wire when a gate moves up.
proc ::remove_dead_tree_cell {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::removed_tree_cells
    remove_dead_tree_cell $input
}

# Moves a register group gate up its tree until the mean arrival at its registers meets that of the
# registers of its root mux that no gate stands in front of. The tree builder hangs a gate on a leaf of the
# tree like a register, so its registers come a gate and a subtree later than the others. The walk goes
# up through the tree's buffers and inverters to the root mux, and only a net of the gate's own polarity (an
# even number of inverters up) can take its clock pin. Of those, the one whose mean comes nearest the
# target without falling more than the tolerance short of it is kept, and a net that already drives eight
# pins (the kit's fanout limit) is passed over. The delay cells that bring the groups together come after.
proc ::lift_gate {gate mux_net target} {
    set clock_pin [$gate findITerm CLK]
    set sinks [tree_sinks [output_net_of [$gate getName]]]
    set start_net [$clock_pin getNet]
    set start_pin_arrival [arrival $clock_pin]
    set before [mean_arrival $sinks 0.0]
    set best_net $start_net
    set best_levels 0
    set best_mean $before
    set net $start_net
    set levels 0
    set inversions 0
    while {$net ne $mux_net} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            break
        }
        if {[string match sg13g2_inv* $master]} {
            incr inversions
        }
        set input [[$driver getInst] findITerm A]
        set net [$input getNet]
        incr levels
        if {$inversions % 2 != 0} {
            continue
        }
        set candidate [expr {$before - ($start_pin_arrival - [arrival $input])}]
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$candidate >= $target - $::tolerance && $loads < 8 && $candidate < $best_mean} {
            set best_net $net
            set best_levels $levels
            set best_mean $candidate
        }
    }
    if {$best_net ne $start_net} {
        $clock_pin disconnect
        $clock_pin connect $best_net
        remove_dead_tree_cell $start_net
        estimate_parasitics -placement
    }
    set mean [mean_arrival $sinks 0.0]
    puts [format "Clock gate %-36s %2d levels up, mean arrival %.3f -> %.3f ns, ungated %.3f ns" [$gate getName] \
        $best_levels $before $mean $target]
}

# Brings the ungated registers of a root mux and the registers of each of its group gates to one mean
# arrival, the latest of them, with delay cells in front of each gate's clock pin and in front of the
# other pins of the mux's net, from which the ungated registers hang.
proc ::equalise_groups {label mux_net gates} {
    set groups {}
    foreach gate $gates {
        set pin [$gate findITerm CLK]
        lappend groups [list "gate_[string map {. _} [$gate getName]]" $pin [tree_sinks [output_net_of [$gate getName]]]]
    }
    set index 0
    foreach iterm [$mux_net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq $::env(CLOCK_GROUP_GATE_CELL)} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
            set sinks [ungated_sinks [output_net_of [[$iterm getInst] getName]]]
        } elseif {[$master getType] eq "BLOCK"} {
            continue
        } else {
            set sinks [list $iterm]
        }
        if {[llength $sinks] > 0} {
            lappend groups [list "${label}_ungated_[incr index]" $iterm $sinks]
        }
    }
    set target 0.0
    foreach group $groups {
        set target [expr {max($target, [mean_arrival [lindex $group 2] 0.0])}]
    }
    set added 0
    foreach group $groups {
        lassign $group name pin sinks
        incr added [balance_branch $name $pin $sinks 0.0 $target]
    }
    return $added
}

estimate_parasitics -placement
set total 0

# Core clock in functional mode
# The top's own registers are brought to the partitions' flops: the arrival at the partition pin plus the
# partition's own tree from its view.
# Arrivals read right after a change of case analysis were seen to be stale, so the parasitics are estimated
# again after each change, which makes the timer start afresh.
set_case_analysis 0 scan_mode
estimate_parasitics -placement
set node_latency [view_latency clk_core]
set node_arrivals {}
for {set k 0} {$k < 4} {incr k} {
    lappend node_arrivals [expr {[arrival [[$block findInst u_node$k] findITerm clk_core]] + $node_latency}]
}
set core_target [tcl::mathfunc::max {*}$node_arrivals]
puts [format "Partition flops on clk_core: %s ns (view latency %.3f ns)" \
    [join [lmap value $node_arrivals {format %.3f $value}] {, }] $node_latency]
# Register group gates first: each is lifted towards its root mux, then the ungated registers and each gate's
# registers are brought to one mean arrival
set ::removed_tree_cells 0
foreach {label branch mux} [concat $::env(CLOCK_CORE_BRANCHES) $::env(CLOCK_HCLK_BRANCHES)] {
    set mux_net [output_net_of $mux]
    set gates [group_gates $mux_net]
    if {[llength $gates] == 0} {
        continue
    }
    set target [mean_arrival [ungated_sinks $mux_net] 0.0]
    foreach gate $gates {
        lift_gate $gate $mux_net $target
    }
    incr total [equalise_groups $label $mux_net $gates]
}
puts "Clock gates lifted: $::removed_tree_cells tree cells left without a load removed"
foreach {label branch mux} $::env(CLOCK_CORE_BRANCHES) {
    set sinks [tree_sinks [output_net_of $mux]]
    set pin [[$block findInst [lindex [split $branch /] 0]] findITerm [lindex [split $branch /] 1]]
    incr total [balance_branch $label $pin $sinks 0.0 $core_target]
}

# Output buffer clock pins
# The tree builder hangs the SRAM on a short branch of its own, about 0.7 ns ahead of the top's registers.
# Each clock pin gets its own delay cells up to the partitions' flops, which moves it in both modes.
foreach pin_name $::env(CLOCK_SRAM_PINS) {
    lassign [split $pin_name /] inst_name term_name
    set pin [[$block findInst $inst_name] findITerm $term_name]
    set label "sram_[string tolower $term_name]"
    incr total [balance_branch $label $pin [list $pin] 0.0 $core_target]
}

# hclk in functional mode: the free branch is matched to the gated one
set hclk_means {}
foreach {label branch mux} $::env(CLOCK_HCLK_BRANCHES) {
    lappend hclk_means [mean_arrival [tree_sinks [output_net_of $mux]] 0.0]
}
set hclk_target [tcl::mathfunc::max {*}$hclk_means]
foreach {label branch mux} $::env(CLOCK_HCLK_BRANCHES) {
    set sinks [tree_sinks [output_net_of $mux]]
    set pin [[$block findInst [lindex [split $branch /] 0]] findITerm [lindex [split $branch /] 1]]
    incr total [balance_branch $label $pin $sinks 0.0 $hclk_target]
}
unset_case_analysis scan_mode

# Group clocks in shift mode
# Each group's mean arrival, less its own edge within the 40 ns frame, is brought to the latest group.
set_case_analysis 1 scan_mode
set_case_analysis 1 scan_en
estimate_parasitics -placement
set shift_latency [view_latency shift_clk]
set groups {}
for {set k 0} {$k < 4} {incr k} {
    set pin [[$block findInst u_node$k] findITerm shift_clk]
    lappend groups [list node$k $pin [list $pin] [expr {8.0 * $k}] $shift_latency]
}
foreach {label branch mux} $::env(CLOCK_SHIFT_BRANCHES) {
    set pin [[$block findInst [lindex [split $branch /] 0]] findITerm [lindex [split $branch /] 1]]
    lappend groups [list $label $pin [tree_sinks [output_net_of $mux]] 32.0 0.0]
}
set shift_target 0.0
foreach group $groups {
    lassign $group label pin sinks offset extra
    set mean [expr {[mean_arrival $sinks $offset] + $extra}]
    puts [format "Shift group %-24s mean arrival %.3f ns" $label $mean]
    set shift_target [expr {max($shift_target, $mean)}]
}
foreach group $groups {
    lassign $group label pin sinks offset extra
    incr total [balance_branch shift_$label $pin $sinks [expr {$offset - $extra}] $shift_target]
}
unset_case_analysis scan_en
unset_case_analysis scan_mode

puts "Clock balance: $total delay cells"
