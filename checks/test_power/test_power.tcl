# Memory self-test power against full load, and static IR drop where the test draws more

set check_name "TEST POWER"
source [file join [file dirname [info script]] .. power load_level.tcl]

set shares {rag_node 0.5 rag_top 1.1}
set factor 1.25
set limit_pct [expr {$factor * [dict get $shares $level]}]
set supply_v 1.08

set test_dir [file join $checks_dir test_power $level]
set test_vcd [file join $test_dir test.vcd]
set test_scope [dict get {rag_node test_node/dut rag_top test_top/dut} $level]

# Another dump can be given in place of the test's, with a folder of its own for the figures
if {[info exists ::env(TEST_POWER_VCD)] && $::env(TEST_POWER_VCD) ne ""} {
    foreach name {TEST_POWER_SCOPE TEST_POWER_OUT} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail "TEST_POWER_VCD needs $name"
        }
    }
    set test_vcd $::env(TEST_POWER_VCD)
    set test_scope $::env(TEST_POWER_SCOPE)
    set test_dir $::env(TEST_POWER_OUT)
    file mkdir $test_dir
}
set judge_always [expr {[info exists ::env(TEST_POWER_IR)] && $::env(TEST_POWER_IR) eq "1"}]

# SRAMs of the level, and the partitions at the top
set srams {}
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_2P_* $master]} {
        lappend srams [$inst getName]
    } elseif {$master eq "rag_node"} {
        lappend partitions [$inst getName]
    }
}
set expected_srams [dict get {rag_node 2 rag_top 1} $level]
if {[llength $srams] != $expected_srams} {
    fail "[llength $srams] SRAMs, $expected_srams expected"
}
if {$level eq "rag_top" && [llength $partitions] != 4} {
    fail "[llength $partitions] rag_node instances, 4 expected"
}

# SRAM power in mW of the dump that was read last
proc sram_power {} {
    set report [command_text [list report_power -instances [get_cells $::srams] -digits 6]]
    set sum 0.0
    set found 0
    foreach line [split $report \n] {
        if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]
            && [string is double -strict $total] && $name in $::srams} {
            set sum [expr {$sum + 1000.0 * $total}]
            incr found
        }
    }
    if {$found != [llength $::srams]} {
        fail "power of $found of [llength $::srams] SRAMs found in the instance report"
    }
    return $sum
}

# A whole test holds BIST_EN high at every macro, so a dump without it is not of a test
proc check_test_dump {vcd} {
    foreach sram $::srams {
        set activity [get_property [get_pins $sram/A_BIST_EN] activity]
        if {[llength $activity] != 3 || [lindex $activity 2] ne "vcd" || ![string is double -strict [lindex $activity 1]]} {
            fail "no activity from [file tail $vcd] on $sram/A_BIST_EN: $activity"
        }
        set duty [expr {100.0 * [lindex $activity 1]}]
        if {$duty < 99.0} {
            fail [format "%s holds BIST_EN high for %.1f%% of the window of %s, a test keeps it high throughout" \
                $sram $duty [file tail $vcd]]
        }
    }
}

# Powers of the level's own cells and SRAMs
set workload_vcd [file join $power_dir workload.vcd]
lassign [dump_power $workload_vcd $workload_scope] workload_cells workload_total
set workload_sram [sram_power]
lassign [dump_power $test_vcd $test_scope] test_cells test_total
check_test_dump $test_vcd
set test_sram [sram_power]
set own [dict create test_cells $test_cells test_sram $test_sram test_total $test_total \
    workload_cells $workload_cells workload_sram $workload_sram workload_total $workload_total]

# Partitions at the top
# Each partition instance draws its own level's power for the same run, taken from that level's result.
set figures $own
if {$level eq "rag_top"} {
    set node [read_result [file join $checks_dir test_power rag_node result.txt] \
        {test_cells_mw test_sram_mw test_total_mw workload_cells_mw workload_sram_mw workload_total_mw}]
    foreach key [dict keys $own] {
        dict set figures $key [expr {[dict get $own $key] + 4 * [dict get $node ${key}_mw]}]
    }
}
if {[dict get $figures workload_total] <= 0.0} {
    fail "no full-load power"
}
set result {}
dict for {key value} $figures {
    dict set result ${key}_mw $value
}
write_result [file join $test_dir result.txt] $result

# At the top the total also holds the switching of the nets that the partitions' outputs drive
proc power_line {run figures} {
    set total [dict get $figures ${run}_total]
    set cells [dict get $figures ${run}_cells]
    set sram [dict get $figures ${run}_sram]
    set line [format "%.3f mW in all, %.3f mW in standard cells, %.3f mW in SRAMs (%.1f%%)" $total $cells $sram \
        [expr {100.0 * $sram / max(1e-9, $total)}]]
    if {$::level eq "rag_top"} {
        append line [format ", %.3f mW at partition outputs" [expr {$total - $cells - $sram}]]
    }
    return $line
}

set lines [list [format "slow_1p08V_125C, parasitics %s" $parasitics]]
if {$level eq "rag_top"} {
    lappend lines "with four partitions, each at its own level's figures"
    lappend lines "test, top's own: [power_line test $own]"
    lappend lines "workload, top's own: [power_line workload $own]"
}
lappend lines "test: [power_line test $figures]"
lappend lines "workload: [power_line workload $figures]"
set test_mw [dict get $figures test_total]
set workload_mw [dict get $figures workload_total]
set ratio_pct [expr {100.0 * $test_mw / $workload_mw}]
lappend lines [format "test power is %.1f%% of full-load power" $ratio_pct]
foreach line $lines {
    puts $line
}

# Static IR drop at 1.25 times test power
# It is judged only where the test draws more than full load, because otherwise the shift IR check's
# full-load or shift case is the larger. TEST_POWER_IR=1 judges it in either case.
set rails {}
set worst_pct 0.0
set exceeds [expr {$test_mw > $workload_mw}]
if {$exceeds || $judge_always} {
    dump_power $test_vcd $test_scope
    foreach partition $partitions {
        command_text [list set_pdnsim_inst_power -inst $partition -power [expr {1e-3 * [dict get $node test_total_mw]}]]
    }
    foreach {net volts} [list VDD $supply_v VSS 0.0] {
        command_text [list set_pdnsim_net_voltage -net $net -voltage $volts]
        set report [command_text [list analyze_power_grid -net $net]]
        if {![regexp -line {^Worstcase IR drop:\s*(\S+) V} $report -> drop_v] || ![string is double -strict $drop_v]} {
            fail "no worst-case drop for $net at test power"
        }

        # The grid must carry the whole test power, partitions included
        if {![regexp -line {^Total power\s*:\s*(\S+) W} $report -> grid_w] || ![string is double -strict $grid_w]} {
            fail "no total power in the grid report of $net at test power"
        }
        if {abs(1000.0 * $grid_w - $test_mw) > 0.02 * $test_mw} {
            fail [format "the grid of %s carries %.3f mW, the test %.3f mW" $net [expr {1000.0 * $grid_w}] $test_mw]
        }
        set pct [expr {100.0 * $factor * $drop_v / $supply_v}]
        set worst_pct [expr {max($worst_pct, $pct)}]
        lappend rails [format "%-4s %8.3f %8.2f %7.3f %8.3f" $net $test_mw [expr {1000.0 * $factor * $drop_v}] $pct \
            $limit_pct]
        puts [format "IR at %.2f times test power: %s %.2f mV (%.3f%%)" $factor $net [expr {1000.0 * $factor * $drop_v}] \
            $pct]
    }
}

if {$exceeds} {
    set verdict [format "TEST POWER %s %s: test %.3f mW above full load %.3f mW, %.3f%% drop at %.2f times test power, limit %.3f%%" \
        $level [expr {$worst_pct <= $limit_pct ? "PASS" : "FAIL"}] $test_mw $workload_mw $worst_pct $factor $limit_pct]
} elseif {$judge_always} {
    set verdict [format "TEST POWER %s %s: test %.3f mW, %.1f%% of full load %.3f mW, %.3f%% drop at %.2f times test power, limit %.3f%%" \
        $level [expr {$worst_pct <= $limit_pct ? "PASS" : "FAIL"}] $test_mw $ratio_pct $workload_mw $worst_pct $factor \
        $limit_pct]
} else {
    set verdict [format "TEST POWER %s PASS: test %.3f mW, %.1f%% of full load %.3f mW, so the IR case is full load or shift" \
        $level $test_mw $ratio_pct $workload_mw]
}

# Report of the figures
set stream [open [file join $test_dir test_power.txt] w]
puts $stream "# Written by [file tail [info script]] for $level"
puts $stream $verdict
puts $stream "test dump: $test_vcd"
puts $stream "workload dump: $workload_vcd"
puts $stream [join $lines \n]
if {[llength $rails] > 0} {
    puts $stream [format "share: %.2f%% of the supply at workload power, %.3f%% at %.2f times" [dict get $shares $level] \
        $limit_pct $factor]
    puts $stream "# rail power_mW drop_mV drop_pct limit_pct (drops at 1.25 times test power)"
    puts $stream [join $rails \n]
}
close $stream

puts $verdict
exit [expr {$exceeds || $judge_always ? $worst_pct > $limit_pct : 0}]
