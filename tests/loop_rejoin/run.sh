#!/bin/bash
# Alignment of streams that rejoin the sum: run.sh [CHECKOUT]
# CHECKOUT is the tree whose RTL and model are taken (default this one).
# LOOP_REJOIN_OUT sets the build folder and LOOP_REJOIN_SCENARIOS the runs.
set -u
here=$(cd "$(dirname "$0")" && pwd)
repository=$(cd "$here/../.." && pwd)
root=$(cd "${1:-$repository}" 2> /dev/null && pwd) || { echo "loop_rejoin FAIL: no checkout ${1:-}"; exit 1; }

fail() {
    echo "loop_rejoin FAIL: $*"
    exit 1
}

export PYTHONDONTWRITEBYTECODE=1
out=${LOOP_REJOIN_OUT:-$repository/build/loop_rejoin}
mkdir -p "$out" || fail "cannot make $out"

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

# One simulation a scenario. A run passes only with a clean exit and its own
# PASS line, so a crash, a timeout or a log cut short is a failure.
failed=()
for scenario in ${LOOP_REJOIN_SCENARIOS:-late_lock late_spell lower_edge}; do
    cases=$out/$scenario
    mkdir -p "$cases" || fail "cannot make $cases"
    rm -f "$cases"/*
    if ! python3 "$here/loop_rejoin.py" --root "$root" --out "$cases" --scenario "$scenario" > "$out/$scenario.links.log" 2>&1; then
        tail -5 "$out/$scenario.links.log"
        failed+=("$scenario (link generator)")
        continue
    fi
    cat "$out/$scenario.links.log"
    log=$out/$scenario.log
    started=$SECONDS
    SIM_TIMEOUT=${SIM_TIMEOUT:-300} SIM_THREADS=${SIM_THREADS:-4} "$repository/tools/simulate.sh" loop_rejoin_top "$log" \
        "${rtl[@]}" "$here/loop_rejoin_top.sv" +cases="$cases"
    status=$?
    echo "$scenario: simulated in $((SECONDS - started)) s"
    grep -E '^(first output|output frames|joined nonzero|largest|ERROR)' "$log" | sed 's/^/  /'
    result=$(grep -m1 '^LOOP REJOIN \(PASS\|FAIL\)' "$log")
    if [ $status -eq 0 ] && [ "$result" = "LOOP REJOIN PASS" ]; then
        echo "$scenario: PASS"
        continue
    fi
    case $status in
        0)   reason=${result#LOOP REJOIN FAIL: }
             [ -n "$result" ] || reason="no result" ;;
        124) reason="simulation timed out" ;;
        127) reason="simulator not found" ;;
        *)   tail -10 "$log"; reason="simulation ended with status $status" ;;
    esac
    echo "$scenario: FAIL ($reason, log in $log)"
    failed+=("$scenario ($reason)")
done

if [ ${#failed[@]} -gt 0 ]; then
    reasons=$(printf '%s; ' "${failed[@]}")
    fail "${reasons%; }"
fi
echo "loop_rejoin PASS"
