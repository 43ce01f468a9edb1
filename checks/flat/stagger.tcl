# Separation of the five shift group clocks, flat with OCV, at one corner

set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "?"}]
set check_name "SHIFT STAGGER rag_top $corner"
source [file join [file dirname [info script]] load_flat.tcl]

if {![info exists ::env(CHECKS_DIR)]} {
    fail "CHECKS_DIR is not set"
}
set separation_limit [expr {[info exists ::env(STAGGER_NS)] ? $::env(STAGGER_NS) : 6.0}]
set mean_limit 0.5
set spread_limit 0.8

# The 5% derates are set again here, so that the separation never depends on what the mode's constraints say.
foreach delay {-cell_delay -net_delay} {
    set_timing_derate -early 0.95 $delay
    set_timing_derate -late 1.05 $delay
}

# Group sinks
# The arrivals at a group's sinks include the edge of its clock in the 40 ns frame (node0 at 0 ns, node1 at 8,
# node2 at 16, node3 at 24 and the top at 32), so they compare directly and only the wrap adds a period.
set groups {node0 0 node1 8 node2 16 node3 24 top 32}
foreach {group offset} $groups {
    set clock [get_clocks -quiet shift_clk_$group]
    if {$clock eq ""} {
        fail "no clock shift_clk_$group in [file tail $::env(CHECK_SDC)]"
    }
    set pins [all_registers -clock_pins -clock $clock]
    if {[llength $pins] == 0} {
        fail "shift_clk_$group reaches no register"
    }
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[llength [get_property $pin clocks]] != 1} {
            fail "$name has more than one clock"
        }
        if {$group eq "top" ? [string match u_node* $name] : ![string match u_$group/* $name]} {
            fail "$name is outside group $group"
        }
        dict lappend late $group [get_property $pin arrival_max_rise]
        dict lappend early $group [get_property $pin arrival_min_rise]
    }
    dict set sink_count $group [llength $pins]
}

# Group means and spreads, without derates
unset_timing_derate
foreach {group offset} $groups {
    set latencies {}
    foreach pin [all_registers -clock_pins -clock shift_clk_$group] {
        lappend latencies [expr {[get_property $pin arrival_max_rise] - $offset}]
    }
    dict set mean $group [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    dict set spread $group [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]
}
set means [dict values $mean]
set mean_range [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
set worst_spread [tcl::mathfunc::max {*}[dict values $spread]]

# Separation of each group from the next, with OCV
# The next group's earliest sink (early derate) is compared with this group's latest (late derate).
set table [list "group  sinks  mean ns  spread ns  latest ns  next   next earliest ns  separation ns"]
set names [dict keys $groups]
set period [get_property [get_clocks shift_clk_node0] period]
set worst_separation inf
foreach group $names next [concat [lrange $names 1 end] [lindex $names 0]] {
    set latest [tcl::mathfunc::max {*}[dict get $late $group]]
    set next_earliest [tcl::mathfunc::min {*}[dict get $early $next]]
    if {$next eq "node0"} {
        set next_earliest [expr {$next_earliest + $period}]
    }
    set separation [expr {$next_earliest - $latest}]
    set worst_separation [expr {min($worst_separation, $separation)}]
    lappend table [format "%-6s %5d  %7.3f  %9.3f  %9.3f  %-6s %16.3f  %13.3f" $group [dict get $sink_count $group] \
        [dict get $mean $group] [dict get $spread $group] $latest $next $next_earliest $separation]
}

set figures [format "separation at least %.3f ns (limit %.1f), group means within %.3f ns (limit %.1f),\
 spread at most %.3f ns (limit %.1f)" $worst_separation $separation_limit $mean_range $mean_limit \
    $worst_spread $spread_limit]
set failed [expr {$worst_separation < $separation_limit || $mean_range > $mean_limit || $worst_spread > $spread_limit}]
set verdict "$check_name [expr {$failed ? "FAIL" : "PASS"}]: $figures"

# Table file
file mkdir [file join $::env(CHECKS_DIR) flat]
set stream [open [file join $::env(CHECKS_DIR) flat stagger_$corner.txt] w]
puts $stream "# Written by [file tail [info script]], corner $corner, 5% early and late derates"
puts $stream $verdict
puts $stream [join $table \n]
close $stream

puts [join $table \n]
puts $verdict
exit $failed
