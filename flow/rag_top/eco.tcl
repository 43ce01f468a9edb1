# Routed repair of the top against the capture constraints, at the slow and fast corners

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

# Capture takes every group on one edge, which the staggered layout constraints never show, and the
# paths from the pins into the root gates count from the top group's mean arrival there. Both are
# repaired here, with the margins of the layout flow.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::env(ECO_REPAIR_ARGS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_REPAIR_ARGS)
detailed_placement
check_placement

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_for_timing $::env(RESULTS_DIR)/eco_after.spef
write_db $::env(ODB_OUT)
