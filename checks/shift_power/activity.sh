#!/bin/bash
# Shift and capture activity of a level's netlist: activity.sh rag_node NETLIST CHAINS
#                                                or activity.sh rag_top NETLIST CHAINS NODE_NETLIST NODE_CHAINS
set -u
cd "$(dirname "$0")/../.."

level=${1:-}
fail() {
    echo "SHIFT ACTIVITY ${level:-?} FAIL: $*"
    exit 1
}

case "$level" in
    rag_node) [ $# -eq 3 ] || fail "usage: activity.sh rag_node NETLIST CHAINS" ;;
    rag_top)  [ $# -eq 5 ] || fail "usage: activity.sh rag_top NETLIST CHAINS NODE_NETLIST NODE_CHAINS" ;;
    *)        fail "usage: activity.sh rag_node|rag_top NETLIST CHAINS [NODE_NETLIST NODE_CHAINS]" ;;
esac
for file in "${@:2}"; do
    [ -s "$file" ] || fail "missing or empty file $file"
done

SIMULATE=${SIMULATE:-tools/simulate.sh}
out=build/checks/shift_power/$level
mkdir -p "$out" || fail "cannot make $out"

checks/scan_flush/chain_package.sh "$out/flush_chains.sv" "$level" "$3" "${@:5}" 2> "$out/chains.err" \
    || fail "chain files: $(head -3 "$out/chains.err")"

KIT_REF=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
export SIM_LIBRARIES="$KIT_REF/sg13g2_stdcell/verilog/sg13g2_udp.v
$KIT_REF/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$KIT_REF/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$KIT_REF/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for model in $SIM_LIBRARIES; do
    [ -f "$model" ] || fail "kit model $model not found"
done

netlists=("$2")
[ "$level" = rag_top ] && netlists+=("$4")
harness=shift_${level#rag_}
for window in shift capture; do
    log=$out/$window.log
    rm -f "$out/$window.vcd"
    $SIMULATE "$harness" "$log" "$out/flush_chains.sv" checks/shift_power/scan_fill.sv "${netlists[@]}" \
        tb/rag_sram_monitor.sv "checks/shift_power/$harness.sv" +window=$window +vcd="$out/$window.vcd"
    status=$?
    if [ $status -ne 0 ]; then
        tail -10 "$log"
        fail "$window simulation ended with status $status, log in $log"
    fi
    grep -q "^ERROR" "$log" && fail "$(grep -m1 "^ERROR" "$log"), log in $log"
    grep -q "^POWER WINDOW to" "$log" || fail "$window window never closed, log in $log"
    [ -s "$out/$window.vcd" ] || fail "$window run wrote no activity"
    grep -q "^SRAM .* scan mode edges, 0 rule violations" "$log" || fail "no SRAM monitor report, log in $log"
    echo "$window: $(grep "^POWER WINDOW" "$log" | sed 's/^POWER WINDOW //' | paste -sd' ')"
done
echo "SHIFT ACTIVITY $level PASS: $out/shift.vcd and $out/capture.vcd"
