# Constraints of one mode, written out whole as sign-off reads them

read_db $::env(ODB_IN)
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}

# Port budgets take their reference pins from the clock arrivals, so the slow corner's parasitics come
# first.
read_spef $::env(SPEF_IN)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc $::env(SDC_OUT)
puts "Constraints $::env(SDC_OUT)"
