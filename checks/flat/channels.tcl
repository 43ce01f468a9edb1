# Partition stack of rag_top: west margin and the channels between the partitions

set check_name "CHANNELS rag_top"
set west_margin [expr {[info exists ::env(WEST_MARGIN_UM)] ? $::env(WEST_MARGIN_UM) : 20.0}]
set channel_limit [expr {[info exists ::env(CHANNEL_UM)] ? $::env(CHANNEL_UM) : 30.0}]

proc fail {message} {
    puts "$::check_name FAIL: $message"
    exit 1
}

if {![info exists ::env(CHECK_DB)]} {
    fail "CHECK_DB is not set"
}
set layout $::env(CHECK_DB)
if {![file exists $layout] || [file size $layout] == 0} {
    fail "missing or empty layout $layout"
}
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
} message]} {
    fail "cannot read $layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "rag_top"} {
    fail "$layout holds no block rag_top"
}

# Partitions
set dbu [$block getDefUnits]
set die [$block getDieArea]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rag_node"} {
        continue
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail "[$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [expr {double([$box xMin] - [$die xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$inst getOrient]]
}
if {[lsort [lmap partition $partitions {lindex $partition 0}]] ne {u_node0 u_node1 u_node2 u_node3}} {
    fail "partitions found: [lmap partition $partitions {lindex $partition 0}], u_node0 to u_node3 expected"
}
set partitions [lsort -real -index 2 $partitions]

# West margin and channels, south to north
# Coordinates are compared to half a database unit.
set tolerance [expr {0.5 / $dbu}]
set failures {}
set widest 0.0
set previous {}
puts "partition  west um  south um  north um  orient  channel below um"
foreach partition $partitions {
    lassign $partition name west south north orient
    set channel ""
    if {$previous ne ""} {
        set channel [expr {$south - [lindex $previous 3]}]
        set widest [expr {max($widest, $channel)}]
        if {$channel <= 0.0} {
            lappend failures "$name overlaps [lindex $previous 0]"
        } elseif {$channel > $channel_limit + $tolerance} {
            lappend failures [format "channel of %.3f um below %s" $channel $name]
        }
        set channel [format %.3f $channel]
    }
    if {abs($west - $west_margin) > $tolerance} {
        lappend failures [format "%s at %.3f um from the west edge" $name $west]
    }
    puts [format "%-9s  %7.3f  %8.3f  %8.3f  %-6s  %s" $name $west $south $north $orient $channel]
    set previous $partition
}

set figures [format "widest channel %.3f um (limit %.1f), west margins %s um (%.1f required)" $widest \
    $channel_limit [join [lsort -unique [lmap partition $partitions {format %.3f [lindex $partition 1]}]] /] \
    $west_margin]
if {[llength $failures] > 0} {
    puts "$check_name FAIL: [join $failures {, }]; $figures"
    exit 1
}
puts "$check_name PASS: $figures"
exit 0
