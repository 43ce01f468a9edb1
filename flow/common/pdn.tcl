# Power grid

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rows and TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TOP_WIDTH) -pitch $::env(PDN_TOP_PITCH) \
    -offset $::env(PDN_TOP_OFFSET) -starts_with GROUND -extend_to_boundary

# The clock root and the pins sit at the east edge, where the last strap of one rail can fall most of a pitch
# away: at 1816 um of core the last VSS strap lay 62 um from the root buffers, and their VSS drop was the
# partition's worst. Each rail whose last strap lies more than a quarter pitch from the east edge gets one
# more strap there.
set block [ord::get_db_block]
set core_width [expr {double([[$block getCoreArea] dx]) / [$block getDefUnits]}]
set half_pitch [expr {$::env(PDN_TOP_PITCH) / 2.0}]
set east_strap [expr {$core_width - $::env(PDN_TOP_EAST_INSET)}]
foreach {net first} [list VSS $::env(PDN_TOP_OFFSET) VDD [expr {$::env(PDN_TOP_OFFSET) + $half_pitch}]] {
    set last [expr {$first + floor(($core_width - $first) / $::env(PDN_TOP_PITCH)) * $::env(PDN_TOP_PITCH)}]
    if {$core_width - $last > $::env(PDN_TOP_PITCH) / 4.0} {
        add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TOP_WIDTH) -nets $net -offset $east_strap \
            -pitch $::env(PDN_TOP_PITCH) -number_of_straps 1 -extend_to_boundary
    }
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The banks' supply pins run north-south on Metal4, so Metal5 straps cross them and reach TopMetal1.
define_pdn_grid -name macros -macro -cells $::env(PDN_MACRO_CELLS) -grid_over_pg_pins -halo $::env(MACRO_HALO) \
    -voltage_domains CORE
add_pdn_stripe -grid macros -layer Metal5 -width $::env(PDN_MACRO_WIDTH) -pitch $::env(PDN_MACRO_PITCH) \
    -offset $::env(PDN_MACRO_OFFSET)
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}
