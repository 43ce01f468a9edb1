# Macros into the corners of the die

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

foreach {pattern corner orientation} $::env(MACRO_CORNERS) {
    set matches {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        error "macro pattern $pattern matches [llength $matches] instances"
    }
    set inst [lindex $matches 0]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]

    switch $corner {
        north-east { set x [expr {[$die xMax] - $width}]; set y [expr {[$die yMax] - $height}] }
        south-east { set x [expr {[$die xMax] - $width}]; set y [$die yMin] }
        north-west { set x [$die xMin]; set y [expr {[$die yMax] - $height}] }
        south-west { set x [$die xMin]; set y [$die yMin] }
        default { error "unknown corner $corner for $pattern" }
    }
    # Set through the database, because place_macro keeps a macro inside the core and the banks sit on the die edge.
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM

    set box [$inst getBBox]
    puts [format "Macro %s at %.2f %.2f to %.2f %.2f, %s" [$inst getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$inst getOrient]]
}
