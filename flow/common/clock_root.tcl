# Clock root cells beside the clock pin

set block [ord::get_db_block]
set dbu [$block getDefUnits]

set pin [$block findBTerm $::env(CLOCK_ROOT_PIN)]
if {$pin eq "NULL"} {
    error "clock pin $::env(CLOCK_ROOT_PIN) is missing"
}
set pin_box [$pin getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# The row nearest the pin among those that reach the east end of the core
set east [[$block getCoreArea] xMax]
set best ""
foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {[$box xMax] == $east && ($best eq "" || $distance < $best_distance)} {
        set best $row
        set best_distance $distance
    }
}
set row_box [$best getBBox]
set site_width [[$best getSite] getWidth]

# Cells go west from the end of the row in signal order, so the first one is nearest the pin.
set x [$row_box xMax]
foreach pattern $::env(CLOCK_ROOT_CELLS) {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "clock root pattern $pattern matches [llength $found] instances"
    }
    set inst [lindex $found 0]
    set width [[$inst getMaster] getWidth]
    set x [expr {$x - $width - $site_width}]
    set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site_width * $site_width}]
    $inst setOrient [$best getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    puts [format "Clock root %s at %.2f %.2f" [$inst getName] [expr {double($x) / $dbu}] \
        [expr {double([$row_box yMin]) / $dbu}]]
}
