# Pin regions by edge

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# Widest stretch of an edge that no macro or its halo reaches
proc ::free_stretch {block edge halo} {
    set die [$block getDieArea]
    if {$edge in {left right}} {
        set low [$die yMin]
        set high [$die yMax]
    } else {
        set low [$die xMin]
        set high [$die xMax]
    }
    set covered {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        switch $edge {
            left { set touches [expr {[$box xMin] - $halo <= [$die xMin]}] }
            right { set touches [expr {[$box xMax] + $halo >= [$die xMax]}] }
            bottom { set touches [expr {[$box yMin] - $halo <= [$die yMin]}] }
            top { set touches [expr {[$box yMax] + $halo >= [$die yMax]}] }
        }
        if {!$touches} {
            continue
        }
        if {$edge in {left right}} {
            lappend covered [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
        } else {
            lappend covered [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
        }
    }

    set best [list $low $low]
    set position $low
    foreach span [lsort -integer -index 0 $covered] {
        lassign $span from to
        if {$from - $position > [lindex $best 1] - [lindex $best 0]} {
            set best [list $position $from]
        }
        set position [expr {max($position, $to)}]
    }
    if {$high - $position > [lindex $best 1] - [lindex $best 0]} {
        set best [list $position $high]
    }
    return $best
}

set placed {}

# Pins with fixed places, in name order from a start at a fixed step along a west edge
if {[info exists ::env(PIN_FIXED)]} {
    lassign $::env(PIN_FIXED) layer start step patterns
    set die [$block getDieArea]
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {[llength $names] == 0} {
        error "no pins match $patterns"
    }
    set y $start
    foreach name [lsort $names] {
        place_pin -pin_name $name -layer $layer -location [list [expr {double([$die xMin]) / $dbu}] $y] \
            -force_to_die_boundary
        set y [expr {$y + $step}]
    }
    lappend placed {*}$names
    puts "Pins: [llength $names] fixed on the west edge from $start um"
}

foreach {edge patterns} $::env(PIN_GROUPS) {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {($net ne "NULL" && [$net isSpecial]) || $name in $placed} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    if {[llength $names] == 0} {
        if {[llength [lsearch -all -glob $placed [lindex $patterns 0]]] > 0} {
            continue
        }
        error "no pins match $patterns"
    }
    lappend placed {*}$names

    # Pins are centred in the stretch at PIN_PITCH apart, or spread over all of it where that is too short.
    lassign [free_stretch $block $edge $halo] low high
    set centre [expr {($low + $high) / 2.0 / $dbu}]
    set half [expr {min(($high - $low) / 2.0 / $dbu, [llength $names] * $::env(PIN_PITCH) / 2.0)}]
    set region [format "%s:%.2f-%.2f" $edge [expr {$centre - $half}] [expr {$centre + $half}]]
    set_io_pin_constraint -pin_names $names -region $region
    puts "Pins: [llength $names] on $region"
}

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {($net eq "NULL" || ![$net isSpecial]) && [$bterm getName] ni $placed} {
        error "pin [$bterm getName] belongs to no group"
    }
}
