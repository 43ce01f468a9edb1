# Power of a routed level by group and by unit, from the activity of a sign-off power run
#
# Usage: openroad -no_splash -no_init -exit checks/power/breakdown.tcl with the environment
#   LEVEL       rag_node or rag_top
#   POWER_RUN   a sign-off output folder whose power check ran (layout/final.odb, parasitics, activity)
#   LIBS        the Liberty files of the power corner, macros last
#   OUT         the table to write (tab-separated)
#   VCD, SCOPE  optional: activity from this dump of the project's power checks in place of sign-off's, for
#               the idle run
# The power is that of sign-off's own instance table. The script only adds the second pass that splits a
# register's internal power into its clock pin and the rest, and sorts every instance into a group and a unit.

proc fail {message} {
    puts "BREAKDOWN FAIL: $message"
    exit 1
}

foreach name {LEVEL POWER_RUN LIBS OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set level $::env(LEVEL)
set run $::env(POWER_RUN)
set corner slow_1p08V_125C
foreach path [list $run/layout/final.odb $run/parasitics/$corner.spef $run/activity/activity.tcl \
                  $run/power/ports.sdc $run/power/instances.tsv] {
    if {![file exists $path] || [file size $path] == 0} {
        fail "missing or empty $path"
    }
}

# Design, parasitics, loads and activity as the power check had them
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run/parasitics/$corner.spef] 1]
read_spef $run/parasitics/$corner.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
if {[info exists ::env(VCD)]} {
    set ::clock_tree_built 1
    read_sdc $run/power/mode.sdc
    set_propagated_clock [all_clocks]
    read_vcd -scope $::env(SCOPE) $::env(VCD)
} else {
    namespace eval ::so {}
    source $run/activity/activity.tcl
}
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    fail "the database holds [$block getName], not $level"
}

# Sign-off's figures for each instance, or with a dump of our own the same figures from that activity
if {[info exists ::env(VCD)]} {
    foreach inst [sta::network_leaf_instances] {
        set signoff([string map {\\ {}} [get_full_name $inst]]) [sta::instance_power $inst [sta::cmd_scene]]
    }
} else {
    set table [open $run/power/instances.tsv]
    gets $table
    while {[gets $table line] >= 0} {
        lassign [split $line \t] name cell internal switching leakage total
        set signoff($name) [list $internal $switching $leakage $total]
    }
    close $table
}

# Clock nets are those that the tree builder and the RTL's clock cells mark as clocks in the database
set clock_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets [$net getName] 1
    }
}

set register_pattern {^sg13g2_(s?dfrb|sdfbb|dfrbp|dllr|dlhq|dlhr)}
set clock_pins {CLK GATE GATE_N}

proc unit_of {name} {
    set dot [string first . $name]
    if {$dot < 0} {
        return ""
    }
    return [string range $name 0 [expr {$dot - 1}]]
}

# Group of each instance
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set cell [[$inst getMaster] getName]
    set drives_clock 0
    set load_unit ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        if {[dict exists $clock_nets [$net getName]]} {
            set drives_clock 1
        }
        foreach load [$net getITerms] {
            set unit [unit_of [string map {\\ {}} [[$load getInst] getName]]]
            if {$unit ne "" && $load_unit eq ""} {
                set load_unit $unit
            }
        }
    }
    if {[string match RM_IHPSG13* $cell]} {
        set group sram
    } elseif {$cell eq "rag_node"} {
        set group partition
    } elseif {[string match *lgcp* $cell]} {
        set group clock_gate
    } elseif {[regexp $register_pattern $cell]} {
        set group register
    } elseif {$drives_clock} {
        if {[regexp {^(clock_h_|clock_root_|shift_h_)} $name]} {
            set group clock_trunk
        } else {
            set group clock_tree
        }
    } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
        set group port
    } else {
        set group logic
    }
    set unit [unit_of $name]
    if {$unit eq ""} {
        if {$group in {clock_tree clock_trunk clock_gate}} {
            set unit clock
        } elseif {$group eq "port"} {
            set unit ports
        } elseif {$load_unit ne ""} {
            set unit $load_unit
        } else {
            set unit other
        }
    }
    set group_of($name) $group
    set unit_of_inst($name) $unit
    set cell_of($name) $cell
    set inst_of($name) $inst
}

# Second pass: registers with every pin but the clock still, so that their internal power is that of the
# clock pin alone. Every duty is read before the first change, because a change makes the next read
# propagate the activity again.
set still {}
foreach name [array names group_of] {
    if {$group_of($name) ne "register"} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]]] {
        if {[lindex [split [get_full_name $pin] /] end] in $clock_pins || [$pin is_pwr_gnd]} {
            continue
        }
        lappend still $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $still {
    sta::set_power_pin_activity $pin 0.0 $duty
}
set registers 0
foreach name [array names group_of] {
    if {$group_of($name) ne "register"} {
        continue
    }
    set cell [get_cells [string map {[ \\[ ] \\]} $name]]
    set clock_part($name) [lindex [sta::instance_power $cell [sta::cmd_scene]] 0]
    incr registers
}

# Table: instance, cell, group, unit, sign-off's internal, switching, leakage and total, and the clock pin's
# share of a register's internal power
set out [open $::env(OUT) w]
puts $out "# Written by checks/power/breakdown.tcl from $run[expr {[info exists ::env(VCD)] ? " and $::env(VCD)" : ""}]"
puts $out "instance\tcell\tgroup\tunit\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_w"
set missing 0
set physical 0
foreach name [lsort [array names group_of]] {
    if {![info exists signoff($name)]} {
        if {[[$inst_of($name) getMaster] isCore] && [get_lib_cells -quiet */$cell_of($name)] ne ""} {
            incr missing
        } else {
            incr physical
        }
        continue
    }
    set clock_w [expr {[info exists clock_part($name)] ? $clock_part($name) : 0.0}]
    puts $out [join [list $name $cell_of($name) $group_of($name) $unit_of_inst($name) {*}$signoff($name) $clock_w] \t]
}
close $out
if {$missing > 0} {
    fail "$missing instances with power are not in sign-off's table"
}
puts "BREAKDOWN $level: [array size group_of] instances ($physical without power), $registers registers, table in $::env(OUT)"
