#!/bin/bash
# Hand-off views of one level: views.sh LEVEL VIEWS_DIR
set -u

level=$1
views=$2
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
modes="func shift capture"
faults=0
fault() {
    echo "views: $*"
    faults=$((faults + 1))
}

# Every file present and not empty
expected="$level.gds $level.lef $level.v"
for corner in $corners; do
    expected="$expected ${level}_$corner.lib ${level}_$corner.spef"
done
for mode in $modes; do
    expected="$expected $level.$mode.sdc"
done
for file in $expected; do
    [ -s "$views/$file" ] || fault "$file is missing or empty"
done

# Each Liberty names its corner, in its library name and in its nominal voltage and temperature
for corner in $corners; do
    lib=$views/${level}_$corner.lib
    [ -s "$lib" ] || continue
    voltage=$(echo "$corner" | cut -d _ -f 2 | sed 's/p/./; s/V$//')
    temperature=$(echo "$corner" | cut -d _ -f 3 | sed 's/^m/-/; s/C$//')
    header=$(awk '/^library *\(/ { gsub(/[()"{ ]/, "", $0); sub(/^library/, "", $0); name = $0 }
                  /nom_voltage *:/ { gsub(/[;]/, "", $3); voltage = $3 }
                  /nom_temperature *:/ { gsub(/[;]/, "", $3); temperature = $3 }
                  /^ *cell *\(/ { exit }
                  END { print name, voltage, temperature }' "$lib")
    read -r name lib_voltage lib_temperature <<< "$header"
    [ "$name" = "${level}_$corner" ] || fault "${level}_$corner.lib names library '$name'"
    awk -v a="$lib_voltage" -v b="$voltage" 'BEGIN { exit !(a != "" && a + 0 == b + 0) }' \
        || fault "${level}_$corner.lib has nom_voltage '$lib_voltage', not $voltage"
    awk -v a="$lib_temperature" -v b="$temperature" 'BEGIN { exit !(a != "" && a + 0 == b + 0) }' \
        || fault "${level}_$corner.lib has nom_temperature '$lib_temperature', not $temperature"
done

# Total net capacitance rises from the fast corner (minimum RC) through typical to slow (maximum RC)
previous=0
for corner in fast_1p32V_m40C typ_1p20V_25C slow_1p08V_125C; do
    spef=$views/${level}_$corner.spef
    [ -s "$spef" ] || continue
    total=$(awk '$1 == "*DESIGN" { design = $2 }
                 $1 == "*C_UNIT" { unit = $2 * ($3 == "PF" ? 1 : $3 == "FF" ? 0.001 : -1) }
                 $1 == "*D_NET" { sum += $3; nets++ }
                 END { if (design != "\"'"$level"'\"" || unit <= 0 || nets == 0) print "bad"; else printf "%.3f\n", sum * unit }' "$spef")
    if [ "$total" = bad ]; then
        fault "${level}_$corner.spef has no nets, no known capacitance unit or another design"
        continue
    fi
    echo "views: ${level}_$corner.spef holds $total pF of net capacitance"
    awk -v a="$total" -v b="$previous" 'BEGIN { exit !(a > b) }' \
        || fault "${level}_$corner.spef holds no more capacitance than the corner below it"
    previous=$total
done

# Clock-to-output delay rises from the fast corner through typical to slow: a view written with another
# corner's delays (several corners loaded in one session) gives the same figure as that corner. The figure is
# the mean of the first entry of every cell_rise table in a rising_edge or falling_edge timing group, and
# every corner must have the same number of such groups.
previous=0
arcs=""
for corner in fast_1p32V_m40C typ_1p20V_25C slow_1p08V_125C; do
    lib=$views/${level}_$corner.lib
    [ -s "$lib" ] || continue
    read -r mean groups < <(awk '
        /^ *timing\(\) *\{/ { edge = 0; want = 0 }
        /timing_type : (rising|falling)_edge;/ { edge = 1 }
        edge && /^ *cell_rise\(/ { want = 1; next }
        want && /values\("/ {
            line = $0; sub(/^[^"]*"/, "", line); split(line, entries, /[,"]/)
            if (entries[1] ~ /^[0-9.eE+-]+$/) { sum += entries[1]; groups++ } else bad = 1
            want = 0; edge = 0
        }
        END { if (bad || groups == 0) print "bad", groups + 0; else printf "%.4f %d\n", sum / groups, groups }' "$lib")
    if [ "$mean" = bad ]; then
        fault "${level}_$corner.lib has no clock-to-output arc or an unparsed cell_rise table"
        continue
    fi
    echo "views: ${level}_$corner.lib has $groups clock-to-output arcs, mean $mean ns"
    [ -z "$arcs" ] || [ "$groups" = "$arcs" ] \
        || fault "${level}_$corner.lib has $groups clock-to-output arcs, the corner below it $arcs"
    arcs=$groups
    awk -v a="$mean" -v b="$previous" 'BEGIN { exit !(a > b) }' \
        || fault "${level}_$corner.lib has a clock-to-output delay no longer than the corner below it"
    previous=$mean
done

count=$(echo $expected | wc -w)
if [ $faults -eq 0 ]; then
    echo "CHECK $level PASS: $count view files, Liberty delays and SPEF in corner order"
else
    echo "CHECK $level FAIL: $faults faults in $views"
    exit 1
fi
