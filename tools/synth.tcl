# Synthesis of one level, driven by tools/flow.mk

set top $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir
set_thread_count $::env(NUM_CORES)

# Libraries
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_STDCELL_LIB) $::env(SLOW_MACRO_LIBS)] {
    read_liberty $lib
}

# Scan flops are left to the flow, which swaps them in after the floorplan.
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(SYNTH_DONT_USE)]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Design
# Modules named in SYNTH_BLACKBOXES, such as a hardened partition, are kept as empty boxes.
set box_options {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach module $::env(SYNTH_BLACKBOXES) {
        lappend box_options -blackbox $module
    }
}
read_rtl -top $top {*}$box_options {*}$::env(RTL_FILES)
set_design_rules -same_polarity

# Registers stay as written, so that the sign-off rtl check can pair them.
set_register_policy keep
set_keep_registers

# Units are built apart, so that every cell carries its unit's name for placement by query.
set_keep_hierarchy -all
link_design $top

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Nets that a later metal-only change taps stay in the netlist under their own names
if {[info exists ::env(SYNTH_KEEP_NETS)] && $::env(SYNTH_KEEP_NETS) ne ""} {
    set_dont_touch [get_nets $::env(SYNTH_KEEP_NETS)]
}
synthesize -stages $out_dir/stages

report_results
report_cell_usage
write_netlist -flat -paths $out_dir/$top.v
