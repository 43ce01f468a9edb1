# Spare cell groups, fixed before the clock tree
#
# Every standard cell must have a whole group within SPARE_REACH, measured from the cell's centre to the
# farthest corner of the group. Groups go first beside each SRAM's read port and at the partitions' link
# pins, then on a staggered lattice over the cells that are still out of reach, and every lattice group that
# no cell needs is dropped. The stage aims SPARE_MARGIN inside the reach, because legalisation and the later
# stages move and add cells.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::spare_target [expr {($::env(SPARE_REACH) - $::env(SPARE_MARGIN)) * $dbu}]

# Members in placing order, with the tie of each input. Liberty gives every output a fanout limit of 8, tie
# cells included, so a group has two tie cells of each kind. The flop's clock and data are low, its reset
# inactive, and every output stays open.
set ::spare_members {
    tielo_0  sg13g2_tielo          {}
    nand2_0  sg13g2_nand2_2        {A tielo_0 B tielo_0}
    nand2_1  sg13g2_nand2_2        {A tielo_0 B tielo_0}
    nor2_0   sg13g2_nor2_2         {A tielo_0 B tielo_0}
    nor2_1   sg13g2_nor2_2         {A tielo_0 B tielo_0}
    tielo_1  sg13g2_tielo          {}
    and3     sg13g2_and3_2         {A tielo_1 B tielo_1 C tielo_1}
    a21oi    sg13g2_a21oi_1        {A1 tielo_1 A2 tielo_1 B1 tielo_1}
    dfrbp    sg13g2_dfrbp_1        {D tielo_1 CLK tielo_1 RESET_B tiehi_1}
    tiehi_0  sg13g2_tiehi          {}
    o21ai    sg13g2_o21ai_1        {A1 tiehi_0 A2 tiehi_0 B1 tiehi_0}
    inv_0    sg13g2_inv_4          {A tiehi_0}
    inv_1    sg13g2_inv_4          {A tiehi_0}
    buf      sg13g2_buf_4          {A tiehi_0}
    mux2     sg13g2_mux2_2         {A0 tiehi_0 A1 tiehi_0 S tiehi_1}
    tiehi_1  sg13g2_tiehi          {}
    xor2     sg13g2_xor2_1         {A tiehi_1 B tiehi_1}
    dlygate  sg13g2_dlygate4sd3_1  {A tiehi_1}
    diode    sg13g2_antennanp      {A tiehi_1}
}
set ::spare_tie_pins {tielo_0 L_LO tielo_1 L_LO tiehi_0 L_HI tiehi_1 L_HI}

# Rows by height, each with its segments
set ::spare_rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$row getOrient] \
        [[$row getSite] getWidth]]
}
set ::spare_row_heights [lsort -integer [dict keys $::spare_rows]]

# What a group must not overlap: placement blockages and fixed cells. The rows are already cut around the
# macros.
set ::spare_obstacles {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} {
        continue
    }
    set box [$blockage getBBox]
    lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] ne "BLOCK" && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Members packed into rows no wider than the limit: a list of {width roles}
proc ::spare_shape {limit} {
    set rows {}
    set row {}
    set width 0
    foreach {role master ties} $::spare_members {
        set cell_width [[[ord::get_db] findMaster $master] getWidth]
        if {$row ne {} && $width + $cell_width > $limit} {
            lappend rows [list $width $row]
            set row {}
            set width 0
        }
        lappend row $role
        incr width $cell_width
    }
    lappend rows [list $width $row]
    return $rows
}

proc ::spare_overlaps {x0 y0 x1 y1} {
    foreach box $::spare_obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 1
        }
    }
    return 0
}

# The row segment at height y that holds x0 to x1, or nothing
proc ::spare_segment {y x0 x1} {
    if {![dict exists $::spare_rows $y]} {
        return {}
    }
    foreach segment [dict get $::spare_rows $y] {
        lassign $segment sx0 sx1
        if {$x0 >= $sx0 && $x1 <= $sx1} {
            return $segment
        }
    }
    return {}
}

# The free place nearest a point for a group of this shape, as {rows box}: each row is {y orient x roles}
proc ::spare_find_place {x y shape} {
    set window [expr {200 * [[ord::get_db_block] getDefUnits]}]
    set width [tcl::mathfunc::max {*}[lmap row $shape {lindex $row 0}]]
    set heights $::spare_row_heights
    set candidates {}
    for {set k 0} {$k + [llength $shape] <= [llength $heights]} {incr k} {
        set y0 [lindex $heights $k]
        if {abs($y0 - $y) > $window} {
            continue
        }
        foreach segment [dict get $::spare_rows $y0] {
            lassign $segment sx0 sx1 sy1 orient site
            set step [expr {4 * $site}]
            set px [expr {$sx0 + max(0, ($x - $width / 2 - $window - $sx0) / $step) * $step}]
            for {} {$px + $width <= $sx1 && $px <= $x + $window} {incr px $step} {
                set dx [expr {double($px + $width / 2 - $x)}]
                set dy [expr {double($y0 - $y)}]
                lappend candidates [list [expr {$dx * $dx + $dy * $dy}] $px $k]
            }
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance px k
        set rows {}
        set top [lindex $heights $k]
        foreach row $shape {
            lassign $row row_width roles
            set y0 [lindex $heights $k]
            set segment [spare_segment $y0 $px [expr {$px + $row_width}]]
            if {$segment eq {} || $y0 != $top} {
                set rows {}
                break
            }
            lassign $segment sx0 sx1 top orient
            lappend rows [list $y0 $orient $px $roles]
            incr k
        }
        set box [list $px [lindex $rows 0 0] [expr {$px + $width}] $top]
        if {$rows ne {} && ![spare_overlaps {*}$box]} {
            return [list $rows $box]
        }
    }
    set dbu [[ord::get_db_block] getDefUnits]
    error [format "no free place for a spare group near %.1f %.1f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Groups found so far, as {id rows box}. One site of clearance keeps the next group off this one's pins.
set ::spare_groups {}
proc ::spare_add {id x y shape} {
    lassign [spare_find_place $x $y $shape] rows box
    lappend ::spare_groups [list $id $rows $box]
    lassign $box x0 y0 x1 y1
    lappend ::spare_obstacles [list [expr {$x0 - 480}] $y0 [expr {$x1 + 480}] $y1]
    return $box
}

# Reach from a point to the farthest corner of a group's box
proc ::spare_reach {x y box} {
    lassign $box x0 y0 x1 y1
    set dx [expr {double(max(abs($x - $x0), abs($x - $x1)))}]
    set dy [expr {double(max(abs($y - $y0), abs($y - $y1)))}]
    return [expr {sqrt($dx * $dx + $dy * $dy)}]
}

# Cells that no group reaches, of those given
proc ::spare_out_of_reach {cells boxes} {
    set left {}
    foreach cell $cells {
        set covered 0
        foreach box $boxes {
            if {[spare_reach {*}$cell $box] <= $::spare_target} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend left $cell
        }
    }
    return $left
}

proc ::by_name {a b} {
    string compare [$a getName] [$b getName]
}

# Standard cells that a group must reach
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || [string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "Spare groups: [llength $cells] standard cells to reach"

# Later stages put a diode and hold buffers beside each partition input (ANTENNA_CLEARANCE out from the
# partition's edge), where no cell stands yet, so those places must be reached too.
if {$::env(SPARE_LINK_MASTER) ne ""} {
    set clearance [expr {[info exists ::env(ANTENNA_CLEARANCE)] ? round($::env(ANTENNA_CLEARANCE) * $dbu) : 0}]
    set pin_places 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(SPARE_LINK_MASTER)} {
            continue
        }
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
                continue
            }
            set pin [$iterm getBBox]
            if {[$pin xMin] > ([$box xMin] + [$box xMax]) / 2} {
                set x [expr {[$box xMax] + $clearance}]
            } else {
                set x [expr {[$box xMin] - $clearance}]
            }
            lappend cells [list $x [expr {([$pin yMin] + [$pin yMax]) / 2}]]
            incr pin_places
        }
    }
    puts "Spare groups: $pin_places places beside partition inputs to reach"
}

set row_height [expr {[lindex $::spare_row_heights 1] - [lindex $::spare_row_heights 0]}]
set wide [spare_shape [expr {round($::env(SPARE_GROUP_WIDTH) * $dbu)}]]

# Beside each SRAM's read port, at the pin that enables the read
set sram 0
foreach inst [lsort -command by_name [$block getInsts]] {
    if {[string match $::env(SPARE_SRAM_MASTER) [[$inst getMaster] getName]]} {
        set pin [[$inst findITerm $::env(SPARE_SRAM_PIN)] getBBox]
        spare_add sram$sram [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] $wide
        incr sram
    }
}

# At the link pins of each partition, in the margin west of it, just north of the pins. The margin is
# narrower than a wide group, so this group stands in more rows.
if {$::env(SPARE_LINK_MASTER) ne ""} {
    set link 0
    foreach inst [lsort -command by_name [$block getInsts]] {
        if {[[$inst getMaster] getName] ne $::env(SPARE_LINK_MASTER)} {
            continue
        }
        set high ""
        foreach iterm [$inst getITerms] {
            if {[string match $::env(SPARE_LINK_PINS) [[$iterm getMTerm] getName]]} {
                set box [$iterm getBBox]
                set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
            }
        }
        if {$high eq ""} {
            error "[$inst getName] has no pin $::env(SPARE_LINK_PINS)"
        }
        set y [expr {$high + $row_height}]
        set y [lindex $::spare_row_heights [lsearch -bisect -integer $::spare_row_heights $y]]
        set segment [lindex [lsort -integer -index 0 [dict get $::spare_rows $y]] 0]
        set narrow [spare_shape [expr {[lindex $segment 1] - [lindex $segment 0]}]]
        spare_add link$link [lindex $segment 0] $y $narrow
        incr link
    }
}
set left [spare_out_of_reach $cells [lmap group $::spare_groups {lindex $group 2}]]

# Staggered lattice over the cells still out of reach. Columns stand cx apart and groups d apart in a
# column, every other column shifted by d / 2. With R the aim less half the group's diagonal, a point halfway
# between two groups of the outer column and cx / 2 outside it lies within R if (cx / 2)^2 + (d / 2)^2 <= R^2,
# and the centre of the triangle between two columns if (cx^2 + d^2 / 4) / (2 cx) <= R.
if {$left ne {}} {
    set xs [lmap cell $left {lindex $cell 0}]
    set ys [lmap cell $left {lindex $cell 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set group_width [tcl::mathfunc::max {*}[lmap row $wide {lindex $row 0}]]
    set radius [expr {$::spare_target - hypot($group_width, [llength $wide] * $row_height) / 2}]
    set best ""
    for {set columns 1} {$columns <= 40} {incr columns} {
        set cx [expr {double($x1 - $x0) / $columns}]
        if {$cx / 2 >= $radius} {
            continue
        }
        set d [expr {2 * sqrt($radius * $radius - $cx * $cx / 4)}]
        if {$columns > 1} {
            set d [expr {min($d, 2 * sqrt(max(0.0, 2 * $cx * $radius - $cx * $cx)))}]
        }
        set count [expr {$columns * (int(ceil(($y1 - $y0) / $d)) + 1)}]
        if {$d > 0 && ($best eq "" || $count < [lindex $best 0])} {
            set best [list $count $columns $cx $d]
        }
    }
    lassign $best count columns cx d
    puts [format "Spare lattice: %d columns %.1f um apart, groups %.1f um apart in a column" \
        $columns [expr {$cx / $dbu}] [expr {$d / $dbu}]]
    set lattice 0
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + ($column + 0.5) * $cx}]
        for {set y [expr {$y0 - ($column % 2) * $d / 2}]} {$y <= $y1 + $d / 2} {set y [expr {$y + $d}]} {
            foreach cell $left {
                if {hypot([lindex $cell 0] - $x, [lindex $cell 1] - $y) <= $radius} {
                    spare_add lattice$lattice [expr {round($x)}] [expr {round($y)}] $wide
                    incr lattice
                    break
                }
            }
        }
    }
}

# More groups at cells still out of reach, where a lattice group had to move
set left [spare_out_of_reach $left [lmap group $::spare_groups {lindex $group 2}]]
for {set extra 0} {$left ne {}} {incr extra} {
    if {$extra == 50} {
        error "spare groups: [llength $left] cells still out of reach after 50 more groups"
    }
    set box [spare_add extra$extra {*}[lindex $left 0] $wide]
    set left [spare_out_of_reach $left [list $box]]
}

# Lattice groups that no cell needs are dropped, those that reach the fewest cells first
set reached [dict create]
set reaching [dict create]
foreach group $::spare_groups {
    dict set reached [lindex $group 0] {}
}
set index 0
foreach cell $cells {
    foreach group $::spare_groups {
        if {[spare_reach {*}$cell [lindex $group 2]] <= $::spare_target} {
            dict lappend reached [lindex $group 0] $index
            dict lappend reaching $index [lindex $group 0]
        }
    }
    incr index
}
set candidates {}
foreach group $::spare_groups {
    set id [lindex $group 0]
    if {[regexp {^(lattice|extra)} $id]} {
        lappend candidates [list [llength [dict get $reached $id]] $id]
    }
}
set dropped {}
foreach candidate [lsort -integer -index 0 $candidates] {
    set id [lindex $candidate 1]
    set needed 0
    foreach cell [dict get $reached $id] {
        if {[llength [dict get $reaching $cell]] == 1} {
            set needed 1
            break
        }
    }
    if {!$needed} {
        foreach cell [dict get $reached $id] {
            dict set reaching $cell [lsearch -all -inline -not -exact [dict get $reaching $cell] $id]
        }
        lappend dropped $id
    }
}

# Kept lattice groups are numbered from west to east, then south to north
set kept {}
set lattice {}
foreach group $::spare_groups {
    if {[lindex $group 0] in $dropped} {
        continue
    } elseif {[regexp {^(lattice|extra)} [lindex $group 0]]} {
        lappend lattice [list [lindex $group 2 0] [lindex $group 2 1] $group]
    } else {
        lappend kept $group
    }
}
set number 0
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $lattice]] {
    lappend kept [lreplace [lindex $entry 2] 0 0 [format g%02d $number]]
    incr number
}
puts "Spare groups: [llength $dropped] lattice groups dropped, [llength $kept] kept"

# Cells, ties and fixed places. Gates and ties are dont_touch; the flop is not, because a dont_touch flop
# stops the tree builder, and its tied pins keep the tree and repair away from it.
set db [ord::get_db]
set area 0.0
foreach group $kept {
    lassign $group id rows box
    set insts [dict create]
    foreach row $rows {
        lassign $row y orient x roles
        foreach role $roles {
            set master [$db findMaster [lindex $::spare_members [expr {[lsearch -exact $::spare_members $role] + 1}]]]
            set inst [odb::dbInst_create $block $master spare_${id}_$role]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict set insts $role $inst
            incr x [$master getWidth]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    set nets [dict create]
    foreach {tie pin} $::spare_tie_pins {
        set net [odb::dbNet_create $block spare_${id}_[string map {tielo low tiehi high} $tie]]
        [[dict get $insts $tie] findITerm $pin] connect $net
        dict set nets $tie $net
    }
    foreach {role master ties} $::spare_members {
        foreach {pin tie} $ties {
            [[dict get $insts $role] findITerm $pin] connect [dict get $nets $tie]
        }
    }
    dict for {role inst} $insts {
        if {$role ne "dfrbp"} {
            $inst setDoNotTouch 1
        }
    }
    dict for {tie net} $nets {
        $net setDoNotTouch 1
    }
    lassign $box x0 y0 x1 y1
    puts [format "Spare group %s at %.2f %.2f to %.2f %.2f" $id [expr {double($x0) / $dbu}] \
        [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}
global_connect

# Reach of the kept groups
set worst 0.0
foreach cell $cells {
    set nearest ""
    foreach group $kept {
        set reach [spare_reach {*}$cell [lindex $group 2]]
        if {$nearest eq "" || $reach < $nearest} {
            set nearest $reach
        }
    }
    set worst [expr {max($worst, $nearest)}]
}
puts [format "Spare groups: %d groups, %.0f um2, largest reach %.1f um (aim %.1f um)" [llength $kept] $area \
    [expr {$worst / $dbu}] [expr {$::spare_target / $dbu}]]
