# Metal-only change, second step: route the changed nets alone, in a scratch session
#
# The router moves the wires of neighbours and clock trunks to make way, whatever their type. So this session
# reads the patched DEF, turns every other net into a special net whose shapes are special wires, which the
# router leaves as they are, and routes what is left. Its DEF only lends the new wires to the splice.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]

set routed {}
set stream [open $::env(NETS_IN)]
while {[gets $stream name] >= 0} {
    lappend routed $name
}
close $stream

# Held nets: each shape of the wire becomes a special box of the same size
set held 0
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $routed} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "ECO route: $held nets held as special wires, [llength $routed] nets to route"

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Long new nets go above the crowded lower layers, where the held wires leave them room
set dbu [$block getDefUnits]
foreach name $routed {
    set net [$block findNet $name]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {$xs eq {}} {
        continue
    }
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {$span > $::env(ECO_LONG_NET)} {
        set_net_routing -layers $::env(ECO_LONG_LAYERS) $name
        puts [format "ECO route: %s spans %.0f um, routed on %s" $name $span $::env(ECO_LONG_LAYERS)]
    }
}
source $::env(FASTROUTE_TCL)
global_route -critical_nets_percentage 0
detailed_route -bridge_antennas -no_timing -output_drc $::env(DRC_OUT) -verbose 1

# Every changed net with two pins or more must have a wire
foreach name $routed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        error "ECO route: $name has no wire"
    }
}
set antennas [check_antennas -report_file $::env(ANTENNA_OUT)]
puts "ECO route: $antennas antenna violations"

# Only the routed nets leave this session. Some held shapes have a width that a DEF path cannot carry, so the
# special wires go first.
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
    }
}
write_def $::env(DEF_OUT)
