# Balance and timing repair against the built trees

source $::env(TOP_FLOW_DIR)/clock_balance.tcl
detailed_placement

# Port budgets count from the mean arrival at the registers, which only the built tree gives, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
source $::env(CLOSING_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_clock_latency -include_internal_latency -clock clk_core -digits 3
