# Timing and abstract views of a routed level for one corner

set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)

read_db $::env(ODB_IN)
set kind [string toupper [lindex [split $corner _] 0]]
if {$kind eq "TYP"} {
    set libs $::env(TYP_LIB_FILES)
} else {
    set libs $::env(${kind}_LIB_FILES)
}
foreach lib $libs {
    read_liberty $lib
}

# Without input drivers, which the model would otherwise count into every arc
set ::timing_views 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(SPEF_IN)

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "Timing view $views/${design}_$corner.lib"

if {$kind eq "SLOW"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_sdc $views/$design.sdc
}
