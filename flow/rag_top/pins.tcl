# Pins by edge

set block [ord::get_db_block]
set die [$block getDieArea]
set pitch $::env(PIN_PITCH)

proc ::microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

set die_x0 [microns [$die xMin]]
set die_x1 [microns [$die xMax]]
set die_y0 [microns [$die yMin]]
set die_y1 [microns [$die yMax]]
set placed {}

proc ::ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net isSpecial]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Link pins in line with the partition pins they feed
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rag_node"} {
        continue
    }
    regexp {u_node(\d+)$} [$inst getName] -> index
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match node_* $pin]} {
            continue
        }
        set port "node${index}_[string range $pin 5 end]"
        if {[$block findBTerm $port] eq "NULL"} {
            error "partition pin [$inst getName]/$pin has no port $port"
        }
        set box [$iterm getBBox]
        set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
        place_pin -pin_name $port -layer Metal3 -location [list $die_x0 $y] -force_to_die_boundary
        lappend placed $port
    }
}

# Core clock and reset at mid-height on the east edge, the output port just south of the output buffer
set middle [expr {($die_y0 + $die_y1) / 2.0}]
place_pin -pin_name clk_core -layer Metal3 -location [list $die_x1 $middle] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer Metal3 -location [list $die_x1 [expr {$middle - 4 * $pitch}]] \
    -force_to_die_boundary
lappend placed clk_core rst_core_n

set sram_y 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(OUTPUT_BUFFER_MASTER)} {
        set sram_y [microns [[$inst getBBox] yMin]]
    }
}
set upstream [ports_matching {up_*}]
set y [expr {$sram_y - $::env(MACRO_HALO) - [llength $upstream] * $pitch}]
foreach port $upstream {
    place_pin -pin_name $port -layer Metal3 -location [list $die_x1 $y] -force_to_die_boundary
    lappend placed $port
    set y [expr {$y + $pitch}]
}

# Register port, reference and test pins along the south edge of the spine
set spine_x 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rag_node"} {
        set spine_x [expr {max($spine_x, [microns [[$inst getBBox] xMax]])}]
    }
}
set south [concat [ports_matching {scan_in*}] [ports_matching {scan_out*}] scan_mode scan_en test_clk time_ref \
    hresetn hclk [ports_matching {ahb_*}]]
set x [expr {[info exists ::env(SOUTH_PIN_START)] ? $::env(SOUTH_PIN_START) : $spine_x + 2 * $pitch}]
foreach port $south {
    place_pin -pin_name $port -layer Metal2 -location [list $x $die_y0] -force_to_die_boundary
    lappend placed $port
    set x [expr {$x + $pitch}]
}
if {$x > $die_x1} {
    error [format "south pins run %.2f um past the die" [expr {$x - $die_x1}]]
}

foreach port [ports_matching {*}] {
    if {$port ni $placed} {
        error "port $port has no place"
    }
}
puts "Pins: [llength $placed] placed"
