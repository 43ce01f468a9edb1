#!/bin/bash
# Views check on a views folder, which must pass, and on a copy whose fast view holds the slow corner's
# delays under the fast corner's name, voltage and temperature, which must fail on delay order:
# run.sh LEVEL VIEWS_DIR
set -u
level=$1
views=$(realpath "$2")
cd "$(dirname "$0")/../.."

out=build/checks/views_test/$level
rm -rf "$out"
mkdir -p "$out/copy" || exit 1

checks/views.sh "$level" "$views" > "$out/original.log"
status=$?
original=$(tail -1 "$out/original.log")
echo "original: $original"
if [ $status -ne 0 ] || [[ "$original" != "CHECK $level PASS:"* ]]; then
    echo "VIEWS TEST FAIL: the check does not pass $views"
    exit 1
fi

# Copy with the slow view renamed as the fast one: what a session with both corners loaded gives
cp "$views"/* "$out/copy/" 2>/dev/null
slow=$views/${level}_slow_1p08V_125C.lib
fast=$out/copy/${level}_fast_1p32V_m40C.lib
sed -e "s/^library (${level}_slow_1p08V_125C)/library (${level}_fast_1p32V_m40C)/" \
    -e 's/^\( *nom_temperature :\) 125.0;/\1 -40.0;/' -e 's/^\( *nom_voltage :\) 1.08;/\1 1.32;/' "$slow" > "$fast"
if cmp -s "$slow" "$fast"; then
    echo "VIEWS TEST FAIL: the copy's fast view was not renamed"
    exit 1
fi
checks/views.sh "$level" "$out/copy" > "$out/copy.log"
status=$?
copy=$(tail -1 "$out/copy.log")
echo "copy: $copy"
grep '^views: ' "$out/copy.log" | grep -v ' holds \| has [0-9]* clock-to-output arcs, mean' | sed 's/^/copy: /'

# Only a failure on delay order counts: the header and the SPEF of the copy are those of the fast corner.
faults=$(grep -c '^views: ' "$out/copy.log" | tr -d ' ')
order=$(grep -c "^views: ${level}_typ_1p20V_25C.lib has a clock-to-output delay no longer than the corner below it" "$out/copy.log")
others=$(grep '^views: ' "$out/copy.log" | grep -vc ' holds \| has [0-9]* clock-to-output arcs, mean\|clock-to-output delay no longer')
if [ $status -eq 0 ] || [[ "$copy" != "CHECK $level FAIL: 1 faults"* ]] || [ "$order" -ne 1 ] || [ "$others" -ne 0 ]; then
    echo "VIEWS TEST FAIL: the check does not fail on delay order alone ($faults lines, $others other faults)"
    exit 1
fi
echo "VIEWS TEST PASS: $level passes, and fails on a fast view with the slow corner's delays"
