# Metal-only change, first step: reconnect spare cells by the ECO file
#
# Each line of the file gives a pin and the net it joins: a net's name, @INSTANCE/PIN for the net on that pin
# in the base, or new:NAME for a new net. Every net that gains or loses a pin loses its wires, and its name
# goes to the list of nets that the scratch session routes. No cell is added, removed, moved or resized.

read_db $::env(ODB_IN)
set block [ord::get_db_block]

proc ::eco_pin {reference} {
    set slash [string last / $reference]
    set name [string range $reference 0 [expr {$slash - 1}]]
    set pin [string range $reference [expr {$slash + 1}] end]
    set inst [[ord::get_db_block] findInst $name]
    if {$slash < 1 || $inst eq "NULL"} {
        error "ECO file: no instance for $reference"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO file: $name has no pin $pin"
    }
    return $iterm
}

# Lines, with every net named by a pin resolved before any change
set edits {}
set stream [open $::env(ECO_FILE)]
while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 2} {
        error "ECO file: cannot read '$line'"
    }
    lassign $line reference target
    set iterm [eco_pin $reference]
    if {[string match @* $target]} {
        set net [[eco_pin [string range $target 1 end]] getNet]
        if {$net eq "NULL"} {
            error "ECO file: $target is on no net"
        }
        set target [$net getName]
    }
    lappend edits [list $reference $iterm $target]
}
close $stream

set changed [dict create]
foreach edit $edits {
    lassign $edit reference iterm target
    if {[string match new:* $target]} {
        set name [string range $target 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
    } else {
        set net [$block findNet $target]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {[ \\[ ] \\]} $target]]
        }
        if {$net eq "NULL"} {
            error "ECO file: no net $target"
        }
    }
    set old [$iterm getNet]
    set inst [$iterm getInst]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach changed_net [list $old $net] {
        if {$changed_net ne "NULL"} {
            $changed_net setDoNotTouch 0
            dict set changed [$changed_net getName] $changed_net
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $touch
    puts "ECO: $reference from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$net getName]"
}

# Wires of the changed nets go; a net left with fewer than two pins is reported, since it cannot be routed
set list [open $::env(NETS_OUT) w]
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        puts "ECO: net $name keeps [llength [$net getITerms]] pins"
    }
    puts $list $name
}
close $list
puts "ECO: [llength $edits] pins moved, [dict size $changed] nets to route"

write_db $::env(ODB_OUT)
write_def $::env(DEF_OUT)
