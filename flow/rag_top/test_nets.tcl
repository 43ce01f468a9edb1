# Repeaters on the scan inputs of the partitions, ahead of repair

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set repeater [[ord::get_db] findMaster $::env(TEST_REPEATER_CELL)]
set spacing [expr {$::env(TEST_REPEATER_DISTANCE) * $dbu}]

# The port buffer of the stock flow is the weakest buffer, and it drives the wire from the south pins
# towards a partition's east edge, so it is made as strong as the repeaters behind it.
set added 0
for {set bit 0} {$bit < 16} {incr bit} {
    set port [$block findBTerm "$::env(SCAN_IN_PORT)\[$bit\]"]
    set port_buffer ""
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set port_buffer [$iterm getInst]
        }
    }
    if {$port_buffer eq ""} {
        error "test nets: [$port getName] drives no buffer"
    }
    if {[string match sg13g2_buf* [[$port_buffer getMaster] getName]]} {
        $port_buffer swapMaster $repeater
    }

    # Timing-driven placement may already have put buffers on the way, so the repeaters start at the last
    # of them.
    set driver $port_buffer
    set sink ""
    while {$sink eq ""} {
        set net [[$driver findITerm X] getNet]
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} {
                set sink $iterm
            } elseif {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$sink eq "" && $next eq ""} {
            break
        }
        if {$sink eq ""} {
            set driver $next
        }
    }
    if {$sink eq ""} {
        puts "Test nets: [$port getName] reaches no partition pin through buffers, left as it is"
        continue
    }

    lassign [$driver getLocation] x0 y0
    lassign [$sink getAvgXY] found x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int($length / $spacing)}]

    # Repeaters go on the straight line from the last buffer to the partition pin, and placement then
    # legalizes them.
    $sink disconnect
    for {set step 1} {$step <= $count} {incr step} {
        set fraction [expr {double($step) / ($count + 1)}]
        set name "scan_in_repeater_${bit}_$step"
        set inst [odb::dbInst_create $block $repeater $name]
        $inst setLocation [expr {int($x0 + ($x1 - $x0) * $fraction)}] [expr {int($y0 + ($y1 - $y0) * $fraction)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_out]
        [$inst findITerm X] connect $net
        incr added
    }
    $sink connect $net
    puts [format "Test nets: %s, %.0f um to %s, %d repeaters" [$port getName] [expr {double($length) / $dbu}] \
        [[$sink getInst] getName]/[[$sink getMTerm] getName] $count]
}
puts "Test nets: $added repeaters"
