# Rows and placement blockages

# The kit has no tap or end cap cells, so the rows are only cut.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# West of each partition the rows beside its link pins run on towards the partition's edge, so that a spare
# group, whose flop is 13.92 um wide, fits into the 15 um margin there. They stop SPARE_LINK_GAP short of it:
# the cells' NWell reaches 0.24 um past the row and the partition's starts 1.68 um inside its edge, and the
# kit wants 1.8 um of PWell between the two (NW.b1).
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reach [expr {round($::env(SPARE_LINK_ROWS) * $dbu)}]
set gap [expr {round($::env(SPARE_LINK_GAP) * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SPARE_LINK_MASTER)} {
        continue
    }
    set edge [[$inst getBBox] xMin]
    set low ""
    set high ""
    foreach iterm [$inst getITerms] {
        if {[string match $::env(SPARE_LINK_PINS) [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
            set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
        }
    }
    set extended 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] >= $edge || [$box yMax] < $low - $reach || [$box yMin] > $high + $reach} {
            continue
        }
        set site [$row getSite]
        lassign [$row getOrigin] x y
        set count [expr {($edge - $gap - $x) / [$site getWidth]}]
        set name [$row getName]
        set orient [$row getOrient]
        set direction [$row getDirection]
        set spacing [$row getSpacing]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site $x $y $orient $direction $count $spacing
        incr extended
    }
    puts "Rows: $extended rows west of [$inst getName] run towards its edge"
}

# The channels and the margins north and south of the stack carry no logic, only supply bridges and taps,
# so they are closed to the placer. The west margin stays open for the link inputs.
set die [$block getDieArea]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rag_node"} {
        lappend boxes [$inst getBBox]
    }
}
set boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes]
set x0 [[lindex $boxes 0] xMin]
set x1 [[lindex $boxes 0] xMax]
set gaps [list [list [$die yMin] [[lindex $boxes 0] yMin]]]
for {set k 1} {$k < [llength $boxes]} {incr k} {
    lappend gaps [list [[lindex $boxes [expr {$k - 1}]] yMax] [[lindex $boxes $k] yMin]]
}
lappend gaps [list [[lindex $boxes end] yMax] [$die yMax]]
foreach gap $gaps {
    lassign $gap y0 y1
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
puts "Blockages: [llength $gaps] over the channels and margins west of the spine"
