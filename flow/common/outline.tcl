# Die outline from the synthesized area and the utilization target

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(OUTLINE_NETLIST)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Flops are counted at the size of their scan twin, which the flow swaps in.
set scan_twin [dict create {*}$::env(SCAN_CELL_MAP)]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $scan_twin $name]} {
        set master [$db findMaster [dict get $scan_twin $name]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The height follows the banks and the stacking at the top, so only the width is sized.
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set margin_x $::env(DIE_MARGIN_X)
set margin_y $::env(DIE_MARGIN_Y)
set rows [expr {round(($::env(DIE_HEIGHT_TARGET) - 2 * $margin_y) / $row_height)}]
set height [expr {$rows * $row_height}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set sites [expr {int(ceil($core_area / $height / $site_width))}]

# Once the RTL is frozen the width is fixed, and only the utilization is reported.
if {[info exists ::env(CORE_WIDTH_FROZEN)] && $::env(CORE_WIDTH_FROZEN) ne ""} {
    set sites [expr {int(round($::env(CORE_WIDTH_FROZEN) / $site_width))}]
}
set width [expr {$sites * $site_width}]

set channel [open $::env(OUTLINE_MK) w]
puts $channel "# Written by flow/common/outline.tcl from the synthesized netlist"
puts $channel [format "# cell area %.0f um2 (flops at scan size), macro area %.0f um2, target %s%%" \
    $cell_area $macro_area $::env(CORE_UTILIZATION_TARGET)]
puts $channel [format "export DIE_AREA = 0 0 %.2f %.2f" [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]
puts $channel [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$width + $margin_x}] [expr {$height + $margin_y}]]
close $channel

puts [format "outline: core %.2f x %.2f um (%d rows), cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
    $width $height $rows $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
