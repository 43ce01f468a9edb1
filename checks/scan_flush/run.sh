#!/bin/bash
# Scan chain flush of a level's netlist: run.sh rag_node NETLIST CHAINS
#                                     or run.sh rag_top NETLIST CHAINS NODE_NETLIST NODE_CHAINS
set -u
cd "$(dirname "$0")/../.."

level=${1:-}
fail() {
    echo "SCAN FLUSH ${level:-?} FAIL: $*"
    exit 1
}

case "$level" in
    rag_node) [ $# -eq 3 ] || fail "usage: run.sh rag_node NETLIST CHAINS" ;;
    rag_top)  [ $# -eq 5 ] || fail "usage: run.sh rag_top NETLIST CHAINS NODE_NETLIST NODE_CHAINS" ;;
    *)        fail "usage: run.sh rag_node|rag_top NETLIST CHAINS [NODE_NETLIST NODE_CHAINS]" ;;
esac
netlist=$2
chains=$3
for file in "$netlist" "$chains" "${@:4}"; do
    [ -s "$file" ] || fail "missing or empty file $file"
done

SIMULATE=${SIMULATE:-tools/simulate.sh}
out=build/checks/scan_flush/$level
mkdir -p "$out" || fail "cannot make $out"

# Chain lengths
checks/scan_flush/chain_package.sh "$out/flush_chains.sv" "$level" "$chains" "${@:5}" 2> "$out/chains.err" \
    || fail "chain files: $(head -3 "$out/chains.err")"

# Kit models
KIT_REF=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
export SIM_LIBRARIES="$KIT_REF/sg13g2_stdcell/verilog/sg13g2_udp.v
$KIT_REF/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$KIT_REF/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$KIT_REF/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for model in $SIM_LIBRARIES; do
    [ -f "$model" ] || fail "kit model $model not found"
done

# Simulation
harness=flush_${level#rag_}
log=$out/flush.log
: > "$log"
netlists=("$netlist")
[ "$level" = rag_top ] && netlists+=("$4")
$SIMULATE "$harness" "$log" "$out/flush_chains.sv" checks/scan_flush/flush_pattern.sv "${netlists[@]}" \
    "checks/scan_flush/$harness.sv"
status=$?
grep -E '^chain [0-9]+:' "$log"

# Only the harness's own PASS line with a clean exit passes, so a crash, a
# timeout or a log cut short fails.
result=$(grep -E "^SCAN FLUSH $level (PASS|FAIL)" "$log")
if [ $status -eq 0 ] && [ "$(echo "$result" | wc -l)" -eq 1 ] && [ "${result#SCAN FLUSH $level PASS:}" != "$result" ]; then
    echo "$result"
    exit 0
fi
case $status in
    0)   [ -n "$result" ] && echo "$result" | tail -1 || fail "no result in $log" ;;
    124) fail "simulation timed out, log in $log" ;;
    127) fail "simulator not found" ;;
    *)   tail -20 "$log"; fail "simulation ended with status $status, log in $log" ;;
esac
exit 1
