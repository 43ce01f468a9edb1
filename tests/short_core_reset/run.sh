#!/bin/bash
# Short core reset pulses against the crossings of rag_top: run.sh [CHECKOUT]
# CHECKOUT is the tree whose RTL is simulated (default this repository), and
# outputs go to $SHORT_CORE_RESET_OUT. SHORT_CORE_RESET_ARGS adds plusargs, and
# SHORT_CORE_RESET_HCLK lists the hclk periods in ns, one run each.
set -u
here=$(cd "$(dirname "$0")" && pwd)
repository=$(cd "$here/../.." && pwd)

fail() {
    echo "SHORT CORE RESET FAIL: $*"
    exit 1
}

root=$(cd "${1:-$repository}" 2> /dev/null && pwd) || fail "no checkout ${1:-}"
out=${SHORT_CORE_RESET_OUT:-$repository/build/short_core_reset}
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

# Design files of the checkout
sources=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("designs/rag_top.json"))["files"]))') \
    || fail "cannot read $root/designs/rag_top.json"
files=()
for file in $sources; do
    [ -f "$root/$file" ] || fail "missing $root/$file"
    files+=("$root/$file")
done
echo "RTL of $root"

# One run per hclk period. 100 MHz is the fastest that the register port
# takes. 40 ns holds exactly 4.7 clk_core periods and lies below 39 MHz,
# where a status read takes 4 wait states.
periods=${SHORT_CORE_RESET_HCLK:-10 40}
passed=()
failed=()
for period in $periods; do
    label=$(printf 'hclk %.3f ns' "$period" 2> /dev/null) || fail "hclk period $period not understood"
    log=$out/short_core_reset_${period}ns.log
    rm -f "$log"

    # The thread count is fixed, so that run times compare
    started=$SECONDS
    # shellcheck disable=SC2086
    SIM_THREADS=4 SIM_TIMEOUT=${SIM_TIMEOUT:-300} "$repository/tools/simulate.sh" short_core_reset_top "$log" \
        "${files[@]}" "$here/short_core_reset_top.sv" "+hclk_period=$period" ${SHORT_CORE_RESET_ARGS:-}
    code=$?
    echo "$label simulated in $((SECONDS - started)) s, log in $log"

    problem=""
    case $code in
        0)   ;;
        124) problem="simulation timed out" ;;
        127) problem="simulator not found" ;;
        *)   tail -20 "$log"; problem="simulation ended with status $code" ;;
    esac
    if [ -z "$problem" ] && ! grep -q '^SHORT CORE RESET DONE' "$log"; then
        problem="the harness did not finish"
    fi
    if [ -z "$problem" ]; then
        grep '^hclk period\|^short pulses\|^SUMMARY\|^  ' "$log"
        results=$(grep -c '^SHORT CORE RESET \(PASS\|FAIL\)' "$log")
        [ "$results" -eq 1 ] || problem="$results result lines"
    fi
    if [ -z "$problem" ]; then
        result=$(grep '^SHORT CORE RESET \(PASS\|FAIL\)' "$log")
        echo "run ${result#SHORT CORE RESET }"
        case "$result" in
            "SHORT CORE RESET PASS: $label, "*) passed+=("${result#SHORT CORE RESET PASS: }") ;;
            "SHORT CORE RESET FAIL: $label, "*) failed+=("${result#SHORT CORE RESET FAIL: }") ;;
            *) problem="result not understood" ;;
        esac
    fi
    [ -z "$problem" ] || failed+=("$label, $problem")
done

[ ${#passed[@]} -gt 0 ] || [ ${#failed[@]} -gt 0 ] || fail "no hclk period to run"
if [ ${#failed[@]} -gt 0 ]; then
    summary=$(printf '%s; ' "${failed[@]}")
    echo "SHORT CORE RESET FAIL: ${#failed[@]} of $((${#passed[@]} + ${#failed[@]})) runs: ${summary%; }"
    exit 1
fi
summary=$(printf '%s; ' "${passed[@]}")
echo "SHORT CORE RESET PASS: ${summary%; }"
exit 0
