# Extraction rules at minimum, nominal and maximum RC, and the technology LEF's via resistance

namespace eval ::rc_corners {}

proc ::rc_corners::read_lines {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    return $lines
}

proc ::rc_corners::is_entry {line} {
    if {[llength $line] != 4} {
        return 0
    }
    foreach field $line {
        if {![string is double -strict $field]} {
            return 0
        }
    }
    return 1
}

proc ::rc_corners::median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {$count % 2} {
        return [lindex $values [expr {$count / 2}]]
    }
    return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

# Via resistance
# The platform's RC settings leave the cut layers in the database at a tenth of the technology LEF's
# resistance (2 ohm a cut on Via1 to Via4). We set them back to the LEF's, which the kit and sign-off use.
proc ::rc_corners::set_cut_resistance {tech_lef} {
    set tech [ord::get_db_tech]
    set layer ""
    set cut 0
    set count 0
    foreach line [read_lines $tech_lef] {
        regsub {#.*} $line {} line
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
            set cut_layer [$tech findLayer $layer]
            puts [format "Via resistance %-8s %5.2f ohm, was %5.2f" $layer $ohms [$cut_layer getResistance]]
            $cut_layer setResistance $ohms
            incr count
        } elseif {[regexp {^\s*END\s} $line]} {
            set cut 0
        }
    }
    if {$count == 0} {
        error "no cut layer resistance in $tech_lef"
    }
}

# Corner rules
# The kit's minimum, nominal and maximum rule sets share one table layout, so their entries pair line by
# line. Each metal layer gets the median ratio of its entries' total capacitance (coupling and ground) and
# of its resistance. Their absolute capacitance is about 2.5 times that of the flow's nominal rules, so only
# their ratios are used, and the flow's rules are scaled by them. Returns a dict of rule files by RC.
proc ::rc_corners::write_rules {nominal_rules spread_rules rules_dir} {
    file mkdir $rules_dir
    lassign $spread_rules nominal_path max_path min_path
    set nominal_spread [read_lines $nominal_path]
    foreach rc {max min} path [list $max_path $min_path] {
        set lines [read_lines $path]
        if {[llength $lines] != [llength $nominal_spread]} {
            error "$path does not share the table layout of $nominal_path"
        }
        set metal 0
        foreach nominal_line $nominal_spread line $lines {
            if {[regexp {^Metal (\d+) } $nominal_line -> metal]} {
                continue
            }
            if {![is_entry $nominal_line] || ![is_entry $line]} {
                if {$nominal_line ne $line} {
                    error "$path does not share the table layout of $nominal_path: $line"
                }
                continue
            }
            lassign $nominal_line distance coupling ground resistance
            lassign $line - corner_coupling corner_ground corner_resistance
            set capacitance [expr {$coupling + $ground}]
            set corner_capacitance [expr {$corner_coupling + $corner_ground}]
            if {$capacitance > 0 && $corner_capacitance > 0} {
                lappend capacitance_ratios($rc,$metal) [expr {$corner_capacitance / $capacitance}]
            }
            if {$resistance > 0 && $corner_resistance > 0} {
                lappend resistance_ratios($rc,$metal) [expr {$corner_resistance / $resistance}]
            }
        }
    }

    set metals [lsort -integer -unique [lmap key [array names capacitance_ratios] {lindex [split $key ,] 1}]]
    if {[llength $metals] == 0} {
        error "no metal layer in $nominal_path"
    }
    puts "RC factors  metal  C max  R max  C min  R min"
    foreach metal $metals {
        foreach rc {max min} {
            set capacitance_factor($rc,$metal) [median $capacitance_ratios($rc,$metal)]
            set resistance_factor($rc,$metal) [median $resistance_ratios($rc,$metal)]
        }
        puts [format "RC factors  %5d  %5.3f  %5.3f  %5.3f  %5.3f" $metal \
            $capacitance_factor(max,$metal) $resistance_factor(max,$metal) \
            $capacitance_factor(min,$metal) $resistance_factor(min,$metal)]
    }

    set rules [dict create nominal $nominal_rules]
    set lines [read_lines $nominal_rules]
    foreach rc {max min} {
        set path [file join $rules_dir rcx_$rc.rules]
        set file [open $path w]
        set metal 0
        foreach line $lines {
            regexp {^Metal (\d+) } $line -> metal
            if {[is_entry $line] && $metal > 0} {
                lassign $line distance coupling ground resistance
                set line [format "%s %.6g %.6g %.6g" $distance \
                    [expr {$coupling * $capacitance_factor($rc,$metal)}] \
                    [expr {$ground * $capacitance_factor($rc,$metal)}] \
                    [expr {$resistance * $resistance_factor($rc,$metal)}]]
            }
            puts $file $line
        }
        close $file
        dict set rules $rc $path
    }
    return $rules
}

# Slow takes maximum RC, fast minimum RC and typical the nominal rules
proc ::rc_corners::corner_rc {corner} {
    switch [lindex [split $corner _] 0] {
        slow {return max}
        fast {return min}
        default {return nominal}
    }
}
