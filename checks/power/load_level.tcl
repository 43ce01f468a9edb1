# Final layout of a level at the power corner, for the power checks

proc fail {message} {
    puts "$::check_name $::level FAIL: $message"
    exit 1
}

proc need_file {path} {
    if {$path eq "" || ![file exists $path] || [file size $path] == 0} {
        fail "missing or empty file $path"
    }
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

set level [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "?"}]
foreach name {DESIGN_NAME CHECKS_DIR CHECK_DB CHECK_SDC SLOW_LIB_FILES} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
if {$level ni {rag_node rag_top}} {
    fail "unknown level"
}
set checks_dir $::env(CHECKS_DIR)
set layout $::env(CHECK_DB)
need_file $layout
need_file $::env(CHECK_SDC)

# Layout and libraries
# The slow Liberty files are the power corner, slow_1p08V_125C.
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
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty $lib
    }
} message]} {
    fail "cannot read $layout: $message"
}
if {[ord::get_db_block] eq "NULL" || [[ord::get_db_block] getName] ne $level} {
    fail "$layout holds no block $level"
}

# Constraints and parasitics
# Clocks are propagated, so that a gated tree takes its activity from the dump and not from the clock.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    fail "cannot read $::env(CHECK_SDC): $message"
}
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    need_file $::env(CHECK_SPEF)
    if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
        fail "cannot read $::env(CHECK_SPEF): $message"
    }
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Activity dumps and their scopes, as the simulation scripts beside these write them
set power_dir [file join $checks_dir power $level]
set shift_dir [file join $checks_dir shift_power $level]
set workload_scope [dict get {rag_node power_dump_node/bench/dut/u_node0 rag_top power_dump_top/bench/dut} $level]
set shift_scope [dict get {rag_node shift_node/dut rag_top shift_top/dut} $level]

# Figures that a level passes to the top
proc write_result {path figures} {
    set stream [open $path w]
    puts $stream "# Written by [file tail [info script]]"
    dict for {key value} $figures {
        puts $stream [format "%s %.6f" $key $value]
    }
    close $stream
}

proc read_result {path keys} {
    need_file $path
    set stream [open $path]
    set text [read $stream]
    close $stream
    set figures {}
    foreach key $keys {
        if {![regexp -line "^$key (\\S+)$" $text -> value] || ![string is double -strict $value]} {
            fail "no $key in $path"
        }
        dict set figures $key $value
    }
    return $figures
}

# Power of one activity dump in mW, as a list of the standard cells' and the total. The standard cells leave
# out SRAMs and hardened blocks. The dump must cover 95% of the pins, as for the sign-off power figure.
proc dump_power {vcd scope} {
    need_file $vcd
    command_text [list read_vcd -scope $scope $vcd]
    set annotation [command_text report_activity_annotation]
    if {![regexp -line {^vcd\s+([0-9]+)} $annotation -> annotated]
        || ![regexp -line {^unannotated\s+([0-9]+)} $annotation -> unannotated]} {
        fail "unparsed activity annotation of $vcd"
    }
    set coverage [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
    if {$coverage < 95.0} {
        fail [format "%s covers %.1f%% of the pins, at least 95%% needed" $vcd $coverage]
    }
    set report [command_text {report_power -digits 6}]
    foreach group {Macro Pad Total} {
        if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> watts($group)]
            || ![string is double -strict $watts($group)]} {
            fail "no $group line in the power report of $vcd"
        }
    }
    return [list [expr {1000.0 * ($watts(Total) - $watts(Macro) - $watts(Pad))}] [expr {1000.0 * $watts(Total)}]]
}
