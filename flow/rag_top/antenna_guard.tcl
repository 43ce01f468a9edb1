# Antenna cells at the partition pins

# The partition's abstract carries no antenna figures, so a long top net into or out of a partition can break
# the antenna rule in the merged layout while the router's own check passes. Every partition input gets a
# diode beside its pin, and every top gate that a partition output drives gets one beside its input.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::antenna_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set ::antenna_count 0
set clearance [expr {round($::env(ANTENNA_CLEARANCE) * $dbu)}]

proc ::add_diode {net x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $::antenna_master "antenna_guard_$::antenna_count"]
    incr ::antenna_count
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm $::env(ANTENNA_CELL_PIN)] connect $net
}

set inputs 0
set loads 0
foreach node [$block getInsts] {
    if {[[$node getMaster] getName] ne $::env(ANTENNA_BLOCK)} {
        continue
    }
    set box [$node getBBox]
    foreach iterm [$node getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {[$iterm isInputSignal]} {
            if {[$pin xMin] > ([$box xMin] + [$box xMax]) / 2} {
                set x [expr {[$box xMax] + $clearance}]
            } else {
                set x [expr {[$box xMin] - $clearance - [$::antenna_master getWidth]}]
            }
            add_diode $net $x $y
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne $::env(ANTENNA_BLOCK)} {
                    lassign [[$load getInst] getLocation] x y
                    add_diode $net $x $y
                    incr loads
                }
            }
        }
    }
}
puts "Antenna cells: $inputs at partition inputs, $loads at gates that partitions drive"

global_connect
detailed_placement
check_placement -verbose
