# SDF of one routed level at one corner, from the sign-off database and parasitics, or of rag_top with its four
# partitions in one session (GLS_FLAT=1), from the sign-off netlists and the levels' sign-off parasitics joined
# into one SPEF by stitch_spef.py

proc fail {message} {
    puts "WRITE SDF FAIL: $message"
    exit 1
}

set flat [expr {[info exists ::env(GLS_FLAT)] && $::env(GLS_FLAT) eq "1"}]
set needed {GLS_LIBS GLS_SPEF GLS_SDF}
set files [list $::env(GLS_SPEF)]
if {$flat} {
    lappend needed GLS_LEFS GLS_TOP_NETLIST GLS_NODE_NETLIST GLS_SDC
} else {
    lappend needed GLS_ODB
}
foreach name $needed {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {$flat} {
    lappend files {*}$::env(GLS_LEFS) $::env(GLS_TOP_NETLIST) $::env(GLS_NODE_NETLIST) $::env(GLS_SDC)
} else {
    lappend files $::env(GLS_ODB)
}
foreach path [concat $::env(GLS_LIBS) $files] {
    if {![file exists $path] || [file size $path] == 0} {
        fail "missing or empty file $path"
    }
}

# Timing of the routed level, or of the whole block
# The flat session links the partitions into the top's netlist, which leaves no hierarchy for the timer, so the
# partitions' nets are read under their instance names from the joined SPEF. Its drivers and loads come from
# the functional constraints, and it writes no scan input latencies: those stay the top's own session's.
if {[catch {
    foreach lib $::env(GLS_LIBS) {
        read_liberty $lib
    }
    if {$flat} {
        foreach lef $::env(GLS_LEFS) {
            read_lef $lef
        }
        read_verilog $::env(GLS_NODE_NETLIST)
        read_verilog $::env(GLS_TOP_NETLIST)
        link_design rag_top
        read_spef $::env(GLS_SPEF)
        set ::clock_tree_built 1
        read_sdc $::env(GLS_SDC)

        # Drivers without parasitics: only the SRAMs' write port data, the spare cells' outputs and inputs that
        # nothing reads may be left
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set text [sta::redirect_string_end]
        set unannotated {}
        foreach line [split $text \n] {
            set line [string trim $line]
            if {$line eq "" || [string match "Found *" $line]} {
                continue
            }
            if {[regexp {(^|/)spare_[^/]*/[A-Z_]+$} $line] || [regexp {u_macro/A_DOUT\[[0-9]+\]$} $line]} {
                continue
            }
            if {[string first / $line] < 0 && [get_ports -quiet $line] ne ""} {
                set net [get_nets -quiet $line]
                if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
                    continue
                }
            }
            lappend unannotated $line
        }
        if {[llength $unannotated]} {
            error "[llength $unannotated] drivers without parasitics, first [lindex $unannotated 0]"
        }
    } else {
        read_db $::env(GLS_ODB)

        # The extractor's SPEF may name hierarchy with another divider than the database.
        sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(GLS_SPEF)] 1]
        read_spef $::env(GLS_SPEF)
        sta::set_path_divider /
    }

    # Latency that the constraints take as reference of each input (the scan inputs unless
    # GLS_INPUT_PORTS names others), which is where a tester may change it at the earliest: the clock
    # network delay of the input's worst hold path
    if {!$flat && [info exists ::env(GLS_SDC)] && $::env(GLS_SDC) ne ""} {
        set ::clock_tree_built 1
        read_sdc $::env(GLS_SDC)
        set patterns scan_in*
        if {[info exists ::env(GLS_INPUT_PORTS)] && $::env(GLS_INPUT_PORTS) ne ""} {
            set patterns $::env(GLS_INPUT_PORTS)
        }
        set references [open $::env(GLS_SDF).inputs w]
        foreach port [get_ports -quiet $patterns] {
            set name [get_full_name $port]
            sta::redirect_string_begin
            report_checks -path_delay min -from $port -digits 4
            set text [sta::redirect_string_end]
            if {![regexp {\s([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $text -> latency]} {
                error "no hold path from $name"
            }
            puts $references "$name $latency"
        }
        close $references
    }

    set raw $::env(GLS_SDF).raw
    write_sdf -digits 4 -no_timestamp -no_version $raw
} message]} {
    fail $message
}

# Edits for the kit's models
# The SRAM's Liberty puts its check condition (A_RW_ACCESS and the like) on both events, and the SRAM
# model tests it on the clock event alone, so a simulator matches none of those checks and keeps the
# model's own 1 ns limits. We keep the condition on the clock event only.
# The SRAM model times its read data from the BIST clock pins too, with its own 1 ns, and the Liberty has
# no arc from them. Both clock pins of a port are on one net, and a simulator takes the shorter path when
# its inputs switch together, so we give each BIST clock the read arcs of its port's clock.
# A hardened partition is simulated from its own netlist and SDF, so its timing view's cell is dropped.
# In the flat SDF the partitions' cells and pins carry their instance as part of their name, which the
# simulator finds only as hierarchy.
set input [open $raw]
set output [open $::env(GLS_SDF) w]
set cell {}
set moved 0
set dropped 0
set nested 0
set copied 0
while {[gets $input line] >= 0} {
    if {$flat} {
        incr nested [regsub -all {(^|[\s(])(u_node[0-3])\\/} $line {\1\2/} line]
    }
    if {[regsub {^(\s+\((?:SETUP|HOLD) )\(COND \S+ (\((?:pos|neg)edge \S+\)|[^\s()]+)\)} $line {\1\2} line]} {
        incr moved
    }
    if {$line eq " (CELL"} {
        set cell [list $line]
        continue
    }
    if {[llength $cell]} {
        lappend cell $line
        if {[regexp {^(\s+\(IOPATH )([AB])_CLK (([AB])_DOUT\[[0-9]+\] .*)$} $line -> head port rest data_port]
            && $port eq $data_port} {
            lappend cell "$head${port}_BIST_CLK $rest"
            incr copied
        }
        if {$line ne " )"} {
            continue
        }
        if {[lsearch -exact $cell {  (CELLTYPE "rag_node")}] >= 0 && [lsearch -exact $cell {  (INSTANCE)}] < 0} {
            incr dropped
        } else {
            puts $output [join $cell \n]
        }
        set cell {}
        continue
    }
    puts $output $line
}
close $input
close $output
file delete $raw

set flat_names [expr {$flat ? ", $nested partition names made hierarchical" : ""}]
puts "WRITE SDF [file tail $::env(GLS_SDF)]: $moved check conditions moved to the clock event, $copied read arcs\
    copied to the BIST clocks, $dropped partition cells\
    dropped$flat_names"
