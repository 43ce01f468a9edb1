#!/bin/bash
# Lock slot proof of node_loop. A FILE.sv given replaces rtl/node/node_loop.sv.
set -u
cd "$(dirname "$0")/../.."

SLOT_PROOF_OUT=${SLOT_PROOF_OUT:-build/slot_proof}

fail() {
    echo "slot-proof FAIL: $*"
    exit 1
}

rtl=${1:-rtl/node/node_loop.sv}
[ -f "$rtl" ] || fail "no file $rtl"
[ "$rtl" = rtl/node/node_loop.sv ] || echo "RTL file node_loop.sv replaced by $rtl"
command -v sby > /dev/null || fail "sby not found"
mkdir -p "$SLOT_PROOF_OUT" || fail "cannot make $SLOT_PROOF_OUT"

# Proof
work=$SLOT_PROOF_OUT/work
log=$SLOT_PROOF_OUT/proof.log
start=$(date +%s)
SLOT_RTL=$(realpath "$rtl") timeout "${SLOT_PROOF_TIMEOUT:-300}" \
    sby -f -j 2 -d "$work" tests/slot_reduction/slot_reduction.sby > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E "summary:|DONE" "$log" | sed 's/^SBY *[0-9:]* *\[[^]]*\] //'

# Verdict
# Only a finished proof by induction passes. A timeout, an error or an
# undecided proof fails like a counterexample.
if [ $status -eq 0 ] && grep -q "^PASS" "$work/status" 2>/dev/null \
   && grep -q "successful proof by k-induction" "$log"; then
    echo "slot-proof PASS: lock slot is (s_last + difference) mod 21 for every slot and difference (${seconds} s)"
    exit 0
fi
case $status in
    2)
        trace=$work/engine_0/trace.vcd
        [ -f "$trace" ] || fail "counterexample without trace (log in $log)"
        python3 tests/slot_reduction/counterexample.py "$trace" || fail "trace $trace not read"
        fail "slot reduction differs from the reference (${seconds} s, trace in $trace)";;
    124)
        fail "proof timed out after ${seconds} s (log in $log)";;
    *)
        fail "proof ended with status $status and no pass (log in $log)";;
esac
