# Hold buffer area as a share of the level's standard-cell area

set limit_pct 8.0
set level [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "?"}]

proc fail {message} {
    puts "HOLD SHARE $::level FAIL: $message"
    exit 1
}

foreach name {DESIGN_NAME CHECK_DB} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}

# Final layout
# A DEF needs the LEFs, which the flow's environment names.
set layout $::env(CHECK_DB)
if {![file exists $layout]} {
    fail "no layout $layout"
}
if {[catch {
    if {[string match *.odb $layout]} {
        read_db $layout
    } else {
        read_lef $::env(TECH_LEF)
        read_lef $::env(SC_LEF)
        foreach lef $::env(ADDITIONAL_LEFS) {
            read_lef $lef
        }
        read_def $layout
    }
} message]} {
    fail "cannot read $layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    fail "$layout holds no block $level"
}

# Cell and hold buffer areas
# The timing repair names each buffer that it inserts for hold holdN. Any other cell of that name would make
# the figure meaningless, so a holdN that is not a buffer or delay cell fails the check.
set dbu [$block getDefUnits]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set other_delay_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || [$master isFiller] || $type in {CORE_WELLTAP CORE_SPACER ENDCAP}
        || [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
            fail "[$inst getName] is a [$master getName], not a buffer"
        }
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    } elseif {[string match sg13g2_dlygate* [$master getName]]} {
        incr other_delay_cells
    }
}
if {$cell_area <= 0.0} {
    fail "no standard cells in $layout"
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "cells %.0f um2, hold buffers %d of %.0f um2, delay cells under other names %d" \
    $cell_area $hold_count $hold_area $other_delay_cells]
if {$share < $limit_pct} {
    puts [format "HOLD SHARE %s PASS: %.2f%% of cell area, limit under %.0f%%" $level $share $limit_pct]
    exit 0
}
puts [format "HOLD SHARE %s FAIL: %.2f%% of cell area, limit under %.0f%%" $level $share $limit_pct]
exit 1
