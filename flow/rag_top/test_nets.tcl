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

    # Timing-driven placement may already have put buffers on the way, and the stretch in front of such a
    # buffer can be long (1,364 um from the port buffer of scan_in[12] at release 1.4.1, 340.8 fF at the
    # slow corner after a later repair made that buffer a buf_1). So every stretch between two buffers, and
    # from the last to the partition pin, gets its own repeaters.
    set stretches {}
    set driver $port_buffer
    set sink ""
    while {$sink eq ""} {
        set net [[$driver findITerm X] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            error "test nets: [$net getName] on the way from [$port getName] has [llength $loads] loads"
        }
        set load [lindex $loads 0]
        lappend stretches [list $driver $net $load]
        set master [[$load getInst] getMaster]
        if {[$master isBlock]} {
            set sink $load
        } elseif {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
            set driver [$load getInst]
        } else {
            break
        }
    }
    if {$sink eq ""} {
        puts "Test nets: [$port getName] reaches no partition pin through buffers, left as it is"
        continue
    }

    set total 0
    set total_count 0
    set index 0
    foreach stretch $stretches {
        lassign $stretch driver net load
        lassign [$driver getLocation] x0 y0
        lassign [$load getAvgXY] found x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set count [expr {int($length / $spacing)}]
        set total [expr {$total + $length}]
        incr total_count $count

        # Repeaters go on the straight line from the stretch's driver to its load, and placement then
        # legalizes them.
        $load disconnect
        for {set step 1} {$step <= $count} {incr step} {
            set fraction [expr {double($step) / ($count + 1)}]
            incr index
            set name "scan_in_repeater_${bit}_$index"
            set inst [odb::dbInst_create $block $repeater $name]
            $inst setLocation [expr {int($x0 + ($x1 - $x0) * $fraction)}] [expr {int($y0 + ($y1 - $y0) * $fraction)}]
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $net
            set net [odb::dbNet_create $block ${name}_out]
            [$inst findITerm X] connect $net
            incr added
        }
        $load connect $net
    }
    puts [format "Test nets: %s, %.0f um to %s in %d stretches, %d repeaters" [$port getName] \
        [expr {double($total) / $dbu}] [[$sink getInst] getName]/[[$sink getMTerm] getName] [llength $stretches] \
        $total_count]
}
puts "Test nets: $added repeaters"
