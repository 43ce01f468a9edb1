# Idle standard-cell power against full load

set check_name "IDLE POWER"
source [file join [file dirname [info script]] load_level.tcl]

set limit_pct 15.0

set workload_mw [lindex [dump_power [file join $power_dir workload.vcd] $workload_scope] 0]
set idle_mw [lindex [dump_power [file join $power_dir idle.vcd] $workload_scope] 0]
puts [format "%s standard cells at slow_1p08V_125C, parasitics %s: workload %.3f mW, idle %.4f mW (%.2f%%)" \
    $level $parasitics $workload_mw $idle_mw [expr {100.0 * $idle_mw / max(1e-9, $workload_mw)}]]
write_result [file join $power_dir result.txt] [dict create workload_cells_mw $workload_mw idle_cells_mw $idle_mw]

# Whole design at the top
# The budget is the aggregator's, so the top adds the standard cells of its four partitions, each with the
# figures of the partition's own level.
if {$level eq "rag_top"} {
    set node [read_result [file join $checks_dir power rag_node result.txt] {workload_cells_mw idle_cells_mw}]
    set workload_mw [expr {$workload_mw + 4 * [dict get $node workload_cells_mw]}]
    set idle_mw [expr {$idle_mw + 4 * [dict get $node idle_cells_mw]}]
    puts [format "with four partitions: workload %.3f mW, idle %.4f mW" $workload_mw $idle_mw]
}
if {$workload_mw <= 0.0} {
    fail "no full-load power"
}

set share [expr {100.0 * $idle_mw / $workload_mw}]
if {$share <= $limit_pct} {
    puts [format "IDLE POWER %s PASS: idle %.2f%% of full load, limit 15%%" $level $share]
    exit 0
}
puts [format "IDLE POWER %s FAIL: idle %.2f%% of full load, limit 15%%" $level $share]
exit 1
