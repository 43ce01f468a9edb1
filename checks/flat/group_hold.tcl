# Worst hold path between each ordered pair of scan groups of rag_top, flat, at one test mode and corner

set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "?"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "?"}]
set check_name "GROUP HOLD rag_top $mode $corner"
source [file join [file dirname [info script]] load_flat.tcl]
if {$mode ni {shift capture} || ![info exists ::env(CHECKS_DIR)]} {
    fail "needs CHECK_MODE (shift or capture) and CHECKS_DIR"
}

set hold_limit [expr {[info exists ::env(GROUP_HOLD_NS)] ? $::env(GROUP_HOLD_NS) : 0.0}]

# Registers of each group
# A group's registers are the flops and latches on its clock. Paths from and to ports are left out, because
# only register pairs cross a group boundary.
set groups {node0 node1 node2 node3 top}
foreach group $groups {
    set clock [get_clocks -quiet shift_clk_$group]
    if {$clock eq ""} {
        fail "no clock shift_clk_$group in [file tail $::env(CHECK_SDC)]"
    }
    set launch($group) [all_registers -clock_pins -clock $clock]
    set capture($group) [all_registers -data_pins -clock $clock]
    if {[llength $launch($group)] == 0 || [llength $capture($group)] == 0} {
        fail "shift_clk_$group reaches no register"
    }
}

proc level_of {name} {
    set first [lindex [split $name /] 0]
    return [expr {[string match u_node? $first] ? $first : "top"}]
}

# Worst hold path of each pair
# The levels column lists the levels that the path passes, so a path through a partition pin shows two. A
# lockup latch at either end is named in the last column.
set rows {}
set worst {}
set pairs 0
foreach from $groups {
    foreach to $groups {
        set ends [find_timing_paths -from $launch($from) -to $capture($to) -path_delay min \
            -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} {
            lappend rows [list $from $to - - - - -]
            continue
        }
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} {
            fail "unparsed slack of the path from $from to $to: $slack"
        }
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        set levels {}
        foreach point [get_property $end points] {
            set level [level_of [get_full_name [get_property $point pin]]]
            if {[lindex $levels end] ne $level} {
                lappend levels $level
            }
        }
        set lockups {}
        foreach pin [list $start $finish] {
            set cell [get_cells -quiet [file dirname $pin]]
            if {$cell ne "" && [string match *dll* [get_property $cell ref_name]]} {
                lappend lockups [get_full_name $cell]
            }
        }
        lappend rows [list $from $to [format %.3f $slack] [join $levels >] $start $finish \
            [expr {[llength $lockups] > 0 ? [join $lockups ,] : "-"}]]
        if {$from ne $to} {
            incr pairs
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $from $to]
            }
        }
    }
}

# Lockup latches
# Each top chain crosses from the hclk tree to the core tree through a latch, which stays inside the top group
# but is a skewed path of its own.
set latch_rows {}
foreach latch [get_cells -quiet -filter "ref_name =~ *dll*" *] {
    set name [get_full_name $latch]
    set row [list $name]
    foreach {side pins} [list into [get_pins $name/D] from [get_pins $name/GATE_N]] {
        set option [expr {$side eq "into" ? "-to" : "-from"}]
        set ends [find_timing_paths $option $pins -path_delay min -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
            fail "no hold path $side lockup latch $name"
        }
        set end [lindex $ends 0]
        lappend row [format %.3f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]
    }
    lappend latch_rows $row
}

# Table
set report_dir [file join $::env(CHECKS_DIR) flat]
file mkdir $report_dir
if {$worst eq ""} {
    set verdict "$check_name FAIL: no path crosses a group boundary"
} else {
    set figures [format "worst hold across groups %.3f ns (%s to %s, limit %.3f), %d of 20 ordered pairs with paths" \
        {*}$worst $hold_limit $pairs]
    set verdict [expr {[lindex $worst 0] < $hold_limit ? "$check_name FAIL: $figures" : "$check_name PASS: $figures"}]
}
set stream [open [file join $report_dir group_hold_${mode}_$corner.txt] w]
puts $stream "# Written by [file tail [info script]], mode $mode, corner $corner, registers to registers"
puts $stream "# Parasitics from $::env(TOP_SPEF) and $::env(NODE_SPEF)"
puts $stream $verdict
puts $stream "# from to slack_ns levels startpoint endpoint lockup"
foreach row $rows {
    puts $stream [join $row " "]
}
puts $stream "# lockup into_slack_ns into_startpoint into_endpoint from_slack_ns from_startpoint from_endpoint"
foreach row $latch_rows {
    puts $stream "lockup [join $row " "]"
}
close $stream

puts "from   to     hold slack ns  levels"
foreach row $rows {
    puts [format "%-6s %-6s %13s  %s" {*}[lrange $row 0 3]]
}
foreach row $latch_rows {
    puts [format "lockup %s: hold into it %s ns, out of it %s ns" [lindex $row 0] [lindex $row 1] [lindex $row 4]]
}
puts $verdict
exit [string match "* FAIL: *" $verdict]
