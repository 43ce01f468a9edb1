#!/bin/bash
# Loop tracking of rag_node alone against a node 3,800 ppm off the hub: run.sh [CHECKOUT], CHECKOUT being the
# tree whose RTL is simulated (default this repository). LOOP_TRACKING_CASES picks the cases (PPM:LOOP), and
# outputs go to $LOOP_TRACKING_OUT.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
checkout=$(cd "${1:-$root}" 2> /dev/null && pwd) || { echo "loop_tracking FAIL: no checkout ${1:-}"; exit 1; }
out=${LOOP_TRACKING_OUT:-$root/build/loop_tracking}
cases=${LOOP_TRACKING_CASES:-"3800:0x77 -3800:0x77 3800:0x76 -3800:0x76 3800:0x67 -3800:0x67 3800:0x66 -3800:0x66 3800:0x57 -3800:0x57 3800:0x56 -3800:0x56"}

fail() {
    echo "loop_tracking FAIL: $*"
    exit 1
}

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

# One run per case, each in a folder of its own, from which the harness reads its inputs
failed=""
for case in $cases; do
    ppm=${case%%:*}
    loop=${case#*:}
    name=${ppm}ppm_loop$loop
    folder=$out/$name
    mkdir -p "$folder" || fail "cannot make $folder"
    rm -f "$folder"/*
    python3 "$here/loop_tracking.py" generate "$folder" "$ppm" "$loop" || fail "generator failed for $name"

    log=$folder/simulation.log
    (cd "$folder" && "$root/tools/simulate.sh" loop_tracking_node "$log" $rtl "$here/loop_tracking_node.sv")
    status=$?
    if ! grep -qx "HARNESS END" "$log" || [ $status -ne 0 ]; then
        grep -E "^HARNESS|rror" "$log" | head -5
        echo "$name: no complete run (simulation status $status, log in $log)"
        failed="$failed $name"
        continue
    fi
    python3 "$here/loop_tracking.py" check "$log" "$ppm" > "$folder/check.txt"
    echo "$name:"
    sed 's/^/  /' "$folder/check.txt"
    grep -qx "RESULT PASS" "$folder/check.txt" || failed="$failed $name"
done

[ -z "$failed" ] || fail "read position off at${failed}"
echo "loop_tracking PASS"
