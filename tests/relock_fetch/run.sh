#!/bin/bash
# Samples of rag_node alone around relocks that keep the learned rate: run.sh [CHECKOUT], CHECKOUT being the
# tree whose RTL is simulated (default this repository). RELOCK_FETCH_RUNS picks the runs (CASE:ORDER),
# RELOCK_FETCH_JOBS how many go side by side, and outputs go to $RELOCK_FETCH_OUT.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
checkout=$(cd "${1:-$root}" 2> /dev/null && pwd) || { echo "relock_fetch FAIL: no checkout ${1:-}"; exit 1; }
out=${RELOCK_FETCH_OUT:-$root/build/relock_fetch}
jobs=${RELOCK_FETCH_JOBS:-6}

fail() {
    echo "relock_fetch FAIL: $*"
    exit 1
}

cases=$(python3 "$here/relock_fetch.py" cases) || fail "cannot list the cases"
runs=${RELOCK_FETCH_RUNS:-}
if [ -z "$runs" ]; then
    for case in $cases; do
        runs="$runs $case:3"
    done
    for case in $cases; do
        case $case in
            fast_*) runs="$runs $case:2" ;;
        esac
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

# One simulator thread a run, so at most RELOCK_FETCH_JOBS threads in all
export SIM_THREADS=1

# One run per case and order, each in a folder of its own, from which the harness reads its inputs
simulate() {
    local case=${1%%:*}
    local order=${1#*:}
    local folder=$out/${case}_order$order
    mkdir -p "$folder" && rm -f "$folder"/*
    python3 "$here/relock_fetch.py" generate "$folder" "$case" || { echo "generator failed" > "$folder/status"; return; }
    (cd "$folder" && "$root/tools/simulate.sh" "relock_fetch_order$order" "$folder/simulation.log" $rtl \
        "$here/relock_fetch_node.sv")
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

# Checks, in the order of the runs. A run that ended with an error is still checked, for its samples.
failed=""
checks=""
for run in $runs; do
    case=${run%%:*}
    order=${run#*:}
    name=${case}_order$order
    folder=$out/$name
    log=$folder/simulation.log
    status=$(cat "$folder/status" 2> /dev/null || echo missing)
    echo "$name:"
    if ! grep -qx "HARNESS END" "$log" 2> /dev/null; then
        grep -E "^HARNESS|rror" "$log" 2> /dev/null | head -5 | sed 's/^/  /'
        echo "  no complete run (simulation status $status, log in $log)"
        failed="$failed, $name (incomplete)"
        continue
    fi
    reasons=""
    if [ "$status" != 0 ]; then
        grep -E -A1 "^ERROR|rror" "$log" | head -6 | sed 's/^/  /'
        echo "  simulation ended with status $status (log in $log)"
        reasons="simulation status $status"
    fi
    python3 "$here/relock_fetch.py" check "$log" "$case" "$order" > "$folder/check.txt"
    sed 's/^/  /' "$folder/check.txt"
    checks="$checks $folder/check.txt"
    grep -qx "RESULT PASS" "$folder/check.txt" || reasons="${reasons:+$reasons, }samples or relock"
    [ -z "$reasons" ] || failed="$failed, $name ($reasons)"
done

# Word alignments over the runs of each kind
if [ -n "$checks" ]; then
    python3 "$here/relock_fetch.py" summary $checks > "$out/summary.txt"
    cat "$out/summary.txt"
    grep -qx "SUMMARY PASS" "$out/summary.txt" || failed="$failed, word alignments"
fi

[ -z "$failed" ] || fail "${failed#, }"
echo "relock_fetch PASS"
