# Routed repair against the sign-off modes that the layout constraints leave out

read_db $::env(ODB_IN)
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X

# Extraction as sign-off has it at the slow corner: maximum RC and the technology LEF's via resistance
source $::env(FLOW_ROOT)/common/rc_corners.tcl
rc_corners::set_cut_resistance $::env(TECH_LEF)
set ::eco_rules [rc_corners::write_rules $::env(RCX_RULES) $::env(RCX_SPREAD_RULES) $::env(RESULTS_DIR)/rcx]

# Timing sees extracted wires only through a SPEF file
proc ::extract_for_timing {spef} {
    extract_parasitics -ext_model_file [dict get $::eco_rules max]
    write_spef $spef
    read_spef $spef
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}
extract_for_timing $::env(RESULTS_DIR)/eco_before.spef

remove_fillers
global_route -start_incremental

# Ends behind a chain of buffers
# Slew repair strings large nets, such as the reset behind the scan bypass, into long chains that timing
# repair cannot shorten. A load that misses is moved up its chain to the first net that no buffer drives.
set block [ord::get_db_block]
set moved_nets {}
foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) -group_path_count 100 \
                  -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        continue
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    set head $net
    while {[set driver [$head getFirstOutput]] ne "NULL"
           && [get_property [get_lib_cells */[[[$driver getInst] getMaster] getName]] is_buffer]} {
        set head [[[$driver getInst] findITerm A] getNet]
    }
    if {$head ne $net} {
        $iterm disconnect
        $iterm connect $head
        lappend moved_nets $net $head
        puts "ECO: $name moved from [$net getName] to [$head getName]"
    }
}

# Repair of what is left, then the touched nets are routed again
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_REPAIR_ARGS)
detailed_placement
check_placement
foreach net [lsort -unique $moved_nets] {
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
