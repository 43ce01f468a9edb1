#!/bin/bash
# Stale window pairs of rag_node alone: run.sh [CHECKOUT], CHECKOUT being the tree whose RTL is simulated
# (default this repository). Outputs go to $STALE_PAIR_OUT.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
checkout=$(cd "${1:-$root}" 2> /dev/null && pwd) || { echo "stale_pair FAIL: no checkout ${1:-}"; exit 1; }
out=${STALE_PAIR_OUT:-$root/build/stale_pair}

fail() {
    echo "stale_pair FAIL: $*"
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

mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/*.hex "$out"/*.log
python3 "$here/stale_pair.py" generate "$out" > "$out/generate.log" || fail "generator failed"

# One run per interpolator order. The harness reads its inputs from the working folder.
failed=""
for order in 2 3; do
    log=$out/order$order.log
    (cd "$out" && "$root/tools/simulate.sh" "stale_pair_order$order" "$log" $rtl "$here/stale_pair_node.sv")
    status=$?
    if ! grep -qx "HARNESS END" "$log"; then
        grep -E "^HARNESS|rror" "$log" | head -5
        echo "FARROW_ORDER $order: no complete run (simulation status $status, log in $log)"
        failed="$failed order$order"
        continue
    fi
    if [ $status -ne 0 ]; then
        grep -iE "error|assert" "$log" | head -5
        echo "FARROW_ORDER $order: simulation ended with status $status (log in $log)"
        failed="$failed order$order"
        continue
    fi
    python3 "$here/stale_pair.py" check "$log" "$order" > "$out/order$order.check"
    sed 's/^/  /' "$out/order$order.check"
    if grep -qx "RESULT PASS" "$out/order$order.check"; then
        echo "FARROW_ORDER $order: PASS"
    else
        echo "FARROW_ORDER $order: FAIL"
        failed="$failed order$order"
    fi
done

[ -z "$failed" ] || fail "stale or missing samples at${failed}"
echo "stale_pair PASS"
