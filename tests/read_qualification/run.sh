#!/bin/bash
# The read qualification's assertion, seen to fail on a bank read that misses a word taken from it.
# Two copies of the checkout go under the build folder, and the locked bench runs on each through sign-off's
# bench check of the partition. The copy of rtl/ as it stands must pass. The other gets the bad patch, which
# reads bank 1 on a need registered at the previous release, and must fail on taken_words_read.
set -u
cd "$(dirname "$0")/../.."
ROOT=$(pwd)
OUT=${READ_QUALIFICATION_OUT:-build/read_qualification}
JOBS=${READ_QUALIFICATION_JOBS:-2}
SIGNOFF=${SIGNOFF:-signoff}
# READ_QUALIFICATION_UNCHANGED=1 leaves the bad patch out, a bad input on which the script must fail.
UNCHANGED=${READ_QUALIFICATION_UNCHANGED:-0}
BAD_PATCH=tests/cases/read_qualification_bad.patch
ASSERTION=taken_words_read

mkdir -p "$OUT" || { echo "read qualification FAIL: cannot make $OUT"; exit 1; }
OUT=$(realpath "$OUT")

# Copy of the checkout, then the bench on it
run_copy() {
    local name=$1 copy=$OUT/$1
    rm -rf "$copy" && mkdir -p "$copy" || { echo "$name: cannot make $copy" > "$OUT/$name.result"; return; }
    rsync -a --exclude build --exclude .git "$ROOT/" "$copy/"
    if [ "$name" = bad ] && [ "$UNCHANGED" != 1 ]; then
        if ! patch -d "$copy" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
                -i "$copy/$BAD_PATCH" > "$OUT/$name.patch.log" 2>&1; then
            echo "$name: $BAD_PATCH does not apply to rtl/, see $OUT/$name.patch.log" > "$OUT/$name.result"
            return
        fi
    fi
    (cd "$copy" && $SIGNOFF run signoff/rag_node.toml -j "$JOBS" --only design,bench --out "$copy/build/bench") \
        > "$OUT/$name.log" 2>&1
    echo $? > "$OUT/$name.status"
    echo "$name: ran" > "$OUT/$name.result"
}

rm -f "$OUT"/*.result "$OUT"/*.status
run_copy good &
run_copy bad &
wait

failed=0

# The RTL as it stands
if ! grep -q "^good: ran" "$OUT/good.result" 2>/dev/null; then
    cat "$OUT/good.result" 2>/dev/null || echo "good: no result"
    failed=1
elif [ "$(cat "$OUT/good.status")" != 0 ] || tail -n 1 "$OUT/good.log" | grep -q "^SIGNOFF FAIL"; then
    echo "good: the bench fails on rtl/, see $OUT/good.log"
    failed=1
elif grep -q "Assertion failed" "$OUT/good.log" "$OUT/good/build/bench/bench/"run.*.log 2>/dev/null; then
    echo "good: an assertion failed on rtl/"
    failed=1
else
    echo "good: the bench passes on rtl/"
fi

# A bank read that misses a taken word
if ! grep -q "^bad: ran" "$OUT/bad.result" 2>/dev/null; then
    cat "$OUT/bad.result" 2>/dev/null || echo "bad: no result"
    failed=1
elif ! tail -n 1 "$OUT/bad.log" | grep -q "^SIGNOFF FAIL"; then
    echo "bad: the bench did not fail with bank 1 read on a registered need"
    failed=1
elif ! grep -q "Assertion failed in [^ ]*\.$ASSERTION" "$OUT/bad.log"; then
    echo "bad: the bench failed, but not on $ASSERTION"
    failed=1
else
    echo "bad: caught by $ASSERTION in $(grep -c "Assertion failed in [^ ]*\.$ASSERTION" "$OUT/bad.log") runs"
fi

if [ $failed -ne 0 ]; then
    echo "read qualification FAIL"
    exit 1
fi
echo "read qualification PASS: rtl/ passes the bench, and a bank read on a registered need fails it on $ASSERTION"
