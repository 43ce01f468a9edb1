#!/bin/bash
# Core reset at the end of a status read that has its answer: run.sh [CHECKOUT]
# CHECKOUT is the tree whose RTL is simulated (default this repository), and
# outputs go to $CORE_RESET_ANSWER_OUT. CORE_RESET_ANSWER_ARGS adds plusargs.
set -u
here=$(cd "$(dirname "$0")" && pwd)
repository=$(cd "$here/../.." && pwd)
root=$(cd "${1:-$repository}" 2> /dev/null && pwd)

fail() {
    echo "CORE RESET ANSWER FAIL: $*"
    exit 1
}

[ -n "$root" ] || fail "no checkout ${1:-}"
out=${CORE_RESET_ANSWER_OUT:-$repository/build/core_reset_answer}
mkdir -p "$out" || fail "cannot make $out"
log=$out/core_reset_answer.log
rm -f "$log"

# Kit models
KIT_REF=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
export SIM_LIBRARIES="$KIT_REF/sg13g2_stdcell/verilog/sg13g2_udp.v
$KIT_REF/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$KIT_REF/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$KIT_REF/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for model in $SIM_LIBRARIES; do
    [ -f "$model" ] || fail "kit model $model not found"
done

# Design files of the checkout
sources=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("designs/rag_top.json"))["files"]))') \
    || fail "cannot read $root/designs/rag_top.json"
files=()
for file in $sources; do
    [ -f "$root/$file" ] || fail "missing $root/$file"
    files+=("$root/$file")
done
echo "RTL of $root"

started=$SECONDS
# shellcheck disable=SC2086
SIM_THREADS=4 SIM_TIMEOUT=${SIM_TIMEOUT:-300} "$repository/tools/simulate.sh" core_reset_answer_top "$log" \
    "${files[@]}" "$here/core_reset_answer_top.sv" ${CORE_RESET_ANSWER_ARGS:-}
code=$?
echo "simulated in $((SECONDS - started)) s"
case $code in
    0)   ;;
    124) fail "simulation timed out, log in $log" ;;
    127) fail "simulator not found" ;;
    *)   tail -20 "$log"; fail "simulation ended with status $code, log in $log" ;;
esac
grep -q '^CORE RESET ANSWER DONE' "$log" || fail "the harness did not finish, log in $log"

grep '^rst_core_n falls\|^calibration\|^SUMMARY\|^phases\|^  ' "$log"
grep '^CASE.*FAIL$' "$log" | head -10
result=$(grep -m1 '^CORE RESET ANSWER \(PASS\|FAIL\)' "$log")
case "$result" in
    "CORE RESET ANSWER PASS: "*) echo "$result"; exit 0 ;;
    "CORE RESET ANSWER FAIL: "*) echo "$result"; exit 1 ;;
    *) fail "no result line in $log" ;;
esac
