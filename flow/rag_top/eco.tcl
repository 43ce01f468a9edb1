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

# Timing sees extracted wires only through a SPEF file
proc ::extract_for_timing {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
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
