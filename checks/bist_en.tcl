# BIST_EN paths of the SRAM macros against the period, at one corner
#
# The macro's Liberty has no setup or hold check on A_BIST_EN and B_BIST_EN, so the timer leaves their paths
# unconstrained. At the slow corner each pin's latest arrival must come before the next rising edge at the
# macro's clock pin, with the setup uncertainty. At the fast corner its earliest arrival must come after the
# edge at the clock pin that launched it, with the hold uncertainty.

set corner $::env(REPORT_CORNER)
read_db $::env(CHECK_DB)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

set period [get_property [get_clocks clk_core] period]
set setup_uncertainty $::env(SETUP_UNCERTAINTY)
set hold_uncertainty $::env(HOLD_UNCERTAINTY)
set report [open $::env(REPORT_OUT) w]
puts $report [format "%-34s %-10s %9s %9s %9s" pin corner data_ns clock_ns margin_ns]

set worst ""
set count 0
foreach pin_name {A_BIST_EN B_BIST_EN} {
    foreach pin [get_pins -hierarchical *u_macro/$pin_name] {
        set inst [get_property $pin full_name]
        set clock_pin [string map [list /$pin_name /[string index $pin_name 0]_CLK] $inst]
        set clock_rise [get_property [get_pins $clock_pin] arrival_max_rise]
        if {$corner eq "slow"} {
            set clock_rise [get_property [get_pins $clock_pin] arrival_min_rise]
            set data [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
            set margin [expr {$period + $clock_rise - $setup_uncertainty - $data}]
        } else {
            set data [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
            set margin [expr {$data - $clock_rise - $hold_uncertainty}]
        }
        if {![string is double -strict $data] || ![string is double -strict $clock_rise]} {
            error "no arrival at $inst or $clock_pin"
        }
        puts $report [format "%-34s %-10s %9.3f %9.3f %9.3f" $inst $corner $data $clock_rise $margin]
        if {$worst eq "" || $margin < $worst} {
            set worst $margin
            set worst_pin $inst
        }
        incr count
    }
}
close $report

if {$count == 0} {
    puts "CHECK $::env(DESIGN_NAME) FAIL: no BIST_EN pin found"
    exit 1
}
set level $::env(DESIGN_NAME)
if {$worst < 0} {
    puts [format "CHECK %s FAIL: BIST_EN at %s misses by %.3f ns at the %s corner" $level $worst_pin [expr {-$worst}] $corner]
    exit 1
}
puts [format "CHECK %s PASS: %d BIST_EN pins, worst margin %.3f ns at %s, %s corner, period %.4f ns" \
    $level $count $worst $worst_pin $corner $period]
