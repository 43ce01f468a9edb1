# Flat rag_top with the four partitions' own netlists and parasitics, at one corner and mode

proc fail {message} {
    puts "$::check_name FAIL: $message"
    exit 1
}

proc need_file {path} {
    if {$path eq "" || ![file exists $path] || [file size $path] == 0} {
        fail "missing or empty file $path"
    }
}

proc command_text {command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$status} {
        fail "$command: $message"
    }
    return $text
}

foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS TOP_NETLIST TOP_SPEF NODE_NETLIST NODE_SPEF CHECK_SDC CHECK_CORNER} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set corner $::env(CHECK_CORNER)
if {$corner ni {slow fast}} {
    fail "unknown corner $corner"
}
foreach path [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(NODE_NETLIST) $::env(NODE_SPEF) $::env(CHECK_SDC)] {
    need_file $path
}

# Cells, SRAM and netlists
# The partition's abstract and timing views are left out, because its netlist takes their place.
if {[catch {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        if {![string match *rag_node* [file tail $lef]]} {
            read_lef $lef
        }
    }
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        if {![string match *rag_node* [file tail $lib]]} {
            read_liberty $lib
        }
    }
    read_verilog $::env(NODE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design -hier rag_top
} message]} {
    fail "cannot link the flat design: $message"
}

set partitions {u_node0 u_node1 u_node2 u_node3}
foreach partition $partitions {
    if {[get_cells -quiet $partition] eq "" || [llength [get_cells -quiet $partition/*]] < 1000} {
        fail "no partition netlist under $partition"
    }
}

# Parasitics
# Each level's hand-off SPEF of the corner: maximum RC at slow, minimum RC at fast
if {[catch {
    read_spef $::env(TOP_SPEF)
    foreach partition $partitions {
        read_spef -path $partition $::env(NODE_SPEF)
    }
} message]} {
    fail "cannot read parasitics: $message"
}

# Constraints of the mode
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    fail "cannot read $::env(CHECK_SDC): $message"
}
