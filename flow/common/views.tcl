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
set view_sdc [file join [file dirname $::env(VIEW_SDC)] $design.views.sdc]
if {[file exists $view_sdc]} {
    read_sdc $view_sdc
}
read_spef $::env(SPEF_IN)

set view $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# Arcs that the view constraints mark false
# ::view_false_arcs holds pairs of a clock and the ports whose checks and arcs against it are dropped.
# Each timing group of a pin sits at six spaces in the written model and ends on its own closing brace.
if {[info exists ::view_false_arcs]} {
    set file [open $view]
    set lines [split [read $file] \n]
    close $file
    set kept {}
    set group {}
    set port ""
    set dropped 0
    foreach line $lines {
        regexp {^\s*pin\("([^"]+)"\)} $line -> port
        if {$group eq {} && $line ne "      timing() \{"} {
            lappend kept $line
            continue
        }
        lappend group $line
        if {$line ne "      \}"} {
            continue
        }
        set false_arc 0
        regexp {related_pin : "([^"]+)"} [join $group \n] -> related
        foreach {clock patterns} $::view_false_arcs {
            foreach pattern $patterns {
                if {$related eq $clock && [string match $pattern $port]} {
                    set false_arc 1
                }
            }
        }
        if {$false_arc} {
            incr dropped
        } else {
            lappend kept {*}$group
        }
        set group {}
    }
    set file [open $view w]
    puts -nonewline $file [join $kept \n]
    close $file
    puts "Timing view: $dropped false timing groups dropped"
}
puts "Timing view $view"

if {$kind eq "SLOW"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
