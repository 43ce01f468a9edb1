#!/bin/bash
# Overflow discards of rag_node alone around rd_sync relocks: run.sh [CHECKOUT], CHECKOUT being the tree whose
# RTL is simulated (default this repository). OVERFLOW_RELOCK_RUNS picks the runs (CASE:ORDER),
# OVERFLOW_RELOCK_JOBS how many go side by side, and outputs go to $OVERFLOW_RELOCK_OUT.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
checkout=$(cd "${1:-$root}" 2> /dev/null && pwd) || { echo "overflow_relock FAIL: no checkout ${1:-}"; exit 1; }
out=${OVERFLOW_RELOCK_OUT:-$root/build/overflow_relock}
jobs=${OVERFLOW_RELOCK_JOBS:-4}

fail() {
    echo "overflow_relock FAIL: $*"
    exit 1
}

cases=$(python3 "$here/overflow_relock.py" cases) || fail "cannot list the cases"
runs=${OVERFLOW_RELOCK_RUNS:-}
if [ -z "$runs" ]; then
    for case in $cases; do
        runs="$runs $case:2 $case:3"
    done
fi

# RTL of the partition, from the checkout
sources=$(cd "$checkout" && python3 -c 'import json; print(" ".join(json.load(open("designs/rag_node.json"))["files"]))') \
    || fail "cannot read designs/rag_node.json of $checkout"
rtl=""
for file in $sources; do
    [ -f "$checkout/$file" ] || fail "missing $checkout/$file"
    rtl="$rtl $checkout/$file"
done

# Kit models
KIT_REF=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
export SIM_LIBRARIES="$KIT_REF/sg13g2_stdcell/verilog/sg13g2_udp.v
$KIT_REF/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$KIT_REF/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$KIT_REF/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for model in $SIM_LIBRARIES; do
    [ -f "$model" ] || fail "kit model $model not found"
done
export SIM_TIMEOUT=${SIM_TIMEOUT:-120}

# One simulator thread a run, so at most OVERFLOW_RELOCK_JOBS threads in all
export SIM_THREADS=1

# One run per case and order, each in a folder of its own, from which the harness reads its inputs
simulate() {
    local case=${1%%:*}
    local order=${1#*:}
    local folder=$out/${case}_order$order
    mkdir -p "$folder" && rm -f "$folder"/*
    python3 "$here/overflow_relock.py" generate "$folder" "$case" || { echo "generator failed" > "$folder/status"; return; }
    (cd "$folder" && "$root/tools/simulate.sh" "overflow_relock_order$order" "$folder/simulation.log" $rtl \
        "$here/overflow_relock_node.sv")
    echo $? > "$folder/status"
}

mkdir -p "$out" || fail "cannot make $out"
running=0
for run in $runs; do
    simulate "$run" &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

# Checks, in the order of the runs
failed=""
for run in $runs; do
    case=${run%%:*}
    order=${run#*:}
    name=${case}_order$order
    folder=$out/$name
    log=$folder/simulation.log
    status=$(cat "$folder/status" 2> /dev/null || echo missing)
    echo "$name:"
    reasons=""
    if [ "$status" != 0 ]; then
        grep -E -A1 "^ERROR|rror|^HARNESS" "$log" 2> /dev/null | head -6 | sed 's/^/  /'
        echo "  simulation ended with status $status (log in $log)"
        reasons="simulation status $status"
    fi
    python3 "$here/overflow_relock.py" check "$log" "$case" > "$folder/check.txt" 2>&1
    sed 's/^/  /' "$folder/check.txt"
    grep -qx "RESULT PASS" "$folder/check.txt" || reasons="${reasons:+$reasons, }status pulses or coverage"
    [ -z "$reasons" ] || failed="$failed, $name ($reasons)"
done

[ -z "$failed" ] || fail "${failed#, }"
echo "overflow_relock PASS"
