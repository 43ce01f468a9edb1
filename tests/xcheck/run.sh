#!/bin/bash
# Four-state reset check of rag_top and rag_node. Each FILE.sv given replaces the RTL file of that name.
set -u
cd "$(dirname "$0")/../.."

SIMULATE=${SIMULATE:-tools/simulate.sh}
XCHECK_OUT=${XCHECK_OUT:-build/xcheck}

fail() {
    echo "xcheck FAIL: $*"
    exit 1
}

# RTL, with replacements
rtl=$(ls rtl/common/*.sv rtl/node/*.sv rtl/top/*.sv) || fail "RTL not found"
for replacement in "$@"; do
    [ -f "$replacement" ] || fail "no file $replacement"
    name=$(basename "$replacement")
    echo "$rtl" | grep -q "/$name\$" || fail "$name replaces no RTL file"
    rtl=$(echo "$rtl" | sed "s|^.*/$name\$|$(realpath "$replacement")|")
    echo "RTL file $name replaced by $replacement"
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

mkdir -p "$XCHECK_OUT" || fail "cannot make $XCHECK_OUT"

# Harnesses
# A harness passes only with a clean exit and its own PASS line, so a crash,
# a timeout or a log cut short counts as a failure.
failed=""
for top in rag_top rag_node; do
    harness=tests/xcheck/xcheck_${top#rag_}.sv
    log=$XCHECK_OUT/$top.log
    : > "$log"
    $SIMULATE "xcheck_${top#rag_}" "$log" $rtl "$harness"
    status=$?
    sed -n '/^start state/,/^XCHECK/p' "$log"
    if grep -qx "XCHECK $top PASS" "$log" && ! grep -q "^XCHECK $top FAIL" "$log" && [ $status -eq 0 ]; then
        echo "$top: PASS"
    else
        if grep -qx "XCHECK $top FAIL" "$log"; then
            reason="unknown outputs"
        elif [ $status -eq 124 ]; then
            reason="simulation timed out"
        elif [ $status -eq 127 ]; then
            reason="simulator not found"
        else
            reason="simulation ended with status $status and no result"
            tail -20 "$log"
        fi
        echo "$top: FAIL ($reason, log in $log)"
        failed="$failed $top"
    fi
done

[ -z "$failed" ] || fail "${failed# }"
echo "xcheck PASS"
