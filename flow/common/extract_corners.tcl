# Parasitics of a routed level at minimum, nominal and maximum RC

source [file join [file dirname [info script]] rc_corners.tcl]

set design $::env(DESIGN_NAME)
set spef_dir $::env(SPEF_DIR)
file mkdir $spef_dir

read_db $::env(ODB_IN)
rc_corners::set_cut_resistance $::env(TECH_LEF)
set rules [rc_corners::write_rules $::env(RCX_RULES) $::env(RCX_SPREAD_RULES) $::env(RULES_DIR)]

foreach corner $::env(VIEW_CORNERS) {
    set rc [rc_corners::corner_rc $corner]
    extract_parasitics -ext_model_file [dict get $rules $rc]
    set spef [file join $spef_dir ${design}_$corner.spef]
    write_spef $spef
    puts "Parasitics at $rc RC: $spef"
}
