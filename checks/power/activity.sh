#!/bin/bash
# Idle and full-load activity of a level's netlist: activity.sh rag_node NETLIST
#                                                 or activity.sh rag_top NETLIST NODE_NETLIST
set -u
cd "$(dirname "$0")/../.."

level=${1:-}
fail() {
    echo "ACTIVITY ${level:-?} FAIL: $*"
    exit 1
}

case "$level" in
    rag_node) [ $# -eq 2 ] || fail "usage: activity.sh rag_node NETLIST" ;;
    rag_top)  [ $# -eq 3 ] || fail "usage: activity.sh rag_top NETLIST NODE_NETLIST" ;;
    *)        fail "usage: activity.sh rag_node|rag_top NETLIST [NODE_NETLIST]" ;;
esac
for file in "${@:2}"; do
    [ -s "$file" ] || fail "missing or empty netlist $file"
done

SIMULATE=${SIMULATE:-tools/simulate.sh}
out=${ACTIVITY_OUT:-build/checks/power}/$level
mkdir -p "$out" || fail "cannot make $out"

# Design files
# The partition's netlist stands in for its RTL. At the top, the top's netlist also replaces the top's RTL.
rtl=$(ls rtl/common/*.sv) || fail "RTL not found"
if [ "$level" = rag_node ]; then
    rtl="$rtl $(ls rtl/top/*.sv)" || fail "RTL not found"
fi

KIT_REF=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
export SIM_LIBRARIES="$KIT_REF/sg13g2_stdcell/verilog/sg13g2_udp.v
$KIT_REF/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$KIT_REF/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$KIT_REF/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for model in $SIM_LIBRARIES; do
    [ -f "$model" ] || fail "kit model $model not found"
done

# Runs
# The full-load window is 20 us of the workload's steady window, about 31 output frames. The idle run is
# taken from the end of the core reset to the first memory self-test start, which ends it, so that no
# self-test activity enters the idle figure.
period=8.5106
for run in workload idle; do
    window="+window_ns=1000000"
    [ $run = workload ] && window="+steady +window_ns=20000"
    log=$out/$run.log
    rm -f "$out/$run.vcd"
    $SIMULATE "power_dump_${level#rag_}" "$log" $rtl "${@:2}" tb/rag_sram_monitor.sv tb/rag_tb.sv checks/power/power_dump.sv \
        +test=$run +period_ns=$period $window +vcd="$out/$run.vcd"
    status=$?
    window_line=$(grep "^POWER WINDOW from" "$log")
    if [ $status -ne 0 ]; then
        tail -10 "$log"
        fail "$run simulation ended with status $status, log in $log"
    fi
    if grep -qE "^BENCH FAIL|^ERROR|^Error" "$log"; then
        grep -m5 -E "^BENCH FAIL|^ERROR|^Error" "$log"
        fail "$run run failed, log in $log"
    fi
    [ -n "$window_line" ] || fail "$run run never opened its power window, log in $log"
    [ -s "$out/$run.vcd" ] || fail "$run run wrote no activity"
    if [ $run = workload ]; then
        end_line=$(grep "^POWER WINDOW to" "$log") || fail "workload run ended inside its power window"
    else
        end_line=$(grep "^POWER WINDOW to .*, at the first self-test start" "$log") \
            || fail "idle run did not reach its first self-test start, log in $log"
    fi
    echo "$run: ${window_line#POWER WINDOW } ${end_line#POWER WINDOW }"
done
echo "ACTIVITY $level PASS: $out/workload.vcd and $out/idle.vcd"
