#!/bin/bash
# Each register group gate's assertion, seen to fail on an enable that misses one of its loads.
# For every case a copy of the checkout gets one changed enable, and the locked bench runs on it through
# sign-off's bench check. A case passes only when the bench fails on that gate's assertion; the script
# fails if any case passes the bench, fails on something else, or cannot run.
set -u
cd "$(dirname "$0")/../.."
ROOT=$(pwd)
OUT=${GATE_ASSERTIONS_OUT:-build/gate_assertions}
JOBS=${GATE_ASSERTIONS_JOBS:-3}
SIGNOFF=${SIGNOFF:-signoff}
# GATE_ASSERTIONS_ONLY=NAME runs one case. GATE_ASSERTIONS_UNCHANGED=1 leaves every enable as written, a bad
# input on which the script must fail.
ONLY=${GATE_ASSERTIONS_ONLY:-}
UNCHANGED=${GATE_ASSERTIONS_UNCHANGED:-0}

# name @ level @ file @ enable as written @ enable with a load missing @ assertion
CASES="records@rag_node@rtl/node/node_buffer.sv@assign record_enable = commit | restart | rebase | ~rst_n;@assign record_enable = restart | rebase | ~rst_n;@record_loads_gated
marks@rag_node@rtl/node/node_buffer.sv@assign mark_enable = restart | rebase | commit | (writing & word_block_start) | ~rst_n;@assign mark_enable = rebase | commit | (writing & word_block_start) | ~rst_n;@mark_loads_gated
frame@rag_node@rtl/node/node_buffer.sv@assign frame_enable = time_word | restart | ~rst_n;@assign frame_enable = restart | ~rst_n;@frame_loads_gated
counters@rag_top@rtl/top/rag_status.sv@assign count_enable = (|commit) | (|bad) | (|discard) | (|drop) | resync | frame_done | ~rst_n;@assign count_enable = (|commit) | (|bad) | (|discard) | (|drop) | resync | ~rst_n;@counts_gated
cdc_register@rag_top@rtl/top/rag_cdc.sv@assign register_side_enable = (core_alive & ((send_pending & ~config_busy) | status_start)) | ~hreset_n;@assign register_side_enable = (core_alive & (send_pending & ~config_busy)) | ~hreset_n;@register_side_loads_gated
cdc_core@rag_top@rtl/top/rag_cdc.sv@assign core_side_enable = ~registers_alive | config_arrived | status_arrived | ~core_reset_n;@assign core_side_enable = config_arrived | status_arrived | ~core_reset_n;@core_side_loads_gated
commit_time@rag_top@rtl/top/rag_top.sv@assign commit_time_enable = (|st_commit) | ~core_reset_n;@assign commit_time_enable = (|st_commit[2:0]) | ~core_reset_n;@commit_times_gated"

mkdir -p "$OUT" || { echo "gate assertions FAIL: cannot make $OUT"; exit 1; }
OUT=$(realpath "$OUT")

run_case() {
    local name=$1 level=$2 file=$3 written=$4 changed=$5 assertion=$6
    local copy=$OUT/$name
    rm -rf "$copy" && mkdir -p "$copy" || { echo "$name: cannot make $copy" > "$OUT/$name.result"; return; }
    rsync -a --exclude build --exclude .git "$ROOT/" "$copy/"
    python3 - "$copy/$file" "$written" "$changed" <<'PY' || { echo "$name: enable not found as written" > "$OUT/$name.result"; return; }
import sys
path, written, changed = sys.argv[1:]
text = open(path).read()
if text.count(written) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(written, changed))
PY
    (cd "$copy" && $SIGNOFF run signoff/$level.toml -j 2 --only design,bench --out "$copy/build/bench") > "$OUT/$name.log" 2>&1
    if ! tail -n 1 "$OUT/$name.log" | grep -q "^SIGNOFF FAIL"; then
        echo "$name: the bench did not fail with $assertion missing a load" > "$OUT/$name.result"
    elif ! grep -q "Assertion failed in [^ ]*\.$assertion" "$OUT/$name.log"; then
        echo "$name: the bench failed, but not on $assertion" > "$OUT/$name.result"
    else
        echo "$name: caught by $assertion in $(grep -c "Assertion failed in [^ ]*\.$assertion" "$OUT/$name.log") runs" > "$OUT/$name.result"
        echo caught >> "$OUT/$name.result"
    fi
}

count=0
while IFS='@' read -r name level file written changed assertion; do
    if [ -n "$ONLY" ] && [ "$name" != "$ONLY" ]; then
        continue
    fi
    if [ "$UNCHANGED" = 1 ]; then
        changed=$written
    fi
    rm -f "$OUT/$name.result"
    run_case "$name" "$level" "$file" "$written" "$changed" "$assertion" &
    count=$((count + 1))
    if [ $((count % JOBS)) -eq 0 ]; then
        wait
    fi
done <<< "$CASES"
wait

failed=0
total=0
while IFS='@' read -r name rest; do
    if [ -n "$ONLY" ] && [ "$name" != "$ONLY" ]; then
        continue
    fi
    total=$((total + 1))
    if [ ! -f "$OUT/$name.result" ]; then
        echo "$name: no result"
        failed=$((failed + 1))
        continue
    fi
    head -n 1 "$OUT/$name.result"
    grep -qx caught "$OUT/$name.result" || failed=$((failed + 1))
done <<< "$CASES"
if [ $failed -ne 0 ]; then
    echo "gate assertions FAIL: $failed of $total cases not caught by their assertion"
    exit 1
fi
echo "gate assertions PASS: $total of $total enables that miss a load fail the bench on their own assertion"
