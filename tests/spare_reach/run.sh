#!/bin/bash
# Spare reach check on a final DEF, which must pass, and on a copy without one group, which must fail: run.sh [DEF [LEF...]]
set -u
def=$(realpath "${1:-$(dirname "$0")/../../build/rag_node/6_final.def}")
shift
lefs=("$@")
[ ${#lefs[@]} -gt 0 ] || lefs=("${FLOW_HOME:-}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
cd "$(dirname "$0")/../.."

limit=${SPARE_REACH_UM:-150}
out=build/checks/spare_reach/test
mkdir -p "$out" || exit 1
if [ ! -r "$def" ]; then
    echo "SPARE REACH TEST FAIL: cannot read $def"
    exit 1
fi
level=$(awk '$1 == "DESIGN" { print $2; exit }' "$def")

# Original layout
checks/spare_reach.py --out "$out" "$level" "$def" "$limit" "${lefs[@]}" > "$out/original.log"
status=$?
original=$(tail -1 "$out/original.log")
echo "original: $original"
if [ $status -ne 0 ] || [[ "$original" != "SPARE REACH $level PASS:"* ]]; then
    echo "SPARE REACH TEST FAIL: the check does not pass $def"
    exit 1
fi

# Whole group nearest the mean of the standard cells
read -r middle_x middle_y < <(awk '
    /^UNITS DISTANCE MICRONS/ { scale = $4 }
    /^COMPONENTS / { inside = 1; next }
    /^END COMPONENTS/ { exit }
    inside && $1 == "-" && $3 ~ /^sg13g2_/ && $3 !~ /^sg13g2_(fill_|decap_|filler)/ && $2 !~ /^spare_/ {
        for (i = 4; i < NF; i++) if ($i == "(") { x += $(i + 1); y += $(i + 2); cells++; break }
    }
    END { if (cells && scale) print x / cells / scale, y / cells / scale }' "$def")
group=$(awk -F '\t' -v x="${middle_x:-nan}" -v y="${middle_y:-nan}" '
    FNR == NR { if ($0 ~ /^group .* is not whole/) { split($0, words, " "); broken[words[2]] = 1 } next }
    FNR > 1 && !($1 in broken) {
        distance = ($3 - x) ^ 2 + ($4 - y) ^ 2
        if (nearest == "" || distance < least) { nearest = $1; least = distance }
    }
    END { print nearest }' "$out/original.log" "$out/$level.tsv")
if [ -z "$group" ]; then
    echo "SPARE REACH TEST FAIL: no whole group to remove in $out/$level.tsv"
    exit 1
fi

# Copy without that group
# A component may span lines, so every line up to the next component goes with it.
copy=$out/without_group.def
removed=$(awk -v prefix="spare_${group}_" '
    /^COMPONENTS / { inside = 1 }
    /^END COMPONENTS/ { inside = 0 }
    inside && $1 == "-" && index($2, prefix) == 1 { removed++ }
    END { print removed + 0 }' "$def")
awk -v prefix="spare_${group}_" -v removed="$removed" '
    /^COMPONENTS / { inside = 1; $2 = $2 - removed }
    /^END COMPONENTS/ { inside = 0; drop = 0 }
    inside && $1 == "-" { drop = index($2, prefix) == 1 }
    !drop { print }' "$def" > "$copy"
checks/spare_reach.py --out "$out/without" "$level" "$copy" "$limit" "${lefs[@]}" > "$out/without.log"
status=$?
without=$(tail -1 "$out/without.log")
echo "without $group: $without"

# Only a failure on reach counts, not one on a broken copy.
if [ $status -eq 0 ] || ! [[ "$without" =~ ^"SPARE REACH $level FAIL: "[0-9]+" of "[0-9]+" cells beyond" ]]; then
    echo "SPARE REACH TEST FAIL: the check does not fail on reach without group $group ($removed cells removed)"
    exit 1
fi
echo "SPARE REACH TEST PASS: $level passes, and fails without group $group ($removed cells removed)"
