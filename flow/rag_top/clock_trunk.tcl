# Clock trunks of the top, built before the tree builder runs below the root muxes

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::trunk_cell [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]

proc ::to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

proc ::pin_of {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "clock trunk: no instance $inst_name"
    }
    return [$inst findITerm $pin_name]
}

proc ::pin_y {iterm} {
    set box [$iterm getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDefUnits]}]
}

proc ::output_net_of {inst_name} {
    foreach iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "clock trunk: $inst_name drives no net"
}

# A trunk buffer at x y (um) on input_net, driving a new net named after it. Net and cell must not share a
# name, because a netlist reader then stops on the second declaration.
proc ::trunk_buffer {name x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $::trunk_cell $name]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    lappend ::trunk_cells $name
    return $net
}

proc ::move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

set ::trunk_cells {}
set spine_x 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rag_node"} {
        set spine_x [expr {max($spine_x, double([[$inst getBBox] xMax]) / $dbu)}]
    }
}
set trunk_x [expr {$spine_x + $::env(CLOCK_TRUNK_OFFSET)}]
set root_box [[$block findInst $::env(CLOCK_ROOT_CENTRE)] getBBox]
set root_x [expr {double([$root_box xMin]) / $dbu}]
set root_y [expr {double([$root_box yMin]) / $dbu}]

# Core clock H-tree
# The port on the east edge feeds the centre of the H, which branches north and south, and each arm
# branches again to two partition clock pins. Every pin sees the same four buffers and the same lengths.
set core_net [[$block findBTerm clk_core] getNet]
set node_pins {}
set top_pins {}
foreach iterm [$core_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "rag_node"} {
        lappend node_pins $iterm
    } else {
        lappend top_pins $iterm
    }
}
set node_pins [lsort -command {apply {{a b} {expr {[pin_y $a] < [pin_y $b] ? -1 : 1}}}} $node_pins]
if {[llength $node_pins] != 4} {
    error "clock trunk: clk_core reaches [llength $node_pins] partition pins, not four"
}
set heights [lmap iterm $node_pins {pin_y $iterm}]
set south_y [expr {([lindex $heights 0] + [lindex $heights 1]) / 2.0}]
set north_y [expr {([lindex $heights 2] + [lindex $heights 3]) / 2.0}]
set centre_y [expr {($south_y + $north_y) / 2.0}]

foreach iterm [concat $node_pins $top_pins] {
    $iterm disconnect
}
set centre [trunk_buffer clock_h_centre $trunk_x $centre_y $core_net]
set arm(south) [trunk_buffer clock_h_south_mid $trunk_x [expr {($centre_y + $south_y) / 2.0}] $centre]
set arm(north) [trunk_buffer clock_h_north_mid $trunk_x [expr {($centre_y + $north_y) / 2.0}] $centre]
set arm(south) [trunk_buffer clock_h_south $trunk_x $south_y $arm(south)]
set arm(north) [trunk_buffer clock_h_north $trunk_x $north_y $arm(north)]
foreach iterm $node_pins height $heights side {south south north north} {
    set node [[$iterm getInst] getName]
    move_loads [list $iterm] [trunk_buffer clock_h_$node $trunk_x $height $arm($side)]
}

# The top's own root cells hang on the centre of the H through one buffer beside them. The balance step
# after the tree adds the delay that matches them to the partitions.
move_loads $top_pins [trunk_buffer clock_root_core $root_x [expr {$root_y - 4.0}] $centre]

# Partition shift clocks
# Each group clock runs from its gate at the centre of the spine down a copy of the H-tree path to its own
# partition, so the four shift clocks see the same buffers and lengths as each other and as clk_core.
set shift_pins {}
for {set k 0} {$k < 4} {incr k} {
    lappend shift_pins [pin_of u_node$k shift_clk]
}
set heights [lmap iterm $shift_pins {pin_y $iterm}]
set south_y [expr {([lindex $heights 0] + [lindex $heights 1]) / 2.0}]
set north_y [expr {([lindex $heights 2] + [lindex $heights 3]) / 2.0}]
set centre_y [expr {($south_y + $north_y) / 2.0}]
for {set k 0} {$k < 4} {incr k} {
    set iterm [lindex $shift_pins $k]
    set height [lindex $heights $k]
    set arm_y [expr {$k < 2 ? $south_y : $north_y}]
    set x [expr {$trunk_x + $::env(CLOCK_TRUNK_STEP) * ($k + 1)}]
    set net [$iterm getNet]
    $iterm disconnect
    set net [trunk_buffer shift_h_node${k}_centre $x $centre_y $net]
    set net [trunk_buffer shift_h_node${k}_mid $x [expr {($centre_y + $arm_y) / 2.0}] $net]
    set net [trunk_buffer shift_h_node${k}_arm $x $arm_y $net]
    move_loads [list $iterm] [trunk_buffer shift_h_node${k} $x $height $net]
}

# Shift clock of the top group
# The core muxes sit beside the gate. The hclk muxes sit at the south edge, reached by repeaters.
set top_gate_net [output_net_of $::env(CLOCK_GATE_TOP)]
set core_muxes {}
set hclk_muxes {}
foreach iterm [$top_gate_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set hclk_side 0
    foreach pattern $::env(CLOCK_HCLK_MUXES) {
        if {[string match $pattern [[$iterm getInst] getName]]} {
            set hclk_side 1
        }
    }
    if {$hclk_side} {
        lappend hclk_muxes $iterm
    } else {
        lappend core_muxes $iterm
    }
}
foreach iterm [concat $core_muxes $hclk_muxes] {
    $iterm disconnect
}
move_loads $core_muxes [trunk_buffer shift_root_core [expr {$root_x + 12.0}] [expr {$root_y + 8.0}] $top_gate_net]
set hclk_box [[[lindex $hclk_muxes 0] getInst] getBBox]
set hclk_x [expr {double([$hclk_box xMin]) / $dbu}]
set hclk_y [expr {double([$hclk_box yMin]) / $dbu}]
set span [expr {$root_y - $hclk_y}]
set steps [expr {int(ceil($span / $::env(CLOCK_REPEATER_DISTANCE)))}]
set net $top_gate_net
for {set k 1} {$k <= $steps} {incr k} {
    set net [trunk_buffer shift_root_hclk_$k $hclk_x [expr {$root_y - $span * $k / double($steps)}] $net]
}
move_loads $hclk_muxes $net

# Test clock from the south edge to the scan control
set test_net [[$block findBTerm test_clk] getNet]
set gates {}
set ring {}
foreach iterm [$test_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_lgcp_1"} {
        lappend gates $iterm
    } else {
        lappend ring $iterm
    }
}
foreach iterm [concat $gates $ring] {
    $iterm disconnect
}
set test_box [[lindex [[$block findBTerm test_clk] getBPins] 0] getBBox]
set test_x [expr {double([$test_box xMin]) / $dbu}]
set span $root_y
set steps [expr {int(ceil($span / $::env(CLOCK_REPEATER_DISTANCE)))}]
set net $test_net
for {set k 1} {$k < $steps} {incr k} {
    set net [trunk_buffer test_clock_$k $test_x [expr {$span * $k / double($steps)}] $net]
}
move_loads $gates [trunk_buffer test_clock_gates [expr {$root_x - 12.0}] [expr {$root_y + 8.0}] $net]
move_loads $ring [trunk_buffer test_clock_ring [expr {$root_x - 12.0}] [expr {$root_y - 8.0}] $net]

puts "Clock trunks: [llength $::trunk_cells] buffers"

# Trees below the root muxes
# The tree builder takes only the nets that the muxes drive, and leaves the trunks above as they are.
set tree_nets {}
foreach mux $::env(CLOCK_TREE_MUXES) {
    lappend tree_nets [[output_net_of $mux] getName]
}

# Register group gates below the muxes
# A net behind a clock gate gets a tree only when it is listed, so each gate's output joins the list.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CLOCK_GROUP_GATE_CELL)} {
        lappend tree_nets [[output_net_of [$inst getName]] getName]
    }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    {*}$::env(CTS_MORE_ARGS) -clk_nets $tree_nets]
puts "Clock trees on: [join $tree_nets {, }]"
