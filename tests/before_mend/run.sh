#!/bin/bash
# Directed tests of the partition and top, each run on the checkout, where it must pass, and on a copy whose
# RTL a patch in tests/cases changes, where it must fail. The patch takes the test's mend out or puts in the
# fault that the test is there to catch.
# BEFORE_MEND_OUT is the output folder, BEFORE_MEND_TESTS picks tests by name and BEFORE_MEND_JOBS sets how many
# run at a time. BEFORE_MEND_UNCHANGED=1 leaves the patches out, a bad input on which the script must fail.
set -u
cd "$(dirname "$0")/../.."
ROOT=$(pwd)
OUT=${BEFORE_MEND_OUT:-build/before_mend}

# Test, its script and the patch for its copy
declare -A script patch
script[stale_pair]=tests/stale_pair/run.sh
patch[stale_pair]=tests/cases/stale_pair_before.patch
script[loop_tracking]=tests/loop_tracking/run.sh
patch[loop_tracking]=tests/cases/loop_before.patch
script[loop_rejoin]=tests/loop_rejoin/run.sh
patch[loop_rejoin]=tests/cases/loop_before.patch
script[time_load_back]=tests/time_load_back/run.sh
patch[time_load_back]=tests/cases/time_load_back_before.patch
script[core_reset_read]=tests/core_reset_read/run.sh
patch[core_reset_read]=tests/cases/core_reset_read_before.patch
script[short_core_reset]=tests/short_core_reset/run.sh
patch[short_core_reset]=tests/cases/short_core_reset_before.patch
script[core_reset_answer]=tests/core_reset_answer/run.sh
patch[core_reset_answer]=tests/cases/core_reset_answer_before.patch
script[relock_fetch]=tests/relock_fetch/run.sh
patch[relock_fetch]=tests/cases/relock_fetch_before.patch
script[overflow_relock]=tests/overflow_relock/run.sh
patch[overflow_relock]=tests/cases/overflow_relock_mutant.patch
tests=${BEFORE_MEND_TESTS:-"stale_pair loop_tracking loop_rejoin time_load_back core_reset_read short_core_reset core_reset_answer relock_fetch overflow_relock"}
UNCHANGED=${BEFORE_MEND_UNCHANGED:-0}

mkdir -p "$OUT" || { echo "before mend FAIL: cannot make $OUT"; exit 1; }
OUT=$(realpath "$OUT")

# One test on one tree: the checkout itself (now) or a patched copy (before)
run_one() {
    local name=$1 tree=$2 checkout=$ROOT
    local result=$OUT/$name.$tree.result
    rm -f "$result"
    if [ "$tree" = before ]; then
        checkout=$OUT/$name.copy
        rm -rf "$checkout" && mkdir -p "$checkout" || { echo "cannot make $checkout" > "$result"; return; }
        rsync -a --exclude build --exclude .git "$ROOT/" "$checkout/"
        if [ "$UNCHANGED" != 1 ] && ! patch -d "$checkout" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
                -i "$ROOT/${patch[$name]}" > "$OUT/$name.patch.log" 2>&1; then
            echo "${patch[$name]} does not apply, see $OUT/$name.patch.log" > "$result"
            return
        fi
    fi
    local variable
    variable=$(echo "$name" | tr a-z A-Z)_OUT
    env "$variable=$OUT/$name.$tree" bash "$ROOT/${script[$name]}" "$checkout" > "$OUT/$name.$tree.log" 2>&1
    echo "status $?" > "$result"
}

# Each test runs two simulations of four threads side by side, and BEFORE_MEND_JOBS tests run at a time
jobs=${BEFORE_MEND_JOBS:-$(( $(nproc) / 6 ))}
[ "$jobs" -ge 1 ] || jobs=1
for name in $tests; do
    [ -n "${script[$name]:-}" ] || { echo "before mend FAIL: no test $name"; exit 1; }
    while [ "$(jobs -rp | wc -l)" -ge $((2 * jobs)) ]; do
        wait -n
    done
    run_one "$name" now &
    run_one "$name" before &
done
wait

failed=0
for name in $tests; do
    now=$(cat "$OUT/$name.now.result" 2>/dev/null)
    before=$(cat "$OUT/$name.before.result" 2>/dev/null)
    last_now=$(tail -n 1 "$OUT/$name.now.log" 2>/dev/null)
    last_before=$(tail -n 1 "$OUT/$name.before.log" 2>/dev/null)
    if [ "$now" != "status 0" ] || ! echo "$last_now" | grep -q " PASS"; then
        echo "$name: fails on the checkout ($now): $last_now"
        failed=1
    elif [ "$before" = "status 0" ] || ! echo "$last_before" | grep -q " FAIL"; then
        echo "$name: does not fail on the patched copy (${before:-no result}): $last_before"
        failed=1
    else
        echo "$name: passes on the checkout, fails on the patched copy: $last_before"
    fi
done
if [ $failed -ne 0 ]; then
    echo "before mend FAIL"
    exit 1
fi
echo "before mend PASS: $(echo $tests | wc -w) tests"
