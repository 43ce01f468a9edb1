# Shift power, capture charge and static IR drop at 1.25 times the larger of full-load and shift power

set check_name "SHIFT IR"
source [file join [file dirname [info script]] .. power load_level.tcl]

# IR shares of the levels at workload power, which scale with the power to 1.25 times
set shares {rag_node 0.5 rag_top 1.1}
if {![dict exists $shares $level]} {
    fail "no IR share for $level"
}
set factor 1.25
set limit_pct [expr {$factor * [dict get $shares $level]}]
set supply_v 1.08
set edge_ns 40.0

# Powers
# The capture window is the 40 ns frame of the capture edge, and every 40 ns shift frame holds one shift edge
# of each group, so the energy of a frame over the supply is the charge of an edge. The charges are the
# level's own, without its partitions.
set shift_vcd [file join $shift_dir shift.vcd]

# Clocks that the shift harness ties low
# A clock pin ahead of the shift muxes takes its activity from the clock's definition, not from the dump,
# so without this the idle functional trunk would be charged at full rate in the shift and capture cases.
set ::tied_clocks [dict get {rag_node {clk_core} rag_top {clk_core hclk}} $level]
proc hold_tied_clocks {held} {
    foreach port $::tied_clocks {
        if {[get_ports -quiet $port] eq ""} {
            fail "no port $port to hold"
        }
        if {$held} {
            command_text [list set_case_analysis 0 [get_ports $port]]
        } else {
            command_text [list unset_case_analysis [get_ports $port]]
        }
    }
}
hold_tied_clocks 1
set workload_vcd [file join $power_dir workload.vcd]
lassign [dump_power [file join $shift_dir capture.vcd] $shift_scope] capture_cells capture_total
lassign [dump_power $shift_vcd $shift_scope] shift_cells shift_total

# Activity of the fill
# The toggle rate is the share of the level's scan flops whose output changes on a shift edge, from the
# shift dump's toggle density of each Q pin over the 40 ns frame.
set toggles 0.0
set scan_flops 0
foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *] {
    set activity [get_property [get_pins [get_full_name $cell]/Q] activity]
    if {[llength $activity] != 3 || [lindex $activity 2] ne "vcd" || ![string is double -strict [lindex $activity 0]]} {
        fail "no activity from the shift dump on [get_full_name $cell]/Q: $activity"
    }
    set toggles [expr {$toggles + [lindex $activity 0] * $edge_ns * 1e-9}]
    incr scan_flops
}
if {$scan_flops == 0} {
    fail "no scan flops"
}
set toggle_rate [expr {$toggles / $scan_flops}]
if {$toggle_rate <= 0.0 || $toggle_rate > 1.0} {
    fail [format "toggle rate %.3f a shift edge is impossible, the dump's density is misread" $toggle_rate]
}
puts [format "fill activity: %.1f%% of %d scan flops toggle on a shift edge" [expr {100.0 * $toggle_rate}] $scan_flops]
hold_tied_clocks 0
lassign [dump_power $workload_vcd $workload_scope] workload_cells workload_total

set capture_pc [expr {$capture_total * $edge_ns / $supply_v}]
set shift_pc [expr {$shift_total * $edge_ns / $supply_v}]

# Partitions at the top
# Each partition instance draws its own level's power for the same activity, taken from that level's result.
set partitions {}
if {$level eq "rag_top"} {
    set node [read_result [file join $checks_dir shift_power rag_node result.txt] \
        {workload_total_mw shift_total_mw shift_pc capture_pc}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "rag_node"} {
            lappend partitions [$inst getName]
        }
    }
    if {[llength $partitions] != 4} {
        fail "[llength $partitions] rag_node instances, 4 expected"
    }
    set shift_total [expr {$shift_total + 4 * [dict get $node shift_total_mw]}]
    set workload_total [expr {$workload_total + 4 * [dict get $node workload_total_mw]}]
}

puts [format "slow_1p08V_125C, parasitics %s" $parasitics]
puts [format "shift: %.3f mW in all, %.3f mW in standard cells" $shift_total $shift_cells]
puts [format "charge of the level's own cells and SRAMs: %.1f pC a shift frame, %.1f pC at the capture edge" \
    $shift_pc $capture_pc]
puts [format "workload: %.3f mW in all, %.3f mW in standard cells" $workload_total $workload_cells]
if {$level eq "rag_top"} {
    puts [format "charge with the partitions: %.1f pC at the capture edge, %.1f pC at a partition's shift edge" \
        [expr {$capture_pc + 4 * [dict get $node capture_pc]}] [dict get $node shift_pc]]
}

# Static IR drop of both cases
# The drop is linear in the currents, so the drop at the dump's own power is scaled by 1.25. The larger case is
# judged, and the drop at shift power is reported beside it.
set case [expr {$shift_total >= $workload_total ? "shift" : "workload"}]
set case_mw [expr {max($shift_total, $workload_total)}]
set worst_pct 0.0
set rails {}
foreach {run vcd scope run_mw} [list shift $shift_vcd $shift_scope $shift_total \
                                      workload $workload_vcd $workload_scope $workload_total] {
    hold_tied_clocks [expr {$run eq "shift"}]
    dump_power $vcd $scope
    foreach partition $partitions {
        command_text [list set_pdnsim_inst_power -inst $partition -power [expr {1e-3 * [dict get $node ${run}_total_mw]}]]
    }
    set drops {}
    foreach {net volts} [list VDD $supply_v VSS 0.0] {
        command_text [list set_pdnsim_net_voltage -net $net -voltage $volts]
        set report [command_text [list analyze_power_grid -net $net]]
        if {![regexp -line {^Worstcase IR drop:\s*(\S+) V} $report -> drop_v] || ![string is double -strict $drop_v]} {
            fail "no worst-case drop for $net at $run power"
        }

        # The grid must carry the whole power of the case, partitions included
        if {![regexp -line {^Total power\s*:\s*(\S+) W} $report -> grid_w] || ![string is double -strict $grid_w]} {
            fail "no total power in the grid report of $net at $run power"
        }
        if {abs(1000.0 * $grid_w - $run_mw) > 0.02 * $run_mw} {
            fail [format "the grid of %s carries %.3f mW, the %s case %.3f mW" $net [expr {1000.0 * $grid_w}] $run \
                $run_mw]
        }
        set pct [expr {100.0 * $factor * $drop_v / $supply_v}]
        lappend drops [format "%s %.2f mV" $net [expr {1000.0 * $factor * $drop_v}]]
        lappend rails [format "%-8s %-4s %8.3f %8.2f %7.3f %8.3f" $run $net $run_mw [expr {1000.0 * $factor * $drop_v}] \
            $pct $limit_pct]
        if {$run eq $case} {
            set worst_pct [expr {max($worst_pct, $pct)}]
        }
    }
    puts [format "IR at %.2f times %s power (%.3f mW): %s" $factor $run $run_mw [join $drops ", "]]
}

write_result [file join $shift_dir result.txt] [dict create workload_total_mw $workload_total \
    shift_total_mw $shift_total shift_pc $shift_pc capture_pc $capture_pc]

set verdict [format "SHIFT IR %s %s: %.3f%% drop at %.2f times the larger of full-load and shift power, limit %.3f%%" \
    $level [expr {$worst_pct <= $limit_pct ? "PASS" : "FAIL"}] $worst_pct $factor $limit_pct]

# Report of the figures
set stream [open [file join $shift_dir shift_ir.txt] w]
puts $stream "# Written by [file tail [info script]] for $level at slow_1p08V_125C, parasitics $parasitics"
puts $stream $verdict
puts $stream "fill: one 32-bit LFSR a chain (x^32 + x^22 + x^2 + x + 1), fresh seed every pattern, no low-power fill"
puts $stream [format "activity: %.1f%% of %d scan flops toggle on a shift edge (second pattern, %s)" \
    [expr {100.0 * $toggle_rate}] $scan_flops [file tail $shift_vcd]]
puts $stream [format "shift power: %.3f mW in all, %.3f mW in the level's standard cells" $shift_total $shift_cells]
puts $stream [format "workload power: %.3f mW in all, %.3f mW in the level's standard cells" $workload_total \
    $workload_cells]
puts $stream [format "charge: %.1f pC a shift frame, %.1f pC at the capture edge (level's own cells and SRAMs)" \
    $shift_pc $capture_pc]
if {$level eq "rag_top"} {
    puts $stream [format "charge with the partitions: %.1f pC at the capture edge, %.1f pC at a partition's shift edge" \
        [expr {$capture_pc + 4 * [dict get $node capture_pc]}] [dict get $node shift_pc]]
}
puts $stream [format "judged case: %s power, %.3f mW, scaled by %.2f" $case $case_mw $factor]
puts $stream [format "share: %.2f%% of the supply at workload power, %.3f%% at %.2f times" [dict get $shares $level] \
    $limit_pct $factor]
puts $stream "# case rail power_mW drop_mV drop_pct limit_pct (drops at 1.25 times the case's power)"
puts $stream [join $rails \n]
close $stream

puts $verdict
exit [expr {$worst_pct > $limit_pct}]
