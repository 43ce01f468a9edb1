# Checks of a placed level for CI

read_db $::env(ODB_IN)
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

# Constraints that match nothing
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages "\n"] {
    if {[regexp {not found|does nothing} $line]} {
        lappend failures "constraint: $line"
    }
}

# Unconstrained endpoints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_messages [utl::teeStringEnd]
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_messages -> count]} {
    lappend failures "timing: $count unconstrained endpoints"
}

# Macros inside the die, on the grid, apart from each other and in their planned orientation
set die [$block getDieArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set orientations [dict create]
foreach {pattern corner orientation} $::env(MACRO_CORNERS) {
    dict set orientations $pattern $orientation
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend failures "macro: $name is not placed"
        continue
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro: $name lies outside the die"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend failures "macro: $name is off the manufacturing grid"
    }
    dict for {pattern orientation} $orientations {
        if {[string match $pattern $name] && [$inst getOrient] ne $orientation} {
            lappend failures "macro: $name is [$inst getOrient], planned $orientation"
        }
    }
    foreach other $macros {
        set next [$other getBBox]
        if {[$other getName] > $name && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
            && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            lappend failures "macro: $name overlaps [$other getName]"
        }
    }
}

# Supply pins on supply nets, and each supply net joined
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
            lappend failures "supply: [$net getName] is not joined ($message)"
        }
    }
}

# Supply pins only on the planned layer
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ne $::env(SUPPLY_PIN_LAYER)} {
                lappend failures "supply: pin [$bterm getName] has a shape on $layer"
            }
        }
    }
}

# Rows kept clear of the macro halos
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst $macros {
        set keepout [$inst getBBox]
        if {[$box xMin] < [$keepout xMax] + $halo && [$keepout xMin] - $halo < [$box xMax]
            && [$box yMin] < [$keepout yMax] + $halo && [$keepout yMin] - $halo < [$box yMax]} {
            lappend failures "floorplan: row [$row getName] enters the halo of [$inst getName]"
        }
    }
}

# Pins on their planned edges
foreach {edge patterns} $::env(PIN_GROUPS) {
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net isSpecial]} {
            continue
        }
        set name [$bterm getName]
        set member 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set member 1
            }
        }
        if {!$member || [info exists pin_edge($name)]} {
            continue
        }
        set pin_edge($name) $edge
        set box [$bterm getBBox]
        switch $edge {
            left { set on_edge [expr {[$box xMin] == [$die xMin]}] }
            right { set on_edge [expr {[$box xMax] == [$die xMax]}] }
            bottom { set on_edge [expr {[$box yMin] == [$die yMin]}] }
            top { set on_edge [expr {[$box yMax] == [$die yMax]}] }
        }
        if {!$on_edge} {
            lappend failures "pins: $name is not on the $edge edge"
        }
    }
}

# Scan chains, traced from scan_in to scan_out through buffers
set scan_masters [dict values [dict create {*}$::env(SCAN_CELL_MAP)]]
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"] getNet]
    set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
    set length 0
    set last ""
    while {$net ne "NULL" && $net ne [$scan_out getNet] && $length < 100000} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] getName] in $scan_masters && $pin eq "SCD"} {
                incr length
                set last [$inst getName]
                set next [[$inst findITerm Q] getNet]
            } elseif {[llength [$inst getITerms]] <= 4 && [[$inst getMaster] getName] ni $scan_masters} {
                set next [[$inst getFirstOutput] getNet]
            }
        }
        set net $next
    }
    if {$net eq "NULL"} {
        lappend failures "scan: chain $chain breaks after $length flops"
    } elseif {[string match $::env(SCAN_NO_END_PATTERN) $last]} {
        lappend failures "scan: chain $chain ends on synchronizer stage $last"
    }
    lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
    lappend failures "scan: chains of $shortest to $longest flops are not balanced"
}

# Utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]

# Utilization against the target that sized the core. Repair and the scan
# enable tree add about a point after the outline is taken from synthesis.
if {[info exists ::env(CORE_UTILIZATION_TARGET)] && $::env(CORE_UTILIZATION_TARGET) ne ""} {
    set target $::env(CORE_UTILIZATION_TARGET)
    set tolerance $::env(UTILIZATION_TOLERANCE)
    if {abs($utilization - $target) > $tolerance} {
        lappend failures [format "utilization: %.1f%% is more than %s points from the %s%% target" \
            $utilization $tolerance $target]
    }
}

# Routing and supply layers against the level's locked limits
set limits_file [file join $::env(FLOW_ROOT) .. signoff [$block getName].limits.toml]
set limits [read [open $limits_file]]
foreach {key setting} {top_layer MAX_ROUTING_LAYER top_supply_layer SUPPLY_PIN_LAYER} {
    if {![regexp "\n$key = \"(\[^\"\]+)\"" $limits -> planned]} {
        lappend failures "layers: $key not found in $limits_file"
    } elseif {$::env($setting) ne $planned} {
        lappend failures "layers: $setting is $::env($setting), the limits give $key = $planned"
    }
}

puts [format "Placed %s: %d macros, %d instances, utilization %.1f%%, scan chains of %s flops" [$block getName] \
    [llength $macros] [llength [$block getInsts]] $utilization [join $lengths {, }]]
if {[llength $failures] > 0} {
    foreach failure [lrange $failures 0 49] {
        puts "FAIL $failure"
    }
    puts "Check failed: [llength $failures] faults"
    exit 1
}
puts "Check passed: constraints, endpoints, macros, supplies, halos, pin edges, scan chains, utilization and layers"
