# Clock root cells

set block [ord::get_db_block]
set die [$block getDieArea]

proc ::cells_matching {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    if {[llength $found] == 0} {
        error "no cell matches $patterns"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Cells go side by side from x in the row that holds y, and stay fixed through placement.
proc ::place_in_row {cells x y} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            set site [[$row getSite] getWidth]
            set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
            foreach inst $cells {
                $inst setOrient [$row getOrient]
                $inst setLocation $x [$box yMin]
                $inst setPlacementStatus FIRM
                set x [expr {$x + [[$inst getMaster] getWidth]}]
                puts [format "Root cell %s at %.2f %.2f" [$inst getName] \
                    [expr {double([lindex [$inst getLocation] 0]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
            }
            return [$box yMax]
        }
    }
    error "no row holds [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
}

set spine_x 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rag_node"} {
        set spine_x [expr {max($spine_x, [[$inst getBBox] xMax])}]
    }
}
set centre_x [expr {($spine_x + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# The core roots and the five shift clock gates meet at the centre of the spine, where the H-tree branches
# to the four partition clock pins and the top's own trees. Keeping the gates together keeps the five
# shift trees matched, which the stagger between groups depends on.
set above [place_in_row [cells_matching $::env(ROOT_CELLS_CORE)] $centre_x $centre_y]
place_in_row [cells_matching $::env(ROOT_CELLS_SCAN)] $centre_x $above

# The register port clock roots sit beside the hclk pin.
set hclk [$block findBTerm hclk]
set hclk_box [[lindex [$hclk getBPins] 0] getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
place_in_row [cells_matching $::env(ROOT_CELLS_HCLK)] [$hclk_box xMin] [expr {[$die yMin] + 6 * $row_height}]
