# Rows and placement blockages

# The kit has no tap or end cap cells, so the rows are only cut.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# The channels and the margins north and south of the stack carry no logic, only supply bridges and taps,
# so they are closed to the placer. The west margin stays open for the link inputs.
set block [ord::get_db_block]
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
