#!/bin/bash
# Output pause after a backward hub time load: run.sh [CHECKOUT]
# CHECKOUT is the tree whose RTL and model are taken (default this one).
# TIME_LOAD_BACK_OUT sets the build folder, LOAD_BACK_LOADS the moves in periods,
# LOAD_BACK_PATIENCE the cycles the run waits for the output after the last load.
set -u
here=$(cd "$(dirname "$0")" && pwd)
repository=$(cd "$here/../.." && pwd)
root=$(cd "${1:-$repository}" 2> /dev/null && pwd) || { echo "time_load_back FAIL: no checkout ${1:-}"; exit 1; }

fail() {
    echo "time_load_back FAIL: $*"
    exit 1
}

export PYTHONDONTWRITEBYTECODE=1
out=${TIME_LOAD_BACK_OUT:-$repository/build/time_load_back}
mkdir -p "$out/cases" || fail "cannot make $out"
rm -f "$out"/cases/* "$out/sim.log"

# Link words from the checkout's model
python3 "$here/time_load_back.py" --root "$root" --out "$out/cases" --loads "${LOAD_BACK_LOADS:-1205,2000,60000}" \
    --patience "${LOAD_BACK_PATIENCE:-80000}" > "$out/links.log" 2>&1 \
    || { tail -5 "$out/links.log"; fail "link generator failed"; }
cat "$out/links.log"

# Kit models
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
export SIM_LIBRARIES="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for model in $SIM_LIBRARIES; do
    [ -f "$model" ] || fail "kit model $model not found"
done

sources=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("designs/rag_top.json"))["files"]))') \
    || fail "cannot read $root/designs/rag_top.json"
rtl=()
for file in $sources; do
    rtl+=("$root/$file")
done

# Simulation
# A run passes only with a clean exit and its own PASS line, so a crash, a
# timeout or a log cut short is a failure.
started=$SECONDS
SIM_TIMEOUT=${SIM_TIMEOUT:-300} SIM_THREADS=${SIM_THREADS:-4} "$repository/tools/simulate.sh" time_load_back_top "$out/sim.log" \
    "${rtl[@]}" "$here/time_load_back_top.sv" +cases="$out/cases"
status=$?
echo "simulated in $((SECONDS - started)) s"
grep -E '^(hub time|before load|load [0-9]|output frames|ERROR)' "$out/sim.log"
case $status in
    0)   ;;
    124) fail "simulation timed out, log in $out/sim.log" ;;
    127) fail "simulator not found" ;;
    *)   tail -20 "$out/sim.log"; fail "simulation ended with status $status, log in $out/sim.log" ;;
esac
result=$(grep -m1 '^LOAD BACK \(PASS\|FAIL\)' "$out/sim.log")
[ -n "$result" ] || fail "no result in $out/sim.log"
[ "$result" = "LOAD BACK PASS" ] || fail "${result#LOAD BACK FAIL: }"
echo "time_load_back PASS"
