# SDF of one routed level at one corner, from the sign-off database and parasitics

proc fail {message} {
    puts "WRITE SDF FAIL: $message"
    exit 1
}

foreach name {GLS_LIBS GLS_ODB GLS_SPEF GLS_SDF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [concat $::env(GLS_LIBS) [list $::env(GLS_ODB) $::env(GLS_SPEF)]] {
    if {![file exists $path] || [file size $path] == 0} {
        fail "missing or empty file $path"
    }
}

# Timing of the routed level
if {[catch {
    foreach lib $::env(GLS_LIBS) {
        read_liberty $lib
    }
    read_db $::env(GLS_ODB)

    # The extractor's SPEF may name hierarchy with another divider than the database.
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(GLS_SPEF)] 1]
    read_spef $::env(GLS_SPEF)
    sta::set_path_divider /

    # Latency that the constraints take as reference of each input (the scan inputs unless
    # GLS_INPUT_PORTS names others), which is where a tester may change it at the earliest: the clock
    # network delay of the input's worst hold path
    if {[info exists ::env(GLS_SDC)] && $::env(GLS_SDC) ne ""} {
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
# A hardened partition is simulated from its own netlist and SDF, so its timing view's cell is dropped.
set input [open $raw]
set output [open $::env(GLS_SDF) w]
set cell {}
set moved 0
set dropped 0
while {[gets $input line] >= 0} {
    if {[regsub {^(\s+\((?:SETUP|HOLD) )\(COND \S+ (\((?:pos|neg)edge \S+\)|[^\s()]+)\)} $line {\1\2} line]} {
        incr moved
    }
    if {$line eq " (CELL"} {
        set cell [list $line]
        continue
    }
    if {[llength $cell]} {
        lappend cell $line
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

puts "WRITE SDF [file tail $::env(GLS_SDF)]: $moved check conditions moved to the clock event, $dropped partition cells dropped"
