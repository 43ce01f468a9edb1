# Scan chain definitions of a level, traced through its routed database

set level [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "?"}]

proc fail {message} {
    puts "CHAINS $::level FAIL: $message"
    exit 1
}

proc command_text {command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$status} {
        fail "$command: $message"
    }
    return $text
}

foreach name {CHAINS_DB CHAINS_SDC CHAINS_OUT SLOW_LIB_FILES} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
if {$level ni {rag_node rag_top}} {
    fail "unknown level"
}
foreach path [list $::env(CHAINS_DB) $::env(CHAINS_SDC)] {
    if {![file exists $path] || [file size $path] == 0} {
        fail "missing or empty file $path"
    }
}

# Database, cells and shift constraints
# The clocks come from the shift mode, in which every scan flop is on its group clock.
if {[catch {
    read_db $::env(CHAINS_DB)
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty $lib
    }
    set ::clock_tree_built 1
    read_sdc $::env(CHAINS_SDC)
} message]} {
    fail "cannot load the level: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    fail "$::env(CHAINS_DB) holds no block $level"
}

# Partition chain lengths, from the partition's own chain file
set segment_length {}
if {$level eq "rag_top"} {
    if {![info exists ::env(NODE_CHAINS)] || ![file exists $::env(NODE_CHAINS)]} {
        fail "the top needs the partition's chain file in NODE_CHAINS"
    }
    set stream [open $::env(NODE_CHAINS)]
    foreach line [split [read $stream] \n] {
        if {[lindex $line 0] eq "chain"} {
            dict set segment_length [lindex $line 1] [lindex $line 9]
        }
    }
    close $stream
    if {[dict size $segment_length] == 0} {
        fail "no chains in $::env(NODE_CHAINS)"
    }
}

# Cell kinds
# A scan flop has SCD and SCE, a lockup latch has a low-active gate. Buffers and inverters are passed through,
# and every other cell ends the walk, because it cannot be part of a chain.
proc cell_kind {master} {
    set name [$master getName]
    if {[dict exists $::kinds $name]} {
        return [dict get $::kinds $name]
    }
    set pins [lmap mterm [$master getMTerms] {$mterm getName}]
    set library_cell [get_lib_cells -quiet */$name]
    if {[$master isBlock]} {
        set kind partition
    } elseif {"SCD" in $pins && "SCE" in $pins && "Q" in $pins} {
        set kind flop
    } elseif {"GATE_N" in $pins && "D" in $pins && "Q" in $pins} {
        set kind lockup
    } elseif {$library_cell ne "" && [[lindex $library_cell 0] is_buffer]} {
        set kind buffer
    } elseif {$library_cell ne "" && [[lindex $library_cell 0] is_inverter]} {
        set kind inverter
    } else {
        set kind other
    }
    dict set ::kinds $name $kind
    return $kind
}
set kinds {}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Chain elements that a net reaches through buffers and inverters: scan inputs of flops, lockup latch inputs,
# partition scan inputs and scan output ports. Each entry is {kind object inversions}.
proc scan_sinks {start_net start_inverted} {
    set sinks {}
    set queue [list [list $start_net $start_inverted]]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net inverted
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} {
                lappend sinks [list port $bterm $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            switch [cell_kind [$inst getMaster]] {
                flop {
                    if {$pin eq "SCD"} {
                        lappend sinks [list flop $iterm $inverted]
                    }
                }
                lockup {
                    if {$pin eq "D"} {
                        lappend sinks [list lockup $iterm $inverted]
                    }
                }
                partition {
                    if {[regexp {^scan_in\[[0-9]+\]$} $pin]} {
                        lappend sinks [list partition $iterm $inverted]
                    }
                }
                buffer {
                    lappend queue [list [output_net $inst] $inverted]
                }
                inverter {
                    lappend queue [list [output_net $inst] [expr {!$inverted}]]
                }
            }
        }
    }
    return $sinks
}

# Clock of a cell pin in shift mode, exactly one
proc pin_clock {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        fail "no pin $pin_name for the timer"
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        fail "$pin_name has [llength $clocks] clocks in shift mode, one expected"
    }
    return [get_full_name [lindex $clocks 0]]
}

# Clock edges and source ports
# A group clock is generated at a gate output, and its port is the clock port found behind that gate.
set edges {}
foreach line [split [command_text report_clock_properties] \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)} $line -> name period rise fall]} {
        dict set edges $name [list $period $rise]
    }
}
set clock_ports {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
        foreach source [get_property $clock sources] {
            dict set clock_ports [get_full_name $source] [get_full_name $clock]
        }
    }
}
proc clock_port {clock_name} {
    set sources [get_property [get_clocks $clock_name] sources]
    if {![get_property [get_clocks $clock_name] is_generated]} {
        return [get_full_name [lindex $sources 0]]
    }
    set ports {}
    foreach item [get_fanin -to $sources -startpoints_only -trace_arcs all] {
        if {[dict exists $::clock_ports [get_full_name $item]]} {
            lappend ports [get_full_name $item]
        }
    }
    if {[llength [lsort -unique $ports]] != 1} {
        fail "clock $clock_name comes from ports '$ports', one expected"
    }
    return [lindex $ports 0]
}

# Chains, each walked from its scan input port
set scan_ins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        dict set scan_ins $index $bterm
    }
}
if {[dict size $scan_ins] == 0} {
    fail "no scan_in ports"
}
set visited {}
set chains {}
foreach index [lsort -integer [dict keys $scan_ins]] {
    set bterm [dict get $scan_ins $index]
    set net [$bterm getNet]
    set inverted 0
    set elements {}
    set length 0
    set lockups 0
    set clocks {}
    set scan_out ""
    while {$scan_out eq ""} {
        set sinks [scan_sinks $net $inverted]
        set from [expr {[llength $elements] == 0 ? [$bterm getName] : [lindex $elements end 2]}]
        if {[llength $sinks] != 1} {
            fail "chain $index: [llength $sinks] chain elements follow [plain $from], one expected"
        }
        lassign [lindex $sinks 0] kind object inverted
        if {$kind eq "port"} {
            set scan_out [$object getName]
            break
        }
        set inst [$object getInst]
        set name [plain [$inst getName]]
        if {[dict exists $visited $name]} {
            fail "chain $index reaches $name a second time"
        }
        dict set visited $name 1
        switch $kind {
            flop {
                incr length
                set clock [pin_clock $name/CLK]
                lappend elements [list flop $length $name [[$inst getMaster] getName] SCD Q $inverted $clock]
                set net [[$inst findITerm Q] getNet]
            }
            lockup {
                incr lockups
                set clock [pin_clock $name/GATE_N]
                lappend elements [list lockup - $name [[$inst getMaster] getName] D Q $inverted $clock]
                set net [[$inst findITerm Q] getNet]
            }
            partition {
                set in_pin [[$object getMTerm] getName]
                regexp {\[([0-9]+)\]} $in_pin -> bit
                set out_pin "scan_out\[$bit\]"
                set node_chain "chain$bit"
                if {![dict exists $segment_length $node_chain]} {
                    fail "$name/$in_pin leads to $node_chain, which the partition's chain file lacks"
                }
                set clock [pin_clock $name/shift_clk]
                set bits [dict get $segment_length $node_chain]
                lappend elements [list segment "[expr {$length + 1}]-[expr {$length + $bits}]" $name \
                    [[$inst getMaster] getName] $in_pin $out_pin $inverted $clock]
                incr length $bits
                dict unset visited $name
                set out_iterm [$inst findITerm $out_pin]
                if {$out_iterm eq "NULL"} {
                    fail "$name has no pin $out_pin"
                }
                set net [$out_iterm getNet]
            }
        }
        dict set clocks $clock 1
        if {[llength $elements] > 100000} {
            fail "chain $index does not end"
        }
    }
    if {$scan_out ne "scan_out\[$index\]"} {
        fail "chain $index ends on $scan_out"
    }
    if {[dict size $clocks] != 1} {
        fail "chain $index shifts on [join [dict keys $clocks] {, }], one clock expected"
    }
    set clock [lindex [dict keys $clocks] 0]
    if {![dict exists $edges $clock]} {
        fail "no waveform for $clock"
    }
    set group [expr {$clock eq "shift_clk" ? $level : [regsub {^shift_clk_} $clock {}]}]
    lappend chains [list $index $group $clock [clock_port $clock] {*}[dict get $edges $clock] \
        [$bterm getName] $scan_out $length $lockups $inverted $elements]
}

# Scan flops on no chain
set unchained 0
foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] eq "flop" && ![dict exists $visited [plain [$inst getName]]]} {
        incr unchained
    }
}

# Chain file
set out [open $::env(CHAINS_OUT) w]
puts $out "# Scan chains of $level, written by checks/chains/write_chains.tcl from [file tail $::env(CHAINS_DB)]"
puts $out "# by tracing each scan input through the database, with the clocks of [file tail $::env(CHAINS_SDC)]."
puts $out "# The columns are described in checks/README.rst."
puts $out "level $level"
puts $out "# chain name group clock port period_ns edge_ns scan_in scan_out length lockups inverted"
foreach chain $chains {
    lassign $chain index group clock port period edge scan_in scan_out length lockups inverted
    puts $out [format "chain chain%d %s %s %s %.1f %.1f %s %s %d %d %d" $index $group $clock $port $period $edge \
        $scan_in $scan_out $length $lockups $inverted]
}
puts $out "# cell chain bit kind instance master in out inverted clock"
foreach chain $chains {
    foreach element [lindex $chain end] {
        lassign $element kind bit name master in_pin out_pin inverted clock
        puts $out "cell chain[lindex $chain 0] $bit $kind $name $master $in_pin $out_pin $inverted $clock"
    }
}
puts $out "end [llength $chains] chains, $unchained scan flops on no chain"
close $out

set summary {}
foreach chain $chains {
    lassign $chain index group clock port period edge scan_in scan_out length lockups
    lappend summary "$index:$length"
}
puts "chains (index:length): [join $summary { }]"
puts "CHAINS $level PASS: [llength $chains] chains written to $::env(CHAINS_OUT), $unchained scan flops on no chain"
exit 0
