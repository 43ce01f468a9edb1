# Flat insertion delay and skew of clk_core at the slow corner in the functional mode

set check_name "CORE CLOCK rag_top"
source [file join [file dirname [info script]] load_flat.tcl]

set insertion_limit [expr {[info exists ::env(INSERTION_NS)] ? $::env(INSERTION_NS) : 4.6}]
set skew_limit [expr {[info exists ::env(SKEW_NS)] ? $::env(SKEW_NS) : 0.8}]
if {$corner ne "slow"} {
    fail "the limits hold at the slow corner, not at $corner"
}

# On-chip variation
foreach delay {-cell_delay -net_delay} {
    set_timing_derate -early 0.95 $delay
    set_timing_derate -late 1.05 $delay
}

# Sinks
# Every register and SRAM clock pin of a partition must be on clk_core in this mode, so that none is missed.
proc level_of {pin} {
    set first [lindex [split [get_full_name $pin] /] 0]
    return [expr {$first in $::partitions ? $first : "top"}]
}
set sinks [all_registers -clock_pins -clock clk_core]
set every_count {}
# The spare flops have their clock tied low and are on no clock.
foreach pin [all_registers -clock_pins] {
    if {![regexp {(^|/)spare_[^/]+/CLK$} [get_full_name $pin]]} {
        dict incr every_count [level_of $pin]
    }
}
set counts {}
set srams 0
foreach pin $sinks {
    dict incr counts [level_of $pin]
    if {[string match *u_macro/?_CLK [get_full_name $pin]]} {
        incr srams
    }
}
foreach partition $partitions {
    if {![dict exists $counts $partition] || [dict get $counts $partition] != [dict get $every_count $partition]} {
        fail "not every register clock pin of $partition is on clk_core"
    }
}
if {![dict exists $counts top] || $srams != 18} {
    fail "clk_core reaches $srams SRAM clock pins, 18 expected"
}

# Arrivals
# Insertion delay is taken with the late derate. Skew is the spread of the sinks' arrivals without derates,
# because OCV between two sinks is already charged to every setup and hold check.
proc arrivals {pins} {
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin] [level_of $pin]]
    }
    return [lsort -real -index 0 $arrivals]
}
set latest [lindex [arrivals $sinks] end]
unset_timing_derate
set nominal [arrivals $sinks]
set earliest [lindex $nominal 0]
set last [lindex $nominal end]
set insertion [lindex $latest 0]
set skew [expr {[lindex $last 0] - [lindex $earliest 0]}]
puts [format "latest with late derate %.3f ns at %s" {*}[lrange $latest 0 1]]
puts [format "without derates: earliest %.3f ns at %s, latest %.3f ns at %s" {*}[lrange $earliest 0 1] \
    {*}[lrange $last 0 1]]
puts "level    sinks  earliest  latest  (ns, without derates)"
foreach level [lsort [dict keys $counts]] {
    set values [lmap item [lsearch -all -inline -exact -index 2 $nominal $level] {lindex $item 0}]
    puts [format "%-8s %5d  %8.3f  %6.3f" $level [llength $values] [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values]]
}

set figures [format "insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" $insertion $insertion_limit \
    $skew $skew_limit]
if {$insertion > $insertion_limit || $skew > $skew_limit} {
    puts "$check_name FAIL: $figures"
    exit 1
}
puts "$check_name PASS: $figures"
exit 0
