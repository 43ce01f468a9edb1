# Scan flop swap of the top's own registers

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin [dict create {*}$::env(SCAN_CELL_MAP)]

# The phase ring runs on test_clk straight from its pin, so a flop whose clock comes from a port through
# buffers at most stays out of scan.
proc ::clocked_from_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inputs {}
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs $pin
            }
        }
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

proc ::excluded {name} {
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL"} {
    error "scan port $::env(SCAN_ENABLE_PORT) is missing from the netlist"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
    $enable_port connect $enable_net
}

set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $name]} {
        continue
    }
    set inst_name [$inst getName]
    if {[excluded $inst_name] || [clocked_from_port [$inst findITerm CLK]]} {
        lappend unscanned $inst_name
        continue
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $name]] $inst_name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    incr swapped
}

puts "Scan swap: $swapped flops swapped, [llength $unscanned] left out of scan: [join [lsort $unscanned] {, }]"
