#!/bin/bash
# TM2.bR check on small layouts that must fail or pass, and on a missing file, which must fail
set -u
cd "$(dirname "$0")/../.."
python=${PYTHON_EXE:-python3}
out=build/checks/tm2_space/test
rm -rf "$out" && mkdir -p "$out" || exit 1

if ! "$python" tests/tm2_space/cases.py "$out" > "$out/cases.txt"; then
    echo "TM2 SPACE TEST FAIL: cannot write the cases"
    exit 1
fi
failed=""
while read -r name expected; do
    "$python" checks/tm2_space.py "$name" "$out/$name.gds" > "$out/$name.log" 2>&1
    status=$?
    last=$(tail -n 1 "$out/$name.log")
    echo "$name ($expected expected): $last"
    case "$expected:$status" in
        PASS:0) [[ "$last" == "TM2 SPACE $name PASS:"* ]] || failed="$failed $name" ;;
        FAIL:1) [[ "$last" =~ ^"TM2 SPACE $name FAIL: "[0-9]+" TM2.bR marker" ]] || failed="$failed $name" ;;
        *) failed="$failed $name" ;;
    esac
done < "$out/cases.txt"
[ "$(wc -l < "$out/cases.txt")" -gt 0 ] || failed="$failed (no cases)"

# A layout without the layer is a failure, not a pass
"$python" checks/tm2_space.py notch "$out/missing.gds" > "$out/missing.log" 2>&1 && failed="$failed missing"
echo "missing file: $(tail -n 1 "$out/missing.log")"

if [ -n "$failed" ]; then
    echo "TM2 SPACE TEST FAIL:$failed"
    exit 1
fi
echo "TM2 SPACE TEST PASS: $(wc -l < "$out/cases.txt") cases as expected"
