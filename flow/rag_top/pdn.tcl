# Power grid

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set spine_x 0.0
set node_x 1e9
set edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rag_node"} {
        set box [$inst getBBox]
        set spine_x [expr {max($spine_x, double([$box xMax]) / $dbu)}]
        set node_x [expr {min($node_x, double([$box xMin]) / $dbu)}]
        lappend edges [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
    }
}
set edges [lsort -real $edges]

define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND

# Cell rails
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# TopMetal1 over the spine and the west margin
# Stripe offsets give the centre of the first strap.
set width $::env(PDN_TM1_WIDTH)
set pitch $::env(PDN_TM1_PITCH)
set first [expr {$spine_x + $::env(MACRO_HALO) + $width / 2.0 - $core_x0}]
set sets [expr {int(($core_x1 - $core_x0 - $first - $pitch / 2.0 - $width / 2.0) / $pitch) + 1}]
add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $first -number_of_straps $sets \
    -extend_to_boundary

# The margin pair sits against the core edge, because the grid cuts any strap that comes within the
# partitions' halo, and a cut strap would leave the link buffers in the margin without a rail.
set width $::env(PDN_MARGIN_WIDTH)
set spacing $::env(PDN_MARGIN_SPACING)
if {$core_x0 + 2 * $width + $spacing > $node_x - $::env(MACRO_HALO)} {
    error "the west margin holds no strap pair clear of the partitions' halo"
}
add_pdn_stripe -grid core -layer TopMetal1 -width $width -spacing $spacing -pitch $pitch -offset [expr {$width / 2.0}] \
    -number_of_straps 1 -extend_to_boundary

# TopMetal1 in line with the partition straps
# These run the full height and the grid cuts them at the partitions. The pieces left in the north and
# south margins join the partitions' straps to the edge straps and taps.
set node_master [[ord::get_db] findMaster rag_node]
set strap_x(POWER) {}
set strap_x(GROUND) {}
foreach mterm [$node_master getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] eq "TopMetal1"} {
                lappend strap_x($type) [list [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape xMax]) / $dbu}]]
            }
        }
    }
}
# The abstract repeats each strap as its full length and its two end pieces, so straps are kept once by x.
set strap_x(POWER) [lsort -real -index 0 -unique $strap_x(POWER)]
set strap_x(GROUND) [lsort -real -index 0 -unique $strap_x(GROUND)]
lassign [lindex $strap_x(POWER) 0] power_x0 power_x1
lassign [lindex $strap_x(GROUND) 0] ground_x0
set first [expr {min($power_x0, $ground_x0)}]
set node_pitch [expr {[lindex $strap_x(POWER) 1 0] - $power_x0}]
set strap_width [expr {$power_x1 - $power_x0}]

# The partition's straps repeat at one pitch, and an extra strap may stand near its east edge. Each is
# bridged: the regular pairs by one pattern, the extra straps one by one.
set extra {}
set regular_count {}
foreach type {POWER GROUND} {
    set start [lindex $strap_x($type) 0 0]
    set count 0
    foreach strap $strap_x($type) {
        set steps [expr {([lindex $strap 0] - $start) / $node_pitch}]
        if {abs($steps - round($steps)) > 1e-3 || round($steps) != $count} {
            lappend extra [list $type [lindex $strap 0]]
        } else {
            incr count
        }
    }
    lappend regular_count $count
}
if {[llength $extra] > 2} {
    error "the partition has [llength $extra] supply straps off its pitch, at most one a rail is expected"
}
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width \
    -pitch $node_pitch -spacing [expr {abs($ground_x0 - $power_x0) - $strap_width}] \
    -offset [expr {$node_x + $first + $strap_width / 2.0 - $core_x0}] -starts_with [expr {$first == $power_x0 ? "POWER" : "GROUND"}] \
    -number_of_straps [tcl::mathfunc::min {*}$regular_count] -extend_to_boundary
foreach strap $extra {
    lassign $strap type x0
    add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $node_pitch \
        -nets [expr {$type eq "POWER" ? "VDD" : "VSS"}] -offset [expr {$node_x + $x0 + $strap_width / 2.0 - $core_x0}] \
        -number_of_straps 1 -extend_to_boundary
}

# TopMetal2 across the whole die
# The straps repeat every half pitch over the whole core, with one centred in each channel, so that none
# straddles a partition edge where no via would fit. The pattern starts at its lowest strap, so that the
# south margin holds one strap of each net at the pattern's spacing. A net without a strap there would get
# one from the grid builder, centred in the margin without regard to TopMetal2's 5 um spacing beside wide
# lines.
set width $::env(PDN_TM2_WIDTH)
set pitch $::env(PDN_TM2_PITCH)
set core_y0 [expr {double([$core yMin]) / $dbu}]
set channel_y [expr {([lindex $edges 1] + [lindex $edges 2]) / 2.0}]
set steps [expr {int(floor(($channel_y - $core_y0) / ($pitch / 2.0)))}]
set offset [expr {$channel_y - $core_y0 - $steps * $pitch / 2.0}]
set first_net [expr {$steps % 2 == 0 ? "GROUND" : "POWER"}]
add_pdn_stripe -grid core -layer TopMetal2 -width $width -pitch $pitch -offset $offset -starts_with $first_net \
    -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions, whose supply pins are TopMetal1 straps
define_pdn_grid -name partitions -macro -cells rag_node -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Output buffer
# Turned by 270 degrees, its Metal4 supply pins run east-west like Metal5, so the spine's TopMetal1 straps
# cross them instead and reach them through Metal5 in the via stack.
define_pdn_grid -name buffer -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid buffer -layers {Metal4 TopMetal1}
