# Flat setup and hold of rag_top at one mode and corner, and the rd_en paths into the eight banks

set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "?"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "?"}]
set check_name "FLAT TIMING rag_top $mode $corner"
source [file join [file dirname [info script]] load_flat.tcl]
if {$mode ni {func shift capture} || ![info exists ::env(CHECKS_DIR)]} {
    fail "needs CHECK_MODE (func, shift or capture) and CHECKS_DIR"
}

# The release enable goes from the arbiter's flop through the partition pin to both read enables of each bank
# in one cycle. The top has 3.0 ns up to the pin and the partition 3.5 ns from it, setup included.
set top_limit [expr {[info exists ::env(RD_EN_TOP_NS)] ? $::env(RD_EN_TOP_NS) : 3.0}]
set node_limit [expr {[info exists ::env(RD_EN_NODE_NS)] ? $::env(RD_EN_NODE_NS) : 3.5}]
set report_dir [file join $::env(CHECKS_DIR) flat]
file mkdir $report_dir
set report [open [file join $report_dir timing_${mode}_$corner.rpt] w]
puts $report "# Written by [file tail [info script]], mode $mode, corner $corner"
puts $report "# Parasitics from $::env(TOP_SPEF) and $::env(NODE_SPEF)"

# Parasitics
# Only the write port's read data of each SRAM and the outputs of unused spare cells are left open, so those
# drivers are the only ones allowed without parasitics.
set annotation [command_text {report_parasitic_annotation -report_unannotated}]
set unannotated 0
foreach line [split $annotation \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line]} {
        continue
    }
    if {![regexp {u_macro/A_DOUT\[[0-9]+\]$} $line] && ![regexp {(^|/)spare_[^/]+/(X|Y|Q|Q_N)$} $line]} {
        fail "driver without parasitics: $line"
    }
    incr unannotated
}
puts "open SRAM and spare outputs without parasitics: $unannotated"

# Worst slacks
set slacks {}
foreach {check delay} {setup max hold min} {
    set text [command_text [list report_worst_slack -$delay -digits 4]]
    if {![regexp -line "^worst slack $delay (\\S+)$" $text -> worst] || ![string is double -strict $worst]} {
        fail "unparsed worst $check slack: $text"
    }
    set text [command_text [list report_tns -$delay -digits 4]]
    if {![regexp -line "^tns $delay (\\S+)$" $text -> total] || ![string is double -strict $total]} {
        fail "unparsed $check TNS: $text"
    }
    dict set slacks $check $worst
    puts [format "%s worst slack %.3f ns, TNS %.3f ns" $check $worst $total]
    puts $report [format "%s worst slack %.3f ns, TNS %.3f ns" $check $worst $total]
}

# Worst paths
foreach delay {max min} {
    puts $report [command_text [list report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
        -format end]]
    puts $report [command_text [list report_checks -path_delay $delay -digits 3 -fields {fanout cap slew}]]
}

# Release enable
# Scan mode blocks the read enables, so the paths exist only in the functional mode.
set rd_en_note ""
set rd_en_failures {}
if {$mode eq "func"} {
    set worst_top 0.0
    set worst_node 0.0
    set paths 0
    puts $report "rd_en paths: partition pin, bank pin, top ns, partition ns, slack ns"
    foreach partition $partitions {
        set partition_pin [get_pins $partition/rd_en]
        set pin_arrival [expr {max([get_property $partition_pin arrival_max_rise],
                                   [get_property $partition_pin arrival_max_fall])}]
        foreach bank {u_bank0 u_bank1} {
            foreach enable {B_MEN B_REN} {
                set target $partition/$bank.u_macro/$enable
                set ends [find_timing_paths -path_delay max -through $partition_pin -to [get_pins $target]]
                if {[llength $ends] != 1} {
                    fail "no timed path from rd_en to $target"
                }
                set end [lindex $ends 0]
                set start [get_full_name [get_property $end startpoint]]
                set flop [file dirname $start]
                if {![string match {u_arbiter.rd_en$*} $flop] || [get_pins -quiet $flop/CLK] eq ""} {
                    fail "the path to $target starts at $start, not at the arbiter's rd_en flop"
                }
                set launch [get_property [get_pins $flop/CLK] arrival_max_rise]
                set arrival [get_property [lindex [get_property $end points] end] arrival]
                set top_delay [expr {$pin_arrival - $launch}]
                set node_delay [expr {$arrival - $pin_arrival + 1e9 * [$end margin]}]
                set slack [get_property $end slack]
                puts $report [format "%s %s %.3f %.3f %.3f" $partition/rd_en $target $top_delay $node_delay $slack]
                set worst_top [expr {max($worst_top, $top_delay)}]
                set worst_node [expr {max($worst_node, $node_delay)}]
                if {$top_delay > $top_limit || $node_delay > $node_limit || $slack < 0.0} {
                    lappend rd_en_failures [format "%s (top %.3f, partition %.3f, slack %.3f)" $target \
                        $top_delay $node_delay $slack]
                }
                incr paths
            }
        }
    }
    puts [format "rd_en: %d paths, top at most %.3f ns (limit %.1f), partition at most %.3f ns (limit %.1f)" \
        $paths $worst_top $top_limit $worst_node $node_limit]
    set rd_en_note [format ", rd_en top %.3f of %.1f ns, partition %.3f of %.1f ns" $worst_top $top_limit \
        $worst_node $node_limit]
}

# The verdict closes the report as well
set figures [format "setup %.3f ns, hold %.3f ns%s" [dict get $slacks setup] [dict get $slacks hold] $rd_en_note]
if {[dict get $slacks setup] < 0.0 || [dict get $slacks hold] < 0.0 || [llength $rd_en_failures] > 0} {
    foreach failure $rd_en_failures {
        puts "rd_en over budget: $failure"
        puts $report "rd_en over budget: $failure"
    }
    puts $report "$check_name FAIL: $figures"
    close $report
    puts "$check_name FAIL: $figures"
    exit 1
}
puts $report "$check_name PASS: $figures"
close $report
puts "$check_name PASS: $figures"
exit 0
