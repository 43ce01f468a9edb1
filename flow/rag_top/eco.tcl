# Routed repair of the top against one mode's constraints, at the slow and fast corners

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X

# Extraction as sign-off has it: the technology LEF's via resistance, maximum RC at the slow corner and
# minimum RC at the fast one. With the flow's nominal rules and vias at both corners the repair left
# +0.043 ns of hold into the output buffer SRAM that sign-off, at minimum RC, read as +0.006 ns.
source $::env(FLOW_ROOT)/common/rc_corners.tcl
rc_corners::set_cut_resistance $::env(TECH_LEF)
set ::eco_rules [rc_corners::write_rules $::env(RCX_RULES) $::env(RCX_SPREAD_RULES) $::env(RESULTS_DIR)/rcx]

# Timing sees extracted wires only through a SPEF file
proc ::extract_for_timing {spef} {
    foreach corner {slow fast} {
        extract_parasitics -ext_model_file [dict get $::eco_rules [rc_corners::corner_rc $corner]]
        write_spef [file rootname $spef]_$corner.spef
        read_spef -corner $corner [file rootname $spef]_$corner.spef
    }
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -max -digits 3
    report_tns -min -digits 3
}
extract_for_timing $::env(RESULTS_DIR)/eco_before.spef

remove_fillers
global_route -start_incremental

# Core reset tree
# In capture the core reset is timed from its pin to each partition's enable register, and the partition's
# share is 1.2 ns. The repair times that arc against the partition's view only, so weak buffers left on the
# long run to u_node3 (buf_1 into 0.15 pF) missed recovery by 0.33 ns when timed flat. Every plain buffer
# of the tree is raised to the strongest size, and so is every inverter, since repair can build the run
# with an inverter pair (an inv_1 and a buf_2 behind one left it 1.17 ns short).
set reset_nets {}
set pending [list [[ord::get_db_block] findNet rst_core_n]]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend reset_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf_[0-9]+|inv_[0-9]+|dlygate\w+)$} $master]} {
            continue
        }
        if {[regexp {^sg13g2_buf_[12]$} $master]} {
            puts "ECO: [$inst getName] $master to sg13g2_buf_8 on the core reset"
            replace_cell [$inst getName] sg13g2_buf_8
        } elseif {[regexp {^sg13g2_inv_[12]$} $master]} {
            puts "ECO: [$inst getName] $master to sg13g2_inv_8 on the core reset"
            replace_cell [$inst getName] sg13g2_inv_8
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend pending [$out getNet]
            }
        }
    }
}

# Two passes run, func first and then capture. The layout flow repairs against estimated wires, so a long
# path in func mode can miss at sign-off's maximum RC: the framer's CRC tree lost 0.078 ns that way, and the
# func pass repairs it with a margin for the difference between this extraction and sign-off's. Capture
# takes every group on one edge, which the staggered layout constraints never show, and the paths from the
# pins into the root gates count from the top group's mean arrival there.
if {$::env(ECO_PASS) eq "func"} {
    repair_timing -setup -setup_margin $::env(ECO_FUNC_SETUP_MARGIN) {*}$::env(ECO_FUNC_REPAIR_ARGS)
} else {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::env(ECO_REPAIR_ARGS)
}
# In capture the reset pin reaches the top's flops past their bypassed synchronizer and needs delay for
# their hold, which the repair put on the trunk ahead of every branch (0.93 ns at slow). The partitions
# need none, since their views have no hold check on the pin, and that delay left the flat capture path
# to u_node3's enable register 0.106 ns short of recovery. So the nets from the pin to the partitions'
# reset pins are kept from the hold repair, which then delays only the top's own branches.
if {$::env(ECO_PASS) eq "func"} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_REPAIR_ARGS)
} else {
    set partition_reset_nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::env(ANTENNA_BLOCK)} {
            continue
        }
        set net [[$inst findITerm rst_core_n] getNet]
        while {$net ne "NULL" && [lsearch -exact $partition_reset_nets $net] < 0} {
            lappend partition_reset_nets $net
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set input [[$driver getInst] findITerm A]
            if {$input eq "NULL"} {
                break
            }
            set net [$input getNet]
        }
    }
    # Loads of those nets that lead elsewhere get a buffer of their own, on whose net the repair can add delay.
    set split 0
    foreach net $partition_reset_nets {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $::env(ANTENNA_BLOCK)} {
                continue
            }
            set on_path 0
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [lsearch -exact $partition_reset_nets [$out getNet]] >= 0} {
                    set on_path 1
                }
            }
            if {!$on_path} {
                lappend loads [sta::db_to_sta_pin $iterm]
            }
        }
        if {[llength $loads] > 0} {
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -buffer_name eco_reset_split \
                -net_name eco_reset_split
            incr split
        }
    }
    # The repair also resizes drivers, which a net's dont_touch does not stop: it made the port buffer a
    # dlygate4sd3_1 (0.7 ns). The cells that drive those nets are kept as well.
    set partition_reset_names [lmap net $partition_reset_nets {$net getName}]
    set partition_reset_cells {}
    foreach net $partition_reset_nets {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lappend partition_reset_cells [[$driver getInst] getName]
        }
    }
    puts "ECO: [llength $partition_reset_names] nets from rst_core_n to the partitions and their\
        [llength $partition_reset_cells] drivers kept from the hold repair, $split split"
    set_dont_touch [get_nets $partition_reset_names]
    set_dont_touch [get_cells $partition_reset_cells]
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_REPAIR_ARGS)
    unset_dont_touch [get_nets $partition_reset_names]
    unset_dont_touch [get_cells $partition_reset_cells]
}
detailed_placement
check_placement

foreach net $reset_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_for_timing $::env(RESULTS_DIR)/eco_after.spef
write_db $::env(ODB_OUT)
