# Channel bridges and edge taps

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]

proc ::supply_wire {net} {
    foreach swire [$net getSWires] {
        return $swire
    }
    return [odb::dbSWire_create $net ROUTED]
}

# TopMetal1 supply pins of a placed partition, as {net x0 x1 y0 y1}, for R0 and MX
proc ::supply_straps {inst layer} {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
        error "[$inst getName] is placed $orient, and only R0 and MX are bridged"
    }
    set straps [dict create]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [[$inst findITerm [$mterm getName]] getNet]
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $layer} {
                    continue
                }
                set x0 [expr {[$box xMin] + [$shape xMin]}]
                set x1 [expr {[$box xMin] + [$shape xMax]}]
                if {$orient eq "R0"} {
                    set y0 [expr {[$box yMin] + [$shape yMin]}]
                    set y1 [expr {[$box yMin] + [$shape yMax]}]
                } else {
                    set y0 [expr {[$box yMax] - [$shape yMax]}]
                    set y1 [expr {[$box yMax] - [$shape yMin]}]
                }
                set key [list $net $x0 $x1]
                if {[dict exists $straps $key]} {
                    lassign [dict get $straps $key] low high
                    set y0 [expr {min($y0, $low)}]
                    set y1 [expr {max($y1, $high)}]
                }
                dict set straps $key [list $y0 $y1]
            }
        }
    }

    # An abstract may give a strap as its full length and as end pieces too, so pieces in line are joined.
    set joined {}
    dict for {key span} $straps {
        lappend joined [concat $key $span]
    }
    return $joined
}

# Bridges
# The grid's own TopMetal1 pieces in the channels and margins stop short of the partitions. Bridges close
# those gaps: each one abuts a partition strap end to end, so it never enters the partition's obstruction,
# and runs across the channel to the next partition or across the margin to the die edge.
set nodes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rag_node"} {
        lappend nodes $inst
    }
}
set nodes [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $nodes]
set bridges 0
set unbridged 0
foreach inst $nodes {
    set box [$inst getBBox]
    set above [$die yMax]
    foreach other $nodes {
        if {[[$other getBBox] yMin] >= [$box yMax]} {
            set above [expr {min($above, [[$other getBBox] yMin])}]
        }
    }
    set below [$die yMin]
    foreach other $nodes {
        if {[[$other getBBox] yMax] <= [$box yMin]} {
            set below [expr {max($below, [[$other getBBox] yMax])}]
        }
    }
    foreach strap [supply_straps $inst $top_metal1] {
        lassign $strap net x0 x1 y0 y1
        if {$y1 == [$box yMax]} {
            odb::dbSBox_create [supply_wire $net] $top_metal1 $x0 $y1 $x1 $above STRIPE
            incr bridges
        } else {
            incr unbridged
        }
        if {$below == [$die yMin]} {
            if {$y0 == [$box yMin]} {
                odb::dbSBox_create [supply_wire $net] $top_metal1 $x0 $below $x1 $y0 STRIPE
                incr bridges
            } else {
                incr unbridged
            }
        }
    }
}
puts "Bridges: $bridges, partition strap ends left unbridged: $unbridged"

# Taps
# Each rail is fed at five TopMetal2 taps on the north and south edges. A tap reaches the die edge from the
# outermost strap of its rail, or from the next strap inward through a gap cut into the outermost one, so
# both rails are fed on one edge without a short.
proc ::strap_boxes {layer} {
    set found {}
    foreach name {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} {
                    lappend found $sbox
                }
            }
        }
    }
    return $found
}

# Rows of straps from the given edge inwards, each as {yMin yMax}
proc ::edge_rows {layer edge} {
    set rows {}
    foreach sbox [strap_boxes $layer] {
        set row [list [$sbox yMin] [$sbox yMax]]
        if {$row ni $rows} {
            lappend rows $row
        }
    }
    set rows [lsort -integer -index 0 $rows]
    if {$edge eq "north"} {
        set rows [lreverse $rows]
    }
    return $rows
}

proc ::boxes_in_row {layer row x0 x1} {
    set found {}
    foreach sbox [strap_boxes $layer] {
        if {[list [$sbox yMin] [$sbox yMax]] eq $row && [$sbox xMin] < $x1 && [$sbox xMax] > $x0} {
            lappend found $sbox
        }
    }
    return $found
}

proc ::via_top_layer {sbox} {
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
    }
    return [$via getTopLayer]
}

# Opens the row between x0 and x1, with the vias that landed there.
proc ::cut_row {layer row x0 x1} {
    lassign $row y0 y1
    foreach sbox [boxes_in_row $layer $row $x0 $x1] {
        set swire [$sbox getSWire]
        set orphans {}
        foreach other [$swire getWires] {
            if {[$other isVia] && [via_top_layer $other] eq $layer && [$other xMax] > $x0 && [$other xMin] < $x1 \
                    && [$other yMax] > $y0 && [$other yMin] < $y1} {
                lappend orphans $other
            }
        }
        foreach via $orphans {
            odb::dbSBox_destroy $via
        }
        set box_x0 [$sbox xMin]
        set box_x1 [$sbox xMax]
        odb::dbSBox_destroy $sbox
        if {$box_x0 < $x0} {
            odb::dbSBox_create $swire $layer $box_x0 $y0 $x0 $y1 STRIPE
        }
        if {$box_x1 > $x1} {
            odb::dbSBox_create $swire $layer $x1 $y0 $box_x1 $y1 STRIPE
        }
    }
}

proc ::add_tap {net layer x0 y0 x1 y1} {
    set block [ord::get_db_block]
    odb::dbSBox_create [supply_wire $net] $layer $x0 $y0 $x1 $y1 STRIPE
    set bterm [$block findBTerm [$net getName]]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net [$net getName]]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
        $bterm setSpecial
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
}

# The grid comes with a pin on every strap end at the east and west edges, which would feed the rails
# from there. Those pins go, so that the taps alone feed the grid.
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}

set tap_width [expr {round($::env(PDN_TAP_WIDTH) * $dbu)}]
set clearance [expr {round($::env(PDN_TAP_CLEARANCE) * $dbu)}]
foreach edge {north south} {
    set rails $::env(PDN_TAPS_[string toupper $edge])
    set rows [edge_rows $top_metal2 $edge]
    set index 0
    foreach rail $rails {
        set net [$block findNet $rail]
        set centre [expr {[$die xMin] + [$die dx] * (2 * $index + 1) / (2 * [llength $rails])}]
        # A tenth of the die width need not fall on the manufacturing grid, so taps sit on whole microns.
        set centre [expr {round(double($centre) / $dbu) * $dbu}]
        set x0 [expr {$centre - $tap_width / 2}]
        set x1 [expr {$x0 + $tap_width}]
        incr index

        # The first row inwards whose strap under the tap belongs to this rail
        set landing ""
        set crossed {}
        foreach row [lrange $rows 0 2] {
            set under [boxes_in_row $top_metal2 $row $x0 $x1]
            if {[llength $under] == 0} {
                continue
            }
            if {[[[lindex $under 0] getSWire] getNet] eq $net} {
                set landing $row
                break
            }
            lappend crossed $row
        }
        if {$landing eq ""} {
            error "no $rail strap under the tap at [expr {$centre / $dbu}] on the $edge edge"
        }
        foreach row $crossed {
            cut_row $top_metal2 $row [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]
        }
        if {$edge eq "north"} {
            add_tap $net $top_metal2 $x0 [lindex $landing 0] $x1 [$die yMax]
        } else {
            add_tap $net $top_metal2 $x0 [$die yMin] $x1 [lindex $landing 1]
        }
        puts [format "Tap %s on the %s edge at x %.2f, %d strap(s) crossed" $rail $edge [expr {$centre / $dbu}] \
            [llength $crossed]]
    }
}
