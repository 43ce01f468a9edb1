#!/bin/bash
# Memory self-test activity of a level's netlist: activity.sh rag_node NETLIST
#                                               or activity.sh rag_top NETLIST NODE_NETLIST
set -u
cd "$(dirname "$0")/../.."

level=${1:-}
fail() {
    echo "TEST ACTIVITY ${level:-?} FAIL: $*"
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
out=${ACTIVITY_OUT:-build/checks/test_power}/$level
mkdir -p "$out" || fail "cannot make $out"

KIT_REF=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
export SIM_LIBRARIES="$KIT_REF/sg13g2_stdcell/verilog/sg13g2_udp.v
$KIT_REF/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$KIT_REF/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$KIT_REF/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for model in $SIM_LIBRARIES; do
    [ -f "$model" ] || fail "kit model $model not found"
done

harness=test_${level#rag_}
log=$out/test.log
rm -f "$out/test.vcd"
$SIMULATE "$harness" "$log" "${@:2}" tb/rag_sram_monitor.sv "checks/test_power/$harness.sv" +vcd="$out/test.vcd" \
    ${TEST_ACTIVITY_ARGS:-}
status=$?
if [ $status -ne 0 ]; then
    tail -10 "$log"
    fail "simulation ended with status $status, log in $log"
fi
if grep -qE "^ERROR|^Error" "$log"; then
    grep -m5 -E "^ERROR|^Error" "$log"
    fail "test run failed, log in $log"
fi
grep -q "^POWER WINDOW from" "$log" || fail "the run never opened its power window, log in $log"
grep -q "^POWER WINDOW to" "$log" || fail "the run never closed its power window, log in $log"
[ -s "$out/test.vcd" ] || fail "the run wrote no activity"
grep "^SRAM .* test accesses" "$log"
echo "test: $(grep "^POWER WINDOW" "$log" | sed 's/^POWER WINDOW //' | paste -sd' ')"
echo "TEST ACTIVITY $level PASS: $out/test.vcd"
